# Power grid

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and lower straps, with supply pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch_low -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch_low -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch $strap_pitch_m7 -offset 2.0

# Centre an M8 and an M9 strap of each rail on its bump rows and columns, so that every bump lands on a crossing.
# An offset places a strap's centre line from the core's corner.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_dx [expr {double([$core xMin] - [$die xMin]) / $dbu}]
set core_dy [expr {double([$core yMin] - [$die yMin]) / $dbu}]
foreach {net origin} $bump_origin {
    add_pdn_stripe -grid core -layer M8 -nets $net -width $mesh_width -pitch $mesh_pitch \
        -offset [expr {fmod($origin - $core_dy + $bump_pitch, $mesh_pitch)}]
    add_pdn_stripe -grid core -layer M9 -nets $net -width $mesh_width -pitch $mesh_pitch \
        -offset [expr {fmod($origin - $core_dx + $bump_pitch, $mesh_pitch)}]
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the upper cuts as the deck needs, since the defaults break via spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.114 0.114}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Join the large SRAMs' M4 stripes to the M5 straps over them
set sram_masters [lsearch -all -inline -not -regexp $macro_masters [join $dense_masters |]]
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $sram_masters \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

# Give the small, dense macros their own M5 and M7 straps.
# Each draws several milliamperes through a few M4 stripes, which one M5 strap and the M6 straps alone cannot carry.
define_pdn_grid -name dense -voltage_domains CORE -macro -cells $dense_masters \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid dense -layer M5 -width 0.12 -spacing 0.36 -pitch $dense_pitch_m5 -offset 0.3
add_pdn_stripe -grid dense -layer M7 -width 0.544 -spacing 0.976 -pitch $dense_pitch_m7 -offset 0.5
add_pdn_connect -grid dense -layers {M4 M5}
add_pdn_connect -grid dense -layers {M5 M6}
add_pdn_connect -grid dense -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid dense -layers {M7 M8} -cut_pitch {0.114 0.114}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
