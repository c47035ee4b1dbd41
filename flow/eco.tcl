# Timing repair on the routed database
source flow/setup.tcl
source flow/checks.tcl
load_stage $build_dir/5_route.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
# Route clock nets on the layers that the global route stage gave them
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M5-$max_route_layer

# Rename each net that shares its name with an instance, such as the clock gate's
# delay stage, since a SPEF reader takes such a net's nodes for that instance's pins
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename "[$net getName]_net"
    }
}

# Time on the parasitics extracted from the routed wires. Placement estimates
# are made first and the extracted ones read over them: the repair estimates a
# net that it changes from the parasitics source set last by estimate_parasitics,
# and with none set it would time a changed net without its wire.
estimate_parasitics -placement
foreach corner {ss ff} {
    read_spef -corner $corner $build_dir/5_route.spef
}
report_parasitic_annotation
report_stage 5_route

# Note each cell's master and place, to find the nets that the repair touches
array set before {}
foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair slew, setup, then hold in both modes, with the unchanged cells held in place
global_route -start_incremental
# The second routed pass left 14 pins over the slew limit at SS on extracted parasitics
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10 -max_passes 50
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 5 -max_buffer_percent 2
read_sdc constraints/shift.sdc
repair_timing -hold -hold_margin 5 -max_buffer_percent 2
read_sdc constraints/func.sdc
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# Timing after the repair, on extracted parasitics for the unchanged nets and
# placement estimates for the changed ones
report_parasitic_annotation
report_stage 5_eco_repair
report_check_types -max_slew -max_capacitance -violators

# Take the wires off every net of a new, resized or moved cell, and route those nets again
array set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && $before($name) eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            set changed([$net getName]) $net
        }
    }
}
puts "ECO: [array size changed] nets to route again"
foreach {name net} [array get changed] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental

# Route the changed nets in a session of its own, which runs with jemalloc
save_stage 5_eco_repair
