# Synthesis by unit
yosys -import
package require json
source flow/settings.tcl

set build_dir $::env(BUILD_DIR)
set lib_dir $build_dir/lib
set macrotiles $::env(MACROTILES)

# Read sources from the design description
set fid [open $::env(DESIGN_JSON)]
set design [json::json2dict [read $fid]]
close $fid
set top [dict get $design top]
set sources {}
foreach file [dict get $design files] {
    if {[file tail $file] ne "pmm_clock_gate.sv"} {
        lappend sources $file
    }
}

# Read cells and macros as black boxes, in the order of the flat synthesis
set cell_libs {}
foreach group {SIMPLE AO OA INVBUF SEQ} {
    lappend cell_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_LVT_SS_*.lib]
}
foreach lib $cell_libs {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}
foreach master $macro_masters {
    read_liberty -overwrite -setattr liberty_cell -lib $platform_dir/lib/NLDM/$master.lib
}

# Read the RTL with one module per instance
read_slang --keep-hierarchy --top $top -G MACROTILES=$macrotiles --ignore-assertions \
    {*}$sources flow/pmm_clock_gate.v
setattr -unset init
hierarchy -check -top $top

# Keep the units of the specification and flatten everything below them
set units {pmm_tiler_port pmm_free_stack pmm_retire_port pmm_update_xbar pmm_record_bank
    pmm_tracker pmm_rank pmm_dispatcher pmm_reg_bridge pmm_regs}
foreach unit $units {
    setattr -mod -set keep_hierarchy 1 "${unit}\$*"
}

# Run the steps of the flat synthesis on each unit
yosys proc
memory_collect
memory_map
synth -flatten -top $top -noabc
opt_clean -purge
splitnets
yosys rename -wire t:*DFF*

set dont_use_args {}
foreach pattern $synth_dont_use {
    lappend dont_use_args -dont_use $pattern
}
set seq_lib [lindex [glob $lib_dir/*_SEQ_LVT_SS_*.lib] 0]
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

setundef -zero
set constraints $build_dir/unit_abc.constr
set fid [open $constraints w]
puts $fid "set_driving_cell BUFx2_ASAP7_75t_L"
puts $fid "set_load 3.898"
close $fid
set liberty_args {}
foreach lib $cell_libs {
    lappend liberty_args -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use_args \
    -constr $constraints -D $synth_clock_ps
splitnets
opt_clean -purge

hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

# Write the netlist with the units as modules
write_verilog -noattr -noexpr -nohex -nodec $::env(UNIT_NETLIST)
