source [file dirname [info script]]/common.tcl
open_stage 3_2_scan_stitch
read_sdc [file dirname [info script]]/../constraints/func.sdc
set_dont_use $::env(DONT_USE_CELLS)

detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $build/3_3_detail_place.odb
