# Views setup, one corner
source flow/settings.tcl
set_thread_count [expr {[info exists ::env(VIEW_THREADS)] ? $::env(VIEW_THREADS) : $::env(THREADS)}]

set corner $::env(VIEW_CORNER)
set tag [string toupper $corner]
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# Read technology and cell views
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt $vt_flavours {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef $lef_dir/$master.lef
}

# Read this corner's timing views alone, the sequential cells from VIEW_SEQ_DIR, where the
# clock gates' open-gate arc is unconditional (flow/views_liberty.py).
# With a second corner loaded, write_timing_model gives the fast view the slow corner's clock-to-output.
source $platform_dir/liberty_suppressions.tcl
define_corners $corner
foreach vt $vt_flavours {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty -corner $corner {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_*.lib.gz]
    }
    read_liberty -corner $corner {*}[glob $::env(VIEW_SEQ_DIR)/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_*.lib]
}
foreach master $macro_masters {
    read_liberty -corner $corner $lib_dir/$master.lib
}
