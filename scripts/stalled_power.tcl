source flow/common.tcl

# Power is judged at the typical corner, with the SRAMs left out of the figure.
read_corner TT
read_db $::env(DATABASE)
read_sdc constraints/func.sdc

# parasitics
if {$::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    puts "stalled_power: parasitics from $::env(SPEF)"
} else {
    source $::platform/setRC.tcl
    estimate_parasitics -placement
    puts "stalled_power: parasitics estimated from placement, no SPEF"
}

# activity of one window
read_vcd -scope $::env(SCOPE) $::env(VCD)
report_activity_annotation
report_power -digits 4
