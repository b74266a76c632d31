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
# the flow stops on an unconstrained endpoint, an unclocked register or a loop
sta::redirect_string_begin
check_setup -verbose
set problems [string trim [sta::redirect_string_end]]
set channel [open $report a]
puts $channel $problems
close $channel

# In shift, OpenSTA passes no clock edge through an ICG whose SE is held at 1, so every
# gated register shows as unconstrained here. Sign-off times them, and its early run
# judges this mode.
if {$mode eq "func"} {
    # An asynchronous reset has no input delay and is bounded by set_max_delay instead, which
    # check_setup does not count. Such a port or pin passes only if a max_delay path reaches it.
    set unbounded {}
    foreach line [split $problems "\n"] {
        if {[regexp {^Warning} $line]} continue
        set name [string trim $line]
        sta::redirect_string_begin
        if {[llength [get_ports -quiet $name]]} {
            report_checks -from [get_ports $name] -path_delay max
        } else {
            report_checks -to [get_pins $name] -path_delay max
        }
        if {![regexp {max_delay} [sta::redirect_string_end]]} { lappend unbounded $name }
    }
    if {[llength $unbounded] || ![regexp {^(Warning[^\n]*\n?(\s+\S+\n?)*)*$} $problems]} {
        error "report_timing: check_setup in $mode\n$problems"
    }
}
