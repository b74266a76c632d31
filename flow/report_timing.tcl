source [file dirname [info script]]/common.tcl
open_stage 3_3_detail_place
set mode $::env(MODE)
read_sdc [file dirname [info script]]/../constraints/$mode.sdc
estimate_parasitics -placement

set report $build/3_timing_$mode.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} > $report
report_checks -path_delay min -group_path_count 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
set summary [format "%s: setup wns %.1f ps, setup tns %.1f ps, hold wns %.1f ps" $mode \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
puts $summary
set channel [open $report a]
puts $channel "\n$summary"
close $channel
check_setup -verbose >> $report
