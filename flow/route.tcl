# Detailed route
source flow/setup.tcl
load_stage $build_dir/5_1_grt.odb

# Route on 10 threads, a fixed count so that runs repeat exactly. The peak
# memory did not follow the thread count: 10 threads peaked at 42.7 GB in the
# third routed pass and 8 at 45.7 GB on the same flow (both with jemalloc's
# default decay; the Makefile sets it to 0 for the router). 8 threads took
# 71 min for the first three iterations, 10 took 1 h 27 min for all of them.
set_thread_count 10
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer
detailed_route -output_drc $build_dir/reports/5_route_drc.rpt -verbose 1
global_connect
save_stage 5_route
