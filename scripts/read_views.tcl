# Hand-off views read back at the top
source flow/settings.tcl
source flow/views_wrapper.tcl

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set views [setting VIEWS_DIR build/pmm/views]
set signoff_timing [setting SIGNOFF_TIMING build/signoff/pmm/timing]
set design pmm
set corners {ss ff tt}
set modes {func shift}
set insertion_limit_ps 350

proc bits {name range} {
    if {![regexp {\[(\d+):(\d+)\]} $range -> high low]} {
        return [list $name]
    }
    set names {}
    for {set bit $low} {$bit <= $high} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

proc compare_ports {label ports reference} {
    set missing {}
    set extra {}
    set turned {}
    dict for {name direction} $reference {
        if {![dict exists $ports $name]} {
            lappend missing $name
        } elseif {[dict get $ports $name] ne $direction} {
            lappend turned "$name [dict get $ports $name]"
        }
    }
    dict for {name direction} $ports {
        if {![dict exists $reference $name]} {
            lappend extra $name
        }
    }
    puts [format "  %-12s %4d ports, %d missing, %d extra, %d with another direction" \
        $label [dict size $ports] [llength $missing] [llength $extra] [llength $turned]]
    foreach {kind names} [list missing $missing extra $extra direction $turned] {
        if {[llength $names]} {
            puts "    $kind: [lrange $names 0 9][expr {[llength $names] > 10 ? " ..." : ""}]"
        }
    }
}

# Read the netlist's ports
puts "Reading the netlist $views/$design.v"
set netlist_ports {}
foreach declaration [netlist_declarations $views/$design.v] {
    lassign $declaration direction range name
    foreach bit [bits $name $range] {
        dict set netlist_ports $bit $direction
    }
}

# Read the abstract as the top reads it
puts "Reading the abstract $views/$design.lef"
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $views/$design.lef
set master [[ord::get_db] findMaster $design]
set lef_ports {}
set supplies {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
        dict set supplies $name [$mterm getSigType]
        continue
    }
    dict set lef_ports $name [string tolower [$mterm getIoType]]
}

# Read every model, each a library of its own: late and early, per corner and mode
source $platform_dir/liberty_suppressions.tcl
set models {}
foreach corner $corners {
    foreach mode $modes {
        foreach kind {late early} {
            lappend models ${design}_${corner}_${mode}_$kind
        }
    }
}
set lib_ports {}
set lib_supplies {}
foreach model $models {
    puts "Reading the model $views/$model.lib"
    read_liberty $views/$model.lib
    set cell [[sta::find_liberty $model] find_liberty_cell $design]
    set ports {}
    set supply_ports {}
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
        set port [$iterator next]
        if {[$port is_bus]} {
            set members [$port member_iterator]
            while {[$members has_next]} {
                set bit [$members next]
                dict set ports [get_name $bit] [get_property $bit direction]
            }
            $members finish
        } elseif {[get_property $port direction] in {power ground}} {
            dict set supply_ports [get_name $port] [get_property $port direction]
        } else {
            dict set ports [get_name $port] [get_property $port direction]
        }
    }
    $iterator finish
    dict set lib_ports $model $ports
    dict set lib_supplies $model $supply_ports
}

puts "\nPorts and directions against the netlist's"
compare_ports "LEF" $lef_ports $netlist_ports
foreach model $models {
    compare_ports $model [dict get $lib_ports $model] $netlist_ports
}
puts "  Supply pins: LEF $supplies"
foreach model $models {
    puts "  Supply pins: $model [dict get $lib_supplies $model]"
}

# Expected edge and layer of each port, and the span along the edge, as the floorplan places them
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
set centre [expr {$width / 2}]
set tiler_span [expr {$tiler_channel + 2 * $macro_channel}]
set tiler_fields {tiler_pop_valid 1 tiler_pop_ready 1 tiler_page_valid 1 tiler_page_ready 1
    tiler_page_id 13 tiler_link_valid 1 tiler_link_ready 1 tiler_link_data 24}
set raster_fields {raster_retire_valid 1 raster_retire_ready 1 raster_retire_data 32
    raster_dispatch_credit 1 raster_dispatch_valid 1 raster_dispatch_data 46}
proc placement {name} {
    global width height centre tiler_span tiler_fields raster_fields pin_layer_horizontal pin_layer_vertical
    regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> bus bit
    if {$bit eq ""} {
        set bit 0
    }
    if {$name in {clk rst_n}} {
        return [list north $pin_layer_vertical [expr {$centre - 0.5}] [expr {$centre + 0.5}]]
    }
    if {[dict exists $tiler_fields $bus]} {
        if {$bit / [dict get $tiler_fields $bus] == 0} {
            return [list north $pin_layer_vertical [expr {$centre - $tiler_span / 2}] [expr {$centre - 1}]]
        }
        return [list north $pin_layer_vertical [expr {$centre + 1}] [expr {$centre + $tiler_span / 2}]]
    }
    if {[dict exists $raster_fields $bus]} {
        set core [expr {$bit / [dict get $raster_fields $bus]}]
        return [list south $pin_layer_vertical [expr {$core * $width / 8}] [expr {($core + 1) * $width / 8}]]
    }
    if {[string match fe_* $name]} {
        return [list west $pin_layer_horizontal [expr {$height * 0.50}] [expr {$height * 0.85}]]
    }
    if {[string match reg_* $name] || $name in {cfg_clk cfg_rst_n}} {
        return [list west $pin_layer_horizontal [expr {$height * 0.15}] [expr {$height * 0.48}]]
    }
    if {[string match scan_* $name]} {
        return [list east $pin_layer_horizontal [expr {$height * 0.30}] [expr {$height * 0.70}]]
    }
    return {}
}

