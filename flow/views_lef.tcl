# LEF abstract
source flow/setup.tcl
read_db $::env(VIEW_DB)

# Block every layer that the block uses over its whole outline, since the top
# routes nothing across it and a shape-by-shape abstract is far larger
write_abstract_lef -bloat_occupied_layers $::env(VIEW_FILE).bloat

# Take the supply pin layer out of the obstruction, or it covers the supply pins
# and the top cannot reach them. M8 stays blocked, since the block's mesh runs there.
set in [open $::env(VIEW_FILE).bloat]
set text [read $in]
close $in
set obstruction [string first "  OBS\n" $text]
if {$obstruction < 0} {
    error "the abstract has no obstruction"
}
set head [string range $text 0 [expr {$obstruction - 1}]]
set tail [string range $text $obstruction end]
set pattern "\n    LAYER $supply_pin_layer ;\n\[^\n\]*;"
if {[regsub -all $pattern $tail {} tail] != 1} {
    error "the obstruction does not cover $supply_pin_layer exactly once"
}
set out [open $::env(VIEW_FILE) w]
puts -nonewline $out $head$tail
close $out
file delete $::env(VIEW_FILE).bloat

# Report the outline, pins and obstructed layers
regexp {SIZE [^;]*} $head size
puts "Abstract: $size, [regexp -all {\n  PIN } $head] pins"
puts "Obstructed layers: [lmap {match layer} [regexp -all -inline {LAYER (\S+)} $tail] {set layer}]"
