# Block constraints for the top
set models $::env(VIEW_MODELS)
set design $::env(DESIGN_NAME)
set mode $::env(VIEW_MODE)

# Read each model's budget reference, early and late, which the port budgets count from
set arrivals {}
foreach corner $::env(VIEW_CORNERS) {
    set in [open $models/${design}_${corner}_$mode.lib]
    set text [read $in]
    close $in
    if {![regexp {budget reference clock arrival \(ps\), early and late: ([^"]*)"} $text -> figures]} {
        error "${design}_${corner}_$mode.lib gives no budget reference arrival"
    }
    dict set arrivals $corner $figures
}

# Read the mode's constraints
set in [open constraints/$mode.sdc]
set text [read $in]
close $in

# Keep the derates of every cell, and drop those of the macros, which lie inside the models
if {![regexp {# Derates\n(.*?)\n\n} $text paragraph lines]} {
    error "constraints/$mode.sdc has no derates section"
}
set kept [lsearch -all -inline -not [split $lines \n] *macro_cells*]
if {[llength [lsearch -all $kept set_timing_derate*]] == 0} {
    error "constraints/$mode.sdc derates no cell outside the macros"
}
set derates "# Derates
# The models' setup and hold values carry the block's own derates, the macros' included.
# Their clock-to-output arcs are written without derates and take those below like any cell.
[join $kept \n]

"
set text [string map [list $paragraph $derates] $text]

# Count the budgets from virtual clocks that stand for the registers' mean arrival
set edges [regexp -all -inline {set (\w+) \[at_mean_arrival (\w+)\]} $text]
if {[llength $edges] == 0} {
    error "constraints/$mode.sdc sets no budget from the mean clock arrival"
}
set uncertainties [regexp -all -inline -line {^set_clock_uncertainty (-setup|-hold) (\S+) \[all_clocks\]$} $text]
if {[llength $uncertainties] != 6} {
    error "constraints/$mode.sdc does not give one setup and one hold uncertainty for all clocks"
}
set replacement "# The budgets count from the clock arrival at the register nearest the block's mean, which
# lies inside the block at the top. Each clock gets a virtual copy with that register's early
# and late arrival as its latency, and with the same uncertainty. Set ::pmm_corner to ss, ff or
# tt before reading (ss if unset), since the models carry each corner's own tree. Arrivals are
# in ps after the clock pin, with the block's derates and without a port driver.
set ::pmm_arrival {"
dict for {corner figures} $arrivals {
    append replacement "\n    $corner {$figures}"
}
append replacement "\n}
if {!\[info exists ::pmm_corner\]} {
    set ::pmm_corner ss
}
"
foreach {match variable clock} $edges {
    append replacement "create_clock -name ${clock}_registers -period \[get_property \[get_clocks $clock\] period\]\n"
    append replacement "lassign \[dict get \$::pmm_arrival \$::pmm_corner $clock\] early late\n"
    append replacement "set_clock_latency -min \$early \[get_clocks ${clock}_registers\]\n"
    append replacement "set_clock_latency -max \$late \[get_clocks ${clock}_registers\]\n"
}
foreach {match side value} $uncertainties {
    append replacement "set_clock_uncertainty $side $value \[get_clocks *_registers\]\n"
}
foreach {match variable clock} $edges {
    append replacement "set $variable {-clock ${clock}_registers}\n"
}
set sign_off_lines "source /opt/signoff/sdc.tcl\n[join [lmap {match variable clock} $edges {set match}] \n]\n"
if {[string first $sign_off_lines $text] < 0} {
    error "constraints/$mode.sdc does not measure the mean arrival in one place"
}
set text [string map [list $sign_off_lines $replacement] $text]

# Write the constraints under a title of their own
set text [regsub {^# [^\n]*\n} $text "# $design, [string map {func functional shift {scan shift}} $mode] mode, for the top\n"]
set out [open $::env(VIEW_FILE) w]
puts -nonewline $out $text
close $out
puts "Constraints for the top: $mode mode, budget references (ps) $arrivals"
