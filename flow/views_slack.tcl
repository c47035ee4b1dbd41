# Port slack by check and edge, in the block's own timing and at the top alike.
# A row is: port, direction, check, edge of the port's signal, slack in ps or
# "none" where the check has no path, the clock of the worst path and the pin
# at its other end.

# Signal ports other than the clock sources, by name, with their direction
proc timed_ports {} {
    set sources {}
    foreach clock [all_clocks] {
        foreach pin [get_property $clock sources] {
            lappend sources [get_full_name $pin]
        }
    }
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

# Every port's rows, written to a file
proc write_port_slacks {file} {
    set out [open $file w]
    puts $out "# port\tdirection\tcheck\tedge\tslack_ps\tclock\tpin"
    set count 0
    foreach entry [timed_ports] {
        lassign $entry name direction
        foreach check {setup hold} {
            foreach edge {rise fall} {
                set worst [port_slack $name $direction $check $edge]
                if {$worst eq ""} {
                    puts $out [join [list $name $direction $check $edge none - -] \t]
                    continue
                }
                lassign $worst slack clock pin
                puts $out [join [list $name $direction $check $edge [format %.3f $slack] $clock $pin] \t]
                incr count
            }
        }
    }
    close $out
    puts "Port slacks: $count timed rows of [llength [timed_ports]] ports written to $file"
}

# Rows of a file as a dict {port check edge} -> {direction slack clock pin}
proc read_port_slacks {file} {
    if {![file exists $file]} {
        error "no port slacks at $file"
    }
    set rows {}
    set in [open $file]
    while {[gets $in line] >= 0} {
        if {[string match #* $line] || $line eq ""} {
            continue
        }
        set fields [split $line \t]
        if {[llength $fields] != 7} {
            error "$file: unreadable row: $line"
        }
        lassign $fields name direction check edge slack clock pin
        if {$check ni {setup hold} || $edge ni {rise fall} || ($slack ne "none" && ![string is double -strict $slack])} {
            error "$file: unreadable row: $line"
        }
        dict set rows [list $name $check $edge] [list $direction $slack $clock $pin]
    }
    close $in
    if {[dict size $rows] == 0} {
        error "$file holds no port slack"
    }
    return $rows
}