# Compare each signal pin's edge, layer and place with the floorplan's
puts "\nPin edges against the floorplan (outline $width x $height um)"
set tolerance 0.05
set edge_count {}
set groups {}
set misplaced {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    set expected [placement $name]
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [list [[$box getTechLayer] getName] \
                [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
                [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
        }
    }
    if {[llength $shapes] != 1 || $expected eq ""} {
        lappend misplaced "$name: [llength $shapes] shapes, expected [expr {$expected eq "" ? "nothing" : $expected}]"
        continue
    }
    lassign [lindex $shapes 0] layer x0 y0 x1 y1
    if {$y1 >= $height - $tolerance} {
        set edge north
        set along [expr {($x0 + $x1) / 2}]
    } elseif {$y0 <= $tolerance} {
        set edge south
        set along [expr {($x0 + $x1) / 2}]
    } elseif {$x0 <= $tolerance} {
        set edge west
        set along [expr {($y0 + $y1) / 2}]
    } elseif {$x1 >= $width - $tolerance} {
        set edge east
        set along [expr {($y0 + $y1) / 2}]
    } else {
        set edge inside
        set along 0
    }
    dict incr edge_count "$edge $layer"
    lassign $expected want_edge want_layer from to
    regexp {^[^\[]+} $name bus
    set key [format "%s %s %.1f-%.1f" $want_edge $want_layer $from $to]
    if {![dict exists $groups $key]} {
        dict set groups $key [list {} $along $along]
    }
    lassign [dict get $groups $key] buses low high
    if {$bus ni $buses} {
        lappend buses $bus
    }
    dict set groups $key [list $buses [expr {min($low, $along)}] [expr {max($high, $along)}]]
    if {$edge ne $want_edge || $layer ne $want_layer || $along < $from - $tolerance || $along > $to + $tolerance} {
        lappend misplaced [format "%s: %s %s at %.3f, expected %s %s within %.3f to %.3f" \
            $name $edge $layer $along $want_edge $want_layer $from $to]
    }
}
dict for {place count} $edge_count {
    puts [format "  %-10s %4d pins" $place $count]
}
puts "  Pin groups: expected edge, layer and span (um), pins found from and to"
dict for {key value} $groups {
    lassign $value buses low high
    puts [format "    %-26s %8.3f %8.3f  %s" $key $low $high $buses]
}
puts "  Pins off their floorplan place: [llength $misplaced]"
foreach line [lrange $misplaced 0 19] {
    puts "    $line"
}

# Describe the supply pins
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
        continue
    }
    set layers {}
    set stripes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            dict incr layers [[$box getTechLayer] getName]
            lappend stripes [ord::dbu_to_microns [$box xMin]]
            set stripe_width [ord::dbu_to_microns [$box getDX]]
            set stripe_span "[ord::dbu_to_microns [$box yMin]] to [ord::dbu_to_microns [$box yMax]]"
        }
    }
    set stripes [lsort -real $stripes]
    puts [format "  %s: %s, stripes %.3f um wide from y = %s um, x = %.2f to %.2f um, pitch %.2f um" \
        [$mterm getName] $layers $stripe_width $stripe_span [lindex $stripes 0] [lindex $stripes end] \
        [expr {([lindex $stripes end] - [lindex $stripes 0]) / max(1, [llength $stripes] - 1)}]]
}

# Obstructions
set obstructed {}
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {[$box getDX] == [$master getWidth] && [$box getDY] == [$master getHeight]} {
        lappend obstructed $layer
    } else {
        lappend obstructed "$layer (part)"
    }
}
puts "  Obstructions: $obstructed"

# Clock latency that each late model carries, against the block's own figure at sign-off.
# Port timing at the top is compared with the block's in the views comparison (make views-compare).
foreach corner $corners {
    foreach mode $modes {
        set in [open $views/${design}_${corner}_${mode}_late.lib]
        set text [read $in]
        close $in
        if {![regexp {budget reference clock arrival \(ps\), early and late: ([^"]*)"} $text -> model_references]} {
            error "${design}_${corner}_${mode}_late.lib gives no budget reference"
        }
        set references {}
        set in [open $signoff_timing/$mode/[string toupper $corner]/sta.tsv]
        while {[gets $in line] >= 0} {
            if {[string match reference\t* $line]} {
                lassign [split $line \t] - clock pin seconds
                dict set references $clock [expr {$seconds * 1000.0}]
            }
        }
        close $in
        puts "\nClock latency at $corner in $mode"
        foreach clock {clk cfg_clk} {
            set start [string first "pin(\"$clock\") \{" $text]
            set block [string range $text $start [expr {[string first "\n    pin(" $text [expr {$start + 1}]] - 1}]]
            set tree {}
            foreach kind {min max} {
                set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"} $kind]
                if {![regexp $pattern $block -> value]} {
                    error "${design}_${corner}_${mode}_late.lib gives no $kind clock tree path on $clock"
                }
                lappend tree $value
            }
            lassign $tree early late
            set status [expr {$late <= $insertion_limit_ps ? "within" : "OVER"}]
            lassign [dict get $model_references $clock] reference_early reference_late
            puts [format "  %-8s tree %.1f to %.1f ps without derates (%s the %d ps limit); budget reference %.1f to %.1f ps, midpoint %.1f; sign-off's midpoint %.1f ps" \
                $clock $early $late $status $insertion_limit_ps $reference_early $reference_late \
                [expr {($reference_early + $reference_late) / 2}] [dict get $references $clock]]
        }
    }
}
puts "\nViews read"
