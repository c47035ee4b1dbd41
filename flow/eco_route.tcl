# Detailed route of the nets that the ECO changed
source flow/setup.tcl
load_stage $build_dir/5_eco_repair.odb
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer

# Route on 10 threads, a fixed count so that runs repeat exactly
set_thread_count 10
detailed_route -output_drc $build_dir/reports/5_eco_drc.rpt -verbose 1
global_connect
save_stage 5_eco
