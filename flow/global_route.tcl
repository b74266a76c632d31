source [file dirname [info script]]/common.tcl
open_stage 4_1_cts {SS FF}
set ::clock_tree_built 1
read_sdc [file dirname [info script]]/../constraints/func.sdc
set_dont_use $::env(DONT_USE_CELLS)
unset_case_analysis [get_ports scan_en]
source [file dirname [info script]]/netlist_walk.tcl
source [file dirname [info script]]/clock_sizing.tcl
set block [ord::get_db_block]

# layers
# M2 carries the row rails and most pin access, and M3 the first vertical escapes. With
# 0.45 and 0.30 held back there, run route-2 left 13,678 detailed-route markers after the
# first pass, most of them end-of-line and short markers on M2 and M3, while M5 was filled
# to 9%. Holding back more of M2 to M6 leaves the detailed router room to repair, and M5 and
# M6 take the longer routes. The M7 bands are obstructions already, so M7 keeps 0.10.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.60
set_global_routing_layer_adjustment M3 0.50
set_global_routing_layer_adjustment M4-M6 0.35
set_global_routing_layer_adjustment M7 0.10

pin_access
global_route -congestion_report_file $build/5_1_congestion.rpt -verbose

estimate_parasitics -global_routing
latency_histogram "tree"
report_worst_slack -max
report_worst_slack -min
report_tns

# clock balance and repair
# The tree is built and sized on placement estimates, which read the routed clock nets
# short. On the routed estimate, every tree cell is sized up until its loads see at most
# 70 ps of slew at SS (the SDC allows 85), and the gates and leaves are then sized towards
# the mean register latency in steps of 10 ps or less. Repair follows in the same
# incremental route, since a second one stopped with EST-0104 (a trial of run route-8).
# The detailed route of run route-5 moved hold by -6.5 ps and left two slews 2.5% over the
# Liberty limit, and an ECO after it reroutes the whole die at about 40 minutes a pass. So
# hold is repaired here to 15 ps, and slew and capacitance to 10% inside their limits,
# leaving the detailed route its own margin.
global_route -start_incremental
size_for_slew $block none 70.0 2
balance_clock $block none 70.0 3 4
latency_histogram "balanced"
repair_design -verbose -slew_margin 10 -cap_margin 10
repair_timing -setup -verbose -repair_tns 100
repair_timing -hold -hold_margin 15 -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $build/5_1_congestion_repair.rpt
estimate_parasitics -global_routing
latency_histogram "balanced and repaired"
report_clock_skew -setup
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area

# figures for the detailed route
set tns [sta::total_negative_slack -max]
set summary [format "setup_wns_ps %.1f\nsetup_tns_ps %.1f\nhold_wns_ps %.1f" $setup $tns $hold]
puts $summary
set channel [open $build/5_1_global_route.rpt w]
puts $channel $summary
close $channel

write_db $build/5_1_global_route.odb
