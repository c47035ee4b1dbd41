# Netlist
source flow/setup.tcl
read_db $::env(VIEW_DB)

# Leave out fill and tap cells, which have no signal pin and serve no simulation or timing
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals == 0} {
            lappend physical [$master getName]
        }
    }
}
puts "Cells left out: [lsort $physical]"
write_verilog -remove_cells $physical $::env(VIEW_FILE)

# Count the scan flops as a check that the netlist is the scanned one
set scan_flops 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
puts "Scan flops: $scan_flops"
if {$scan_flops == 0} {
    error "the database has no scan flop"
}
