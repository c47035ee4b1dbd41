# Global route and repair
source flow/setup.tcl
source flow/checks.tcl
load_stage $build_dir/4_cts.odb

# Route on 14 threads, a fixed count so that runs repeat exactly
set_thread_count 14
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# Route signals on M2 to M7, and the clock tree's inner nets on M5 to M7 (the
# global router gives leaf nets the signal layers). The macros block M1 to M4,
# so with M4 allowed the fourth routed pass took one inner net (clknet_6_52)
# down and around a 256x128 macro on M4, 138 um against about 70 um across it,
# and its six leaves came 51 ps after their driver where the placement estimate
# gave 14 ps; they were the block's latest sinks (326.3 ps at SS). Without M4,
# horizontal clock wires run on M6, which crosses the macros.
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M5-$max_route_layer
# Leave more of M2 and M3 free than of the layers above, since the first
# detailed route left 22,000 end-of-line and 5,900 short markers on M2
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-$max_route_layer 0.2
global_route -congestion_report_file $build_dir/reports/5_congestion.rpt -verbose

# Repair on global-route parasitics, setup first, then hold in both modes
# The first routed pass read setup 60 ps and hold 11 ps worse on extracted
# parasitics than on the global route, so repair with margins. The slew margin
# is 30%: in the fourth routed pass, extraction read slews up to 1.31 times the
# global route's estimate on the same pins (328.6 ps against 250.7 ps).
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 30 -cap_margin 20
repair_timing -setup -setup_margin 20 -max_passes 100
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 15 -max_buffer_percent 10
read_sdc constraints/shift.sdc
repair_timing -hold -hold_margin 15 -max_buffer_percent 10
read_sdc constraints/func.sdc
detailed_placement
global_route -end_incremental

# Repair slew and capacitance again on the final global route. The incremental
# route reroutes the nets that the repairs touched, and in the fourth routed
# pass it left nets longer than the repair had seen: six BUFx2 nets of 180 to
# 220 um near the south edge read 277 to 345 ps of slew on the saved global
# route, two of them over the limit of 320 ps, and all six were over it after
# detailed routing.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 30 -cap_margin 20
detailed_placement
global_route -end_incremental

# Keep the repaired global route, so a detailed route can start again from it
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators
save_stage 5_1_grt
report_stage 5_1_grt
