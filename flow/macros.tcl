# Macro placement
set core [[ord::get_db_block] getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set core_centre [expr {($core_left + $core_right) / 2}]
set core_span [expr {$core_right - $core_left}]

proc macro_size {inst} {
    set master [$inst getMaster]
    return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# Height of the first signal pin's centre above the macro's lower edge
proc pin_offset {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} {
            set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
            return [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    error "pin_offset: [$master getName] has no signal pin"
}

# Place at a lower-left corner, with x on the site grid and the pins on M4 tracks,
# rounding y down below a north-anchored macro and up above a south-anchored one
proc put_macro {inst x y orientation {round round}} {
    global core_left
    set master [$inst getMaster]
    set offset [pin_offset $master]
    set x [expr {$core_left + round(($x - $core_left) / 0.054) * 0.054}]
    set tracks [expr {($y + $offset - 0.012) / 0.048}]
    switch $round {
        floor { set tracks [expr {floor($tracks + 1e-6)}] }
        ceil { set tracks [expr {ceil($tracks - 1e-6)}] }
        default { set tracks [expr {round($tracks)}] }
    }
    set y [expr {0.012 + $tracks * 0.048 - $offset}]
    $inst setOrient $orientation
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "Macro %-40s %-18s %8.3f %8.3f %s" [$inst getName] [$master getName] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] $orientation]
}

# Place a facing pair, pins toward the shared channel
proc put_pair {west east x y {round round}} {
    global macro_channel
    lassign [macro_size $west] width
    put_macro $west $x $y MY $round
    put_macro $east [expr {$x + $width + $macro_channel}] $y R0 $round
}

# Free stacks flush with the north edge, tiler port between the slots
set stacks [macros_of fakeram_256x128]
lassign [macro_size [lindex $stacks 0]] stack_width stack_height
set pair_width [expr {2 * $stack_width + $macro_channel}]
set stack_left [expr {$core_centre - $pair_width - $tiler_channel / 2}]
set stack_bottom [expr {$core_top - $stack_height}]
put_pair [lindex $stacks 0] [lindex $stacks 1] $stack_left $stack_bottom floor
put_pair [lindex $stacks 2] [lindex $stacks 3] [expr {$stack_left + $pair_width + $tiler_channel}] $stack_bottom floor

# Tracker macros in the north-west corner, pins east, one halo apart.
# Abutted, the upper macro's lowest pin stood 48 nm above the lower macro's
# edge on M4, under the layer's spacing, in both routed passes.
set tracker_row $core_top
foreach inst [macros_of fakeram7_64x28] {
    lassign [macro_size $inst] width height
    put_macro $inst $core_left [expr {$tracker_row - $height}] MY floor
    set tracker_row [expr {[ord::dbu_to_microns [[$inst getBBox] yMin]] - $macro_halo}]
}

# Dispatch queues flush with the south edge, each under its core's pins
set queues [macros_of fakeregfile_32x46]
set queue_count [llength $queues]
lassign [macro_size [lindex $queues 0]] queue_width queue_height
foreach inst $queues index [lsearch -all $queues *] {
    set centre [expr {$core_left + $core_span * (2 * $index + 1) / (2.0 * $queue_count)}]
    put_macro $inst [expr {$centre - $queue_width / 2}] $core_bottom R0 ceil
}

# Record banks in facing pairs across the middle band
set banks [macros_of fakeram_256x64]
set bank_pairs [expr {[llength $banks] / 2}]
lassign [macro_size [lindex $banks 0]] bank_width bank_height
set bank_pair_width [expr {2 * $bank_width + $macro_channel}]
set band_centre [expr {($core_bottom + $queue_height + $stack_bottom) / 2}]
set bank_bottom [expr {round(($band_centre - $bank_height / 2) / 0.27) * 0.27}]
for {set pair 0} {$pair < $bank_pairs} {incr pair} {
    set centre [expr {$core_left + $core_span * (2 * $pair + 1) / (2.0 * $bank_pairs)}]
    put_pair [lindex $banks [expr {2 * $pair}]] [lindex $banks [expr {2 * $pair + 1}]] \
        [expr {$centre - $bank_pair_width / 2}] $bank_bottom
}
