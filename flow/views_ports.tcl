# The block's own port timing at one corner and mode, under the mode's constraints
# as sign-off reads them: with the port drivers and loads, propagated clocks,
# on-chip variation, and recovery, removal and gated-clock checks
source flow/views_setup.tcl
source flow/views_slack.tcl
# The kit's port driver, as the constraints name it
read_liberty -corner $corner {*}[glob $lib_dir/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_*.lib.gz]
read_db $::env(VIEW_DB)
read_spef -corner $corner $::env(VIEW_PARASITICS)
report_parasitic_annotation

set ::clock_tree_built 1
read_sdc constraints/$::env(VIEW_MODE).sdc
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_port_slacks $::env(VIEW_FILE)
