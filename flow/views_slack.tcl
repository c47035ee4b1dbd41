# Port slack by check and edge, in the block's own timing and at the top alike.
# A row is: port, direction, check, edge of the port's signal, slack in ps or
# "none" where the check has no path, the clock of the worst path and the pin
# at its other end.

# Clock source ports, by name
proc clock_ports {} {
    set sources {}
    foreach clock [all_clocks] {
        foreach pin [get_property $clock sources] {
            lappend sources [get_full_name $pin]
        }
    }
    return [lsort -unique $sources]
}

# Signal ports other than the clock sources, by name, with their direction
proc timed_ports {} {
    set sources [clock_ports]
    set ports {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set direction [get_property $port direction]
        if {$direction ni {input output} || $name in $sources} {
            continue
        }
        lappend ports [list $name $direction]
    }
    return [lsort -index 0 $ports]
}

# Worst path of one port, check and edge: {slack clock pin}, or {} without a path
proc port_slack {name direction check edge} {
    set side [expr {$check eq "setup" ? "max" : "min"}]
    set through [expr {$direction eq "input" ? "-${edge}_from" : "-${edge}_to"}]
    set far [expr {$direction eq "input" ? "endpoint" : "startpoint"}]
    set worst {}
    foreach path_end [find_timing_paths $through [get_ports $name] -path_delay $side \
            -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path_end slack]
        if {$worst ne "" && $slack >= [lindex $worst 0]} {
            continue
        }
        set clock [get_property $path_end endpoint_clock]
        set clock [expr {$clock eq "" || $clock eq "NULL" ? "-" : [get_name $clock]}]
        set worst [list $slack $clock [get_full_name [get_property $path_end $far]]]
    }
    return $worst
}

# Every port's rows: {name direction check edge slack clock pin}, slack "none" without a path
proc port_rows {} {
    set rows {}
    foreach entry [timed_ports] {
        lassign $entry name direction
        foreach check {setup hold} {
            foreach edge {rise fall} {
                set worst [port_slack $name $direction $check $edge]
                if {$worst eq ""} {
                    lappend rows [list $name $direction $check $edge none - -]
                    continue
                }
                lassign $worst slack clock pin
                lappend rows [list $name $direction $check $edge [format %.3f $slack] $clock $pin]
            }
        }
    }
    return $rows
}

# Every port's rows, written to a file
proc write_port_slacks {file {rows {}}} {
    if {[llength $rows] == 0} {
        set rows [port_rows]
    }
    set out [open $file w]
    puts $out "# port\tdirection\tcheck\tedge\tslack_ps\tclock\tpin"
    set count 0
    foreach row $rows {
        puts $out [join $row \t]
        if {[lindex $row 4] ne "none"} {
            incr count
        }
    }
    close $out
    puts "Port slacks: $count timed rows of [llength [timed_ports]] ports written to $file"
}

# Contexts of the models: {name data clock load use} each, from flow/views_contexts.tsv
proc read_contexts {file} {
    set contexts {}
    set in [open $file]
    while {[gets $in line] >= 0} {
        if {[string match #* $line] || $line eq ""} {
            continue
        }
        set fields [split $line \t]
        if {[llength $fields] != 5} {
            error "$file: unreadable context: $line"
        }
        lappend contexts $fields
    }
    close $in
    return $contexts
}

# Put ideal transitions on the inputs and one load on every output. The constraints' driving cells
# are taken off first, since OpenSTA keeps a driving cell over set_input_transition.
proc apply_context {data clock load} {
    set clocks [clock_ports]
    foreach port [all_inputs] {
        sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall min_max
        set transition [expr {[get_full_name $port] in $clocks ? $clock : $data}]
        set_input_transition $transition $port
    }
    set_load $load [all_outputs]
}

# Write one context's rows of a context table: context, derate, then a port row as port_rows gives it
proc write_context_rows {out context derate rows} {
    set count 0
    foreach row $rows {
        puts $out [join [concat [list $context $derate] $row] \t]
        if {[lindex $row 4] ne "none"} {
            incr count
        }
    }
    return $count
}

# The rows of the budget context's timed rows at the current context, from each port's own slack,
# which needs no path search: the rows that the budget context leaves untimed stay so
proc port_rows_from_slacks {budget_rows} {
    set rows {}
    foreach row $budget_rows {
        lassign $row name direction check edge slack
        if {$slack eq "none"} {
            lappend rows $row
            continue
        }
        set side [expr {$check eq "setup" ? "max" : "min"}]
        set slack [get_property [get_ports $name] slack_${side}_$edge]
        if {![string is double -strict $slack] || abs($slack) > 1e20} {
            error "$name $check $edge has no slack at its port ($slack), though the budget context times it"
        }
        lappend rows [list $name $direction $check $edge [format %.3f $slack] - -]
    }
    return $rows
}
