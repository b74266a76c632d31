source [file dirname [info script]]/common.tcl
open_stage 5_2_detail_route {SS FF}
set ::clock_tree_built 1
read_sdc [file dirname [info script]]/../constraints/func.sdc
set_dont_use $::env(DONT_USE_CELLS)
foreach corner {SS FF} { read_spef -corner $corner $build/5_2_detail_route.spef }

# scan_en stays free, as in the repair before routing
unset_case_analysis [get_ports scan_en]
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set slew [sta::max_slew_violation_count]
set capacitance [sta::max_capacitance_violation_count]
puts [format "eco: extracted setup %.1f ps, hold %.1f ps, %d slew and %d capacitance misses" \
    $setup $hold $slew $capacitance]

# ECO_REPAIR=0 writes the routed database as it is, with its misses reported above.
set repair [expr {![info exists ::env(ECO_REPAIR)] || $::env(ECO_REPAIR)}]
if {!$repair} {
    puts "eco: repair skipped (ECO_REPAIR=0)"
} elseif {$setup < 0 || $hold < 0 || $slew || $capacitance} {
    set block [ord::get_db_block]
    set before {}
    foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }

    # Buffer removal and pin swaps would change nets that keep their old wires, so both are off.
    remove_fillers
    global_route -start_incremental
    repair_design -verbose
    repair_timing -setup -verbose -repair_tns 100 -skip_pin_swap -skip_buffer_removal
    repair_timing -hold -hold_margin 5 -verbose -skip_pin_swap -skip_buffer_removal

    # Unchanged cells are locked, so that only new and resized cells move when legalised.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }

    # nets of new or resized cells lose their wires and are routed again
    set touched 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr touched }
        }
    }
    puts "eco: $touched nets rerouted"
    global_route -end_incremental

    # The router can stop with DRT-1231 on a pin of a net that was not touched. That net
    # loses its wires too, and the route is run again. The router's messages are copied to
    # a file of their own, which is closed before it is read: the stage log had not been
    # flushed when it was read, and the stage stopped without a retry (run eco-1).
    proc route_eco {log} {
        utl::teeFileBegin $log
        set failed [catch {detailed_route -output_drc $::build/6_1_eco_drc.rpt -verbose 1} message]
        utl::teeFileEnd
        if {$failed} { return $message }
        return ""
    }
    for {set attempt 1} {[set message [route_eco $build/6_1_eco_route_$attempt.log]] ne ""} {incr attempt} {
        set log [open $build/6_1_eco_route_$attempt.log]
        set found [regexp -all -inline {Pin (\S+) does not have access point} [read $log]]
        close $log
        if {$attempt > 4 || ![string match *DRT-1231* $message] || ![llength $found]} {
            error "eco: detailed route failed ($message)"
        }
        set pin_name [lindex $found end]
        set net [[sta::sta_to_db_pin [get_pins $pin_name]] getNet]
        puts "eco: DRT-1231 on $pin_name, net [$net getName] routed again"
        global_route -start_incremental
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        global_route -end_incremental
    }
    set fillers {}
    foreach vt {L R SL} { lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }
    filler_placement $fillers
    check_placement -verbose
    global_connect
} else {
    puts "eco: nothing to repair"
}

write_db $build/final.odb
write_def $build/final.def
