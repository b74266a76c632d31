set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD_DIR)

proc read_corner {corner} {
    source $::platform/liberty_suppressions.tcl
    set lib_dir $::platform/lib/NLDM
    foreach vt {LVT RVT SLVT} {
        foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
        }
        read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    read_liberty $lib_dir/fakeram_256x128.lib
}

proc open_stage {input} {
    read_corner SS
    read_db $::build/$input.odb
    source $::platform/setRC.tcl
}
