source [file dirname [info script]]/common.tcl

# The detailed route costs most of an hour, so it starts only from a global route that met
# timing within 25 ps. Global routing itself stops on any overflow.
set channel [open $build/5_1_global_route.rpt]
set figures [read $channel]
close $channel
if {[dict get $figures setup_wns_ps] < -25 || [dict get $figures hold_wns_ps] < -5} {
    error "detail_route: global route timing too far off\n$figures"
}

open_stage 5_1_global_route {SS FF}
set ::clock_tree_built 1
read_sdc [file dirname [info script]]/../constraints/func.sdc

set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $build/5_2_detail_route_drc.rpt -drc_report_iter_step 10 -verbose 1
if {![design_is_routed]} { error "detail_route: unrouted nets remain" }
report_design_area
write_db $build/5_2_routed.odb

# Fill takes no decap, since decap cells placed after routing can break spacing to the wires.
# Each gap takes the filler of its neighbours' threshold voltage, so all three are given.
set fillers {}
foreach vt {L R SL} { lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }
filler_placement $fillers
check_placement -verbose
global_connect

write_db $build/5_2_detail_route.odb

# routed timing
# The database is written first because extraction drops the router's patches. The SPEF is
# read back for each corner: with both corners loaded, extraction alone left the fast
# corner's hold 42 ps away from sign-off's (run route-7).
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_2_detail_route.spef
foreach corner {SS FF} { read_spef -corner $corner $build/5_2_detail_route.spef }
set figures {}
foreach corner {SS FF} {
    lappend figures [format "%s setup %.1f ps, hold %.1f ps" $corner \
        [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
}
puts "detail_route: [join $figures {; }]"
report_tns
report_clock_skew -setup
