# Port timing of the block's models at the top, one corner in a session of its own.
# The top holds the block alone and reads the late model for late paths and
# setup, the early model for early paths and hold, the kit's port driver, and
# the functional constraints for the top with this corner's budget reference.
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

write_port_slacks $::env(VIEW_FILE)
