# Global route and repair
source flow/setup.tcl
source flow/checks.tcl
load_stage $build_dir/4_cts.odb

# Route on 14 threads, a fixed count so that runs repeat exactly
set_thread_count 14
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# Route signals on M2 to M7, clocks from M4
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer
# Leave more of M2 and M3 free than of the layers above, since the first
# detailed route left 22,000 end-of-line and 5,900 short markers on M2
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-$max_route_layer 0.2
global_route -congestion_report_file $build_dir/reports/5_congestion.rpt -verbose

# Repair on global-route parasitics, setup first, then hold in both modes
# The first routed pass read setup 60 ps and hold 11 ps worse on extracted
# parasitics than on the global route, so repair with margins
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 20 -max_passes 100
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 15 -max_buffer_percent 10
read_sdc constraints/shift.sdc
repair_timing -hold -hold_margin 15 -max_buffer_percent 10
read_sdc constraints/func.sdc
detailed_placement
global_route -end_incremental

# Keep the repaired global route, so a detailed route can start again from it
estimate_parasitics -global_routing
save_stage 5_1_grt
report_stage 5_1_grt
