# Block port timing
# The block's own port timing at one corner and mode, under the mode's constraints
# as sign-off reads them: with the port drivers and loads, propagated clocks,
# on-chip variation, and recovery, removal and gated-clock checks. Then the same
# at each context of the models, with ideal transitions and one load.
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

# Time the budget context by path search, as sign-off does
set budget_rows [port_rows]
write_port_slacks $::env(VIEW_FILE) $budget_rows

# Check that the ports' own slack, which the other contexts use, gives the same figures
set largest 0.0
foreach row $budget_rows own [port_rows_from_slacks $budget_rows] {
    if {[lindex $row 4] eq "none"} {
        continue
    }
    set difference [expr {abs([lindex $row 4] - [lindex $own 4])}]
    if {$difference > 0.01} {
        error "[lrange $row 0 3]: the port's own slack [lindex $own 4] ps differs from its worst path's [lindex $row 4] ps"
    }
    set largest [expr {max($largest, $difference)}]
}
puts [format "Port slack against path search at the budget context: largest difference %.4f ps" $largest]

# Time the other contexts, in order of load. The parasitics are read again after each change
# of load, since a load set after timing is otherwise timed with the old one. They are read
# reduced, which gives the same slack as the detailed network and takes 0.15 GB a read
# instead of 0.65 GB. Reading only the output nets does not serve: read_spef drops the rest.
set contexts [lsort -real -index 3 [lsearch -all -inline -not -index 4 [read_contexts $::env(VIEW_CONTEXTS)] budget]]
set out [open $::env(VIEW_CONTEXT_FILE) w]
puts $out "# context\tderate\tport\tdirection\tcheck\tedge\tslack_ps\tclock\tpin"
write_context_rows $out budget - $budget_rows
set last_load budget
foreach context $contexts {
    lassign $context name data clock load use
    set start [clock seconds]
    apply_context $data $clock $load
    if {$load ne $last_load} {
        read_spef -reduce -corner $corner $::env(VIEW_PARASITICS)
    }
    set last_load $load
    set count [write_context_rows $out $name - [port_rows_from_slacks $budget_rows]]
    puts [format "Context %s (data %s ps, clock %s ps, load %s fF): worst slack %.1f ps setup, %.1f ps hold, %d rows, %d s" \
        $name $data $clock $load [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] $count [expr {[clock seconds] - $start}]]
}
close $out
