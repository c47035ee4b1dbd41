# Layout picture
source flow/settings.tcl
read_db $::env(IMAGE_DB)

# Drop the supply rails and straps below the top mesh from the loaded copy, which is never
# written back, because at this scale they cover every cell and macro
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                set layer [$via getBottomLayer]
            } else {
                set layer [$box getTechLayer]
            }
            if {[$layer getName] ni $supply_layers} {
                odb::dbSBox_destroy $box
            }
        }
    }
}

gui::show "source flow/image_view.tcl" false
