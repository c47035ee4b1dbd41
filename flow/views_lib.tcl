# Liberty timing model
source flow/views_setup.tcl
read_db $::env(VIEW_DB)

# Annotate the extracted parasitics, or estimate them on a placed database
set parasitics $::env(VIEW_PARASITICS)
if {$parasitics eq "placement"} {
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
} else {
    read_spef -corner $corner $parasitics
    report_parasitic_annotation
}

# Time the built tree from the views constraints
set ::clock_tree_built 1
read_sdc constraints/views.sdc
report_clock_latency -include_internal_latency -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Measure the early and late clock arrival at the register nearest the mean,
# from which the port budgets count
set arrivals {}
foreach clock {clk cfg_clk} {
    set reference [lindex [at_mean_arrival $clock] end]
    set vertex [lindex [$reference vertices] 0]
    set times {}
    foreach side {min max} {
        set time {}
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set arrival [sta::time_sta_ui [[$paths next] arrival]]
            if {$time eq "" || ($side eq "min" ? $arrival < $time : $arrival > $time)} {
                set time $arrival
            }
        }
        $paths finish
        lappend times [format %.1f $time]
    }
    lappend arrivals $clock $times
    puts "Budget reference of $clock: [get_full_name $reference], early and late arrival $times ps"
}

# Write the model, named for the block, corner and mode
set design [[ord::get_db_block] getName]
set library ${design}_${corner}_$::env(VIEW_MODE)
write_timing_model -scene $corner -library_name $library $::env(VIEW_FILE)
set in [open $::env(VIEW_FILE)]
set text [read $in]
close $in

# Find the model's setup and hold values, each with its port and clock
set check_pattern {related_pin : "([^"]+)";\s*timing_type : (setup|hold)_rising;\s*rise_constraint\(scalar\) \{\s*values\("([-0-9.]+)"\);\s*\}\s*fall_constraint\(scalar\) \{\s*values\("([-0-9.]+)"\);}
set checks {}
foreach {match clock_range check_range rise_range fall_range} [regexp -all -inline -indices $check_pattern $text] {
    set pin_start [string last "pin(\"" $text [lindex $match 0]]
    regexp -start $pin_start {pin\("([^"]+)"\)} $text -> port
    set clock [string range $text {*}$clock_range]
    set check [string range $text {*}$check_range]
    lappend checks [list $port $clock $check rise $rise_range] [list $port $clock $check fall $fall_range]
}
if {[llength $checks] == 0} {
    error "the model has no setup or hold value"
}

# Latest (setup) or earliest (hold) arrival at a port that its paths to a clock allow
proc arrival_bound {port clock check edge} {
    set side [expr {$check eq "setup" ? "max" : "min"}]
    set paths [find_timing_paths -${edge}_from [get_ports $port] -to [get_clocks $clock] \
        -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        return {}
    }
    set path_end [lindex $paths 0]
    set arrival [[[$path_end path] start_path] arrival]
    set slack [$path_end slack]
    return [sta::time_sta_ui [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]]
}

# Put the block's derates into the setup and hold values. The tool writes every
# arc without derates, and a derate at the top reaches the clock-to-output arcs
# but no setup or hold value. Each value moves by what the derates take from its
# port's arrival bound. Common-path credit stays out, since a path from the top
# shares none of the block's own tree.
sta::set_crpr_enabled 0
set derated {}
foreach entry $checks {
    dict set derated $entry [arrival_bound {*}[lrange $entry 0 3]]
}
unset_timing_derate
set moves {setup {} hold {}}
set nominal_count 0
foreach entry [lreverse $checks] {
    lassign $entry port clock check edge range
    set with_derates [dict get $derated $entry]
    set bound [arrival_bound $port $clock $check $edge]
    if {$with_derates eq "" || $bound eq ""} {
        incr nominal_count
        continue
    }
    set move [expr {$check eq "setup" ? $bound - $with_derates : $with_derates - $bound}]
    dict lappend moves $check $move
    set value [format %.5f [expr {[string range $text {*}$range] + $move}]]
    set text [string replace $text {*}$range $value]
}
foreach check {setup hold} {
    set values [dict get $moves $check]
    if {[llength $values] == 0} {
        puts "Derates added to no $check value"
        continue
    }
    puts [format "Derates added to %d %s values, from %+.1f to %+.1f ps" [llength $values] $check \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
puts "Values left without derates, for want of a path: $nominal_count"

# Give the supplies as pg_pin, not as signal inputs, and the cell the block's outline as its area.
# The budget references go into the library's comment, where the constraints for the top read them.
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
    error "the model has no nominal voltage"
}
set voltage_maps {}
set supplies {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    set type [[$bterm getNet] getSigType]
    if {$type ni {POWER GROUND}} {
        continue
    }
    set level [expr {$type eq "POWER" ? $voltage : 0.0}]
    set kind [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
    append voltage_maps "  voltage_map ($name, $level);\n"
    lappend supplies "$name $level V"
    set pin "    pin(\"$name\") \{\n      direction : input;\n      capacitance : 0.0000;\n    \}\n"
    set pg_pin "    pg_pin(\"$name\") \{\n      voltage_name : $name;\n      pg_type : $kind;\n    \}\n"
    if {[string first $pin $text] < 0} {
        error "the model has no input pin $name to turn into a supply pin"
    }
    set text [string map [list $pin $pg_pin] $text]
}
if {$voltage_maps eq ""} {
    error "the block has no supply pin"
}
set die [[ord::get_db_block] getDieArea]
set outline [format %.3f [expr {[ord::dbu_to_microns [$die dx]] * [ord::dbu_to_microns [$die dy]]}]]
if {![regsub {\n    area : [0-9.]+ *;?\n} $text "\n    area : $outline;\n" text]} {
    error "the model has no cell area"
}
set comment "budget reference clock arrival (ps), early and late: $arrivals"
if {![regsub {\n  comment\s*:\s*"";} $text "\n  comment : \"$comment\";" text]} {
    error "the model has no library comment"
}
regsub {(\n  nom_voltage[^\n]*\n)} $text "\\1$voltage_maps" text
set out [open $::env(VIEW_FILE) w]
puts -nonewline $out $text
close $out
puts "Model: $library, area $outline um2, supplies [join $supplies {, }]"
