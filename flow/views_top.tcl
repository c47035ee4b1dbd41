# Model port timing at the top
# Port timing of the block's models at the top, one corner in a session of its own.
# The top holds the block alone and reads the late model for late paths and
# setup, the early model for early paths and hold, the kit's port driver, and
# the mode's constraints for the top with this corner's budget reference. Each
# context of the step is read with a derate of 1.0 on the block's instance, and
# in the comparison also with the constraints' own derates.
source flow/settings.tcl
source flow/views_slack.tcl
source flow/views_wrapper.tcl

set corner $::env(VIEW_CORNER)
set design $::env(DESIGN_NAME)
set work [file dirname $::env(VIEW_FILE)]
file mkdir $work

set wrapper $work/${design}_top_$corner.v
set top [write_top_wrapper $design [netlist_declarations $::env(VIEW_NETLIST)] $wrapper]
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $::env(VIEW_ABSTRACT)
source $platform_dir/liberty_suppressions.tcl
if {$::env(VIEW_LATE) eq $::env(VIEW_EARLY)} {
    # One model for both, as a single model is read
    read_liberty $::env(VIEW_LATE)
} else {
    read_liberty -max $::env(VIEW_LATE)
    read_liberty -min $::env(VIEW_EARLY)
}
read_liberty {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_RVT_[string toupper $corner]_nldm_*.lib.gz]
read_verilog $wrapper
link_design $top

set ::pmm_corner $corner
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Find the constraints' global derates, which reach the block's instance unless it has its own
set in [open $::env(VIEW_SDC)]
set text [read $in]
close $in
foreach side {early late} {
    if {[llength [regexp -all -inline -line "^set_timing_derate -$side \[0-9.\]+$" $text]] != 1} {
        error "$::env(VIEW_SDC) does not give one global $side derate"
    }
    regexp -line "^set_timing_derate -$side (\[0-9.\]+)$" $text -> top_derate($side)
}

# Choose the step's contexts and derates, the budget context first while the drivers stand
set step $::env(VIEW_STEP)
if {$step eq "fit"} {
    set uses {budget fit}
    set derates {{1.0 1.0 1.0}}
} elseif {$step eq "compare"} {
    set uses {budget held-out}
    set derates [list {1.0 1.0 1.0} [list $top_derate(early)/$top_derate(late) $top_derate(early) $top_derate(late)]]
} else {
    error "VIEW_STEP is fit or compare, not $step"
}
set contexts {}
foreach context [read_contexts $::env(VIEW_CONTEXTS)] {
    if {[lindex $context 4] in $uses} {
        lappend contexts $context
    }
}
set contexts [concat [lsearch -all -inline -index 4 $contexts budget] [lsearch -all -inline -not -index 4 $contexts budget]]

set out [open $::env(VIEW_FILE).tmp w]
puts $out "# context\tderate\tport\tdirection\tcheck\tedge\tslack_ps\tclock\tpin"
set block [get_cells block]
foreach context $contexts {
    lassign $context name data clock load use
    if {$use ne "budget"} {
        apply_context $data $clock $load
    }
    foreach derate $derates {
        lassign $derate label early late
        set_timing_derate -cell_delay -early $early $block
        set_timing_derate -cell_delay -late $late $block
        set count [write_context_rows $out $name $label [port_rows]]
        puts "Context $name, derate $label: $count timed rows"
    }
}
close $out
file rename -force $::env(VIEW_FILE).tmp $::env(VIEW_FILE)
