# A top that holds the block alone, its ports brought out under their own names

# Port declarations of the block's netlist: {direction range name} each
proc netlist_declarations {file} {
    set declarations {}
    set in [open $file]
    while {[gets $in line] >= 0} {
        if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^\s;]+)\s*;} $line -> direction range name]} {
            lappend declarations [list $direction [string trim $range] $name]
        } elseif {[regexp {^\s*wire\s} $line]} {
            break
        }
    }
    close $in
    if {[llength $declarations] == 0} {
        error "$file declares no port"
    }
    return $declarations
}

# Write the top, named DESIGN_top, and return its name
proc write_top_wrapper {design declarations file} {
    set out [open $file w]
    puts $out "module ${design}_top ([join [lmap declaration $declarations {lindex $declaration 2}] {, }]);"
    foreach declaration $declarations {
        lassign $declaration direction range name
        puts $out "  $direction $range $name;"
    }
    puts $out "  $design block ([join [lmap declaration $declarations {set name [lindex $declaration 2]; format ".%s(%s)" $name $name}] {, }]);"
    puts $out "endmodule"
    close $out
    return ${design}_top
}
