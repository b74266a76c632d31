set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD_DIR)

proc read_corner {corner {scene ""}} {
    source $::platform/liberty_suppressions.tcl
    set option [expr {$scene eq "" ? {} : [list -corner $scene]}]
    set lib_dir $::platform/lib/NLDM
    foreach vt {LVT RVT SLVT} {
        foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            read_liberty {*}$option $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
        }
        read_liberty {*}$option $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    read_liberty {*}$option $lib_dir/fakeram_256x128.lib
}

# Placement reads SS alone. From the clock tree on, SS and FF are both loaded and every
# check runs at both, with the typical-only SRAM view standing in at each.
proc open_stage {input {corners SS}} {
    if {[llength $corners] == 1} {
        read_corner $corners
    } else {
        define_corners {*}$corners
        foreach corner $corners { read_corner $corner $corner }
    }
    read_db $::build/$input.odb
    source $::platform/setRC.tcl
}
