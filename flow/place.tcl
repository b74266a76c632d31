source [file dirname [info script]]/common.tcl
open_stage 2_5_scan_swap
read_sdc [file dirname [info script]]/../constraints/func.sdc
set_dont_use $::env(DONT_USE_CELLS)

# Port buffering and repair_design skip a net under case analysis, so scan_en is left free
# here to get its input buffer and fan-out tree. The report stage holds it again.
unset_case_analysis [get_ports scan_en]

# ties and port buffers
repair_tie_fanout -separation 0 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 0 TIEHIx1_ASAP7_75t_L/H
remove_buffers
buffer_ports -inputs -outputs

# global placement
global_placement -timing_driven -routability_driven -density 0.60
estimate_parasitics -placement

# electrical repair
repair_design -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout

write_db $build/3_1_place.odb
