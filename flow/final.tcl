# Fill and final database
source flow/setup.tcl
load_stage $::env(FINAL_INPUT)

# Rename each net that shares its name with an instance, as the clock gate's
# delay stage did before commit 7c51e2a, since Verilog and SPEF readers reject it
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename "[$net getName]_net"
    }
}

# Fill the rows after routing with fillers only, since decap cells carry
# M1 shapes that can break spacing to routed wires
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
global_connect
check_placement -verbose

# Write the database and its views before extraction, which drops the router's patches
save_stage 6_final
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
