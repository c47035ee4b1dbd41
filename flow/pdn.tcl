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

# Alternate M8 and M9 straps of the two rails at the kit's widest strap and closest wide-metal spacing,
# with a VDD strap centred on the first VDD bump, so that every bump lies within 2 um of a strap of its rail.
# An offset places the first strap's centre line from the core's corner, and VSS comes first.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set mesh_first [expr {$vdd_bump_origin - $mesh_pitch / 2}]
set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]
set offset_y [expr {fmod($mesh_first - double([$core yMin] - [$die yMin]) / $dbu, $mesh_pitch)}]
set offset_x [expr {fmod($mesh_first - double([$core xMin] - [$die xMin]) / $dbu, $mesh_pitch)}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
    -offset [expr {$offset_y < 0 ? $offset_y + $mesh_pitch : $offset_y}]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
    -offset [expr {$offset_x < 0 ? $offset_x + $mesh_pitch : $offset_x}]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the upper cuts as the deck needs, since the defaults break via spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.114 0.114}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Join the large SRAMs' M4 stripes to the M5 straps over them
set sram_masters [lsearch -all -inline -not -regexp $macro_masters [join [concat $regfile_masters $corner_masters] |]]
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $sram_masters \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

# Cross the small macros' M4 stripes with their own M5 straps.
# Each draws several milliamperes through a few stripes, more than one core M5 strap can take.
# The register files keep no halo, so that the core's M5 straps still reach the rows beside them.
foreach {grid masters halo} [list regfiles $regfile_masters 0 corner $corner_masters $macro_halo] {
    define_pdn_grid -name $grid -voltage_domains CORE -macro -cells $masters -halo [list $halo $halo $halo $halo]
    add_pdn_stripe -grid $grid -layer M5 -width 0.12 -spacing 0.36 -pitch $dense_pitch_m5 -offset 0.3
    add_pdn_connect -grid $grid -layers {M4 M5}
    add_pdn_connect -grid $grid -layers {M5 M6}
}

# Spread the 64x28 macros' current to the core's M7 straps on wide M6 straps of their own
add_pdn_stripe -grid corner -layer M6 -width 0.544 -spacing 0.456 -pitch $corner_pitch_m6 -offset 0.5
add_pdn_connect -grid corner -layers {M6 M7} -cut_pitch {0.078 0.078}

# Carry the register files' current straight up to M8 on their own M7 straps
add_pdn_stripe -grid regfiles -layer M7 -width 0.544 -spacing 0.976 -pitch $dense_pitch_m7 -offset 0.5
add_pdn_connect -grid regfiles -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid regfiles -layers {M7 M8} -cut_pitch {0.114 0.114}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
