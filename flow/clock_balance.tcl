source [file dirname [info script]]/common.tcl
open_stage 4_1_cts {SS FF}
set ::clock_tree_built 1
read_sdc [file dirname [info script]]/../constraints/func.sdc
set_dont_use $::env(DONT_USE_CELLS)
source [file dirname [info script]]/netlist_walk.tcl
source [file dirname [info script]]/clock_sizing.tcl
set block [ord::get_db_block]

source [file dirname [info script]]/routing_layers.tcl
pin_access
global_route -congestion_report_file $build/5_0_congestion.rpt
estimate_parasitics -global_routing
latency_histogram "tree"

# clock balance
# The tree is built and sized on placement estimates, which read the routed clock nets
# short. On the routed estimate, every tree cell is sized up until its loads see at most
# 70 ps of slew at SS (the SDC allows 85), and the gates and leaves are then sized towards
# the mean register latency in steps of 10 ps or less. The edits get a session of their
# own: the repair after them in the same session stopped with EST-0104, inside one
# incremental route and in a second one (trials of run route-8). The global route stage
# routes the result afresh.
size_for_slew $block global_routing 70.0 2
balance_clock $block global_routing 70.0 3 4
latency_histogram "balanced"
detailed_placement
check_placement -verbose

write_db $build/5_0_clock.odb
