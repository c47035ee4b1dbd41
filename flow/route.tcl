# Detailed route
source flow/setup.tcl
load_stage $build_dir/5_1_grt.odb

# Route on 8 threads, a fixed count so that runs repeat exactly.
# Each thread's worker holds about 2.5 GB at this size: 10 threads peaked at
# 42.7 GB in the third routed pass, so 8 keep the peak under about 40 GB.
set_thread_count 8
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer
detailed_route -output_drc $build_dir/reports/5_route_drc.rpt -verbose 1
global_connect
save_stage 5_route
