source [file dirname [info script]]/common.tcl
open_stage 3_2_scan_stitch
read_sdc [file dirname [info script]]/../constraints/func.sdc
set_dont_use $::env(DONT_USE_CELLS)

detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose
global_connect

# every supply pin on its net
set floating {}
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} { lappend floating "[$inst getName]/[[$iterm getMTerm] getName]" }
    }
}
if {[llength $floating]} {
    error "detail_place: [llength $floating] supply pins unconnected, first [lrange $floating 0 4]"
}

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $build/3_3_detail_place.odb
