source [file dirname [info script]]/common.tcl
open_stage 3_3_detail_place {SS FF}
source [file dirname [info script]]/netlist_walk.tcl
source [file dirname [info script]]/clock_sizing.tcl
set sdc [file dirname [info script]]/../constraints/func.sdc
read_sdc $sdc
set_dont_use $::env(DONT_USE_CELLS)

# The platform estimates clock wire at 51 ohm/um. The tree is routed on M4 to M7, and M5 is
# the layer most of it lands on.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# clock gates at their clusters
# The timing-driven placer pulls each ICG towards its enable logic, up to 84 um from the
# registers that it clocks. Each gate is moved to the centre of its registers, so that it
# roots a short subtree and the gated branches balance against the free ones.
set moved 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm getInst] eq $inst} continue
        lassign [centre [$iterm getInst]] x y
        incr sum_x $x
        incr sum_y $y
        incr count
    }
    if {$count == 0} { error "cts: clock gate [$inst getName] clocks nothing" }
    set master [$inst getMaster]
    $inst setLocation [expr {$sum_x / $count - [$master getWidth] / 2}] \
        [expr {$sum_y / $count - [$master getHeight] / 2}]
    incr moved
}
puts "cts: $moved clock gates moved to their registers"
detailed_placement

# SRAM clock pins off the tree
# The tree builder would give the SRAMs a tree of their own, balanced apart from the
# registers. The pins are hung on the register tree once it is built.
set srams {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    dict set srams $inst [[$pin getNet] getName]
    $pin disconnect
}

# tree
# Leaf clusters are bounded in size and diameter, so that no leaf drives a long star of
# wires. Level balance gave the same tree as without it (trials of run route-8); the gated
# trees are balanced by the pads below.
repair_clock_inverters
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -root_buf BUFx16f_ASAP7_75t_L -sink_clustering_enable -sink_clustering_size 16 \
    -sink_clustering_max_diameter 30 -balance_levels -repair_clock_nets

proc dummy_load {inst} {
    if {[string match SDF* [[$inst getMaster] getName]]} { return 0 }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return 0 }
    }
    return 1
}

# The registers that a net clocks, or none if it drives anything else. The tree builder's
# dummy loads, cells whose outputs drive nothing, are passed over.
proc register_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [dummy_load [$iterm getInst]]} continue
        if {![string match SDF* [[[$iterm getInst] getMaster] getName]]
                || [[$iterm getMTerm] getName] ne "CLK"} { return {} }
        lappend loads [$iterm getInst]
    }
    return $loads
}

proc centre_of {insts} {
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
        lassign [centre $inst] x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

set dbu [$block getDbUnitsPerMicron]


proc nearest_load {net x y} {
    set best ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [centre [$iterm getInst]] load_x load_y
        set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $load_x $load_y $iterm] }
    }
    return $best
}

# leaf repeaters
# The tree builder leaves the leaf buffers of the gated trees at the branch points of an
# H-tree, up to 40 um from their registers, and on the global route estimate such a leaf
# drove 150 um of wire at up to 226 ps of slew at SS (a trial of run route-8). A leaf whose
# registers have their centre more than 15 um away keeps its place and gets a BUFx12f at
# that centre, which takes over its register pins. The pads below count the added stage.
set repeated 0
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set loads [register_loads [$output getNet]]
    if {[llength $loads] < 2} continue
    lassign [centre_of $loads] x y
    lassign [centre $inst] from_x from_y
    if {(abs($x - $from_x) + abs($y - $from_y)) / double($dbu) <= 15.0} continue
    set pins [lmap load $loads {get_pins "[$load getName]/CLK"}]
    set name clock_repeater_[incr repeated]
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L \
        -load_pins $pins -buffer_name $name -net_name ${name}_net]]
    set master [$buffer getMaster]
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
}
puts "cts: $repeated leaf repeaters at their registers"
detailed_placement

# clock slew
# The specification holds every clock pin to sharp edges. Each tree buffer and clock gate
# whose loads see more than 45 ps of slew at SS, with placement estimates, is sized up one
# step, in up to three rounds, since routed wires come out longer than the estimates. This
# also sizes each clock gate to its subtree.
size_for_slew $block placement 45.0 3
detailed_placement

# gated trees padded to the late ones
# The tree builder reaches the 84 clock gates over 100 ps apart and makes up only part of
# it below them, so the gated trees' mean latencies spread over 80 ps at SS, while the
# registers of one tree lie within about 20 ps (a trial of run route-8). Each gated tree
# that is early against the 90th percentile of the register latencies before padding gets
# one more BUFx4 in front of its gate's clock pin in each round, about 10 ps at SS, until
# it is within 7 ps. The offset is counted at SS against the 100 ps skew limit and at FF
# against the 70 ps limit. Pads on the leaves of the ungated tree as well left the earliest
# register where it was and made the latest 13 ps later (run route-8).
# The target stays fixed, since the padded trees raise the percentile with every round.
set ::clock_tree_built 1
read_sdc $sdc
set padded 0
for {set round 1} {$round <= 12} {incr round} {
    estimate_parasitics -placement
    set trees {}
    set all_ss {}
    set all_ff {}
    dict for {driver items} [leaf_latencies] {
        set inst [$block findInst $driver]
        set gate [gate_above $inst]
        foreach item $items {
            lappend all_ss [lindex $item 0]
            lappend all_ff [lindex $item 1]
            if {$gate ne ""} { dict lappend trees "[$gate getName]/CLK" $item }
        }
    }
    if {$round == 1} {
        set ss_target [percentile $all_ss 0.90]
        set ff_target [percentile $all_ff 0.90]
    }
    set inserted 0
    dict for {pin items} $trees {
        lassign [mean_pair $items] ss ff
        set early [expr {(($ss_target - $ss) / 100.0 + ($ff_target - $ff) / 70.0) / 2.0}]
        if {$early < 0.07} continue
        set name clock_pad_[incr padded]
        set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L \
            -load_pins [get_pins $pin] -buffer_name $name -net_name ${name}_net]]
        lassign [centre [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]] x y
        $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth] / 2}] $y
        $buffer setPlacementStatus PLACED
        incr inserted
    }
    puts [format "cts: pad round %d, target %.1f ps at SS and %.1f ps at FF, %d trees padded" \
        $round $ss_target $ff_target $inserted]
    if {$inserted == 0} break
    detailed_placement
}
latency_histogram "padded, placement estimate"

# SRAM clocks on buffers of their own
# An SRAM clock pin loads 25 fF. Hung straight on a net of the tree, the two map SRAMs took
# an upper net with 85 um of new wire, which gave that net 96 ps of clock slew at TT and
# slowed the leaves below it (run route-5). Each SRAM now has a BUFx12f of its own, whose
# input taps the ungated tree at the load pin nearest the SRAM, so that the tree above gains
# one input pin and a short wire. The registers near the map SRAMs are all gated, so the
# nearest ungated leaf can be 80 um away, and a leaf's own arrival plus a buffer and that
# wire came 42 ps after the register mean (a trial of run route-6). The tap is therefore
# chosen by trial: the 24 nets whose nearest load is closest to the SRAM are each
# connected in turn, and the one that clocks the SRAM nearest the mean register latency at
# SS, with 0.2 ps charged for every um from the tap to the SRAM's clock pin, is kept.
estimate_parasitics -placement
set target [mean_clock_arrival clk SS]

set sram_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
dict for {inst root} $srams {
    set pin_box [[$inst findITerm clk] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set candidates {}
    foreach net [tree_nets [$block findNet $root]] {
        set load [nearest_load $net $pin_x $pin_y]
        if {$load ne ""} { lappend candidates [list $net {*}$load] }
    }
    if {[llength $candidates] == 0} { error "cts: no net of the $root tree for [$inst getName]" }
    set candidates [lrange [lsort -integer -index 1 $candidates] 0 23]

    set name clock_sram_[string map {. _} [$inst getName]]
    set buffer [odb::dbInst_create $block $sram_buffer $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    [$inst findITerm clk] connect $net
    $buffer setPlacementStatus PLACED
    set clock_pin [get_pins "[$inst getName]/clk"]
    set best ""
    foreach candidate $candidates {
        lassign $candidate tap distance x y iterm
        set input [$buffer findITerm A]
        if {[$input getNet] ne "NULL"} { $input disconnect }
        $input connect $tap
        $buffer setLocation [expr {$x - [$sram_buffer getWidth] / 2}] \
            [expr {$y - [$sram_buffer getHeight] / 2}]
        estimate_parasitics -placement
        set arrival [lindex [dict get [sram_latencies $block] $name] 0]
        set cost [expr {abs($arrival - $target) + 0.2 * $distance / double($dbu)}]
        puts [format "cts: %s on trial at %s, %.1f um away, %.1f ps" [$inst getName] [$tap getName] \
            [expr {$distance / double($dbu)}] $arrival]
        if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $candidate $arrival] }
    }
    lassign $best cost candidate arrival
    lassign $candidate tap distance x y iterm
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $tap
    $buffer setLocation [expr {$x - [$sram_buffer getWidth] / 2}] [expr {$y - [$sram_buffer getHeight] / 2}]
    puts [format "cts: %s clock by %s on %s, %.1f um away, %.1f ps against a mean of %.1f ps" \
        [$inst getName] $name [$tap getName] [expr {$distance / double($dbu)}] $arrival $target]
}
global_connect
detailed_placement

estimate_parasitics -placement

# scan chains in clock tree order
# Neighbours in a chain under different clock leaves took hold buffers on most shift paths
# (run route-3): at FF the 5% derates on the unshared clock paths outweigh the clock to QN
# delay, whatever the mean arrivals. Once the tree is built, each chain is ordered again by
# clock leaf, with the leaves in depth-first order of the tree, so that most shift paths
# share their whole clock path and the rest part below a common driver. Registers of one
# leaf follow by nearest neighbour. Chain membership stays, and so do the pairs of
# synchronizer stages, which must stay adjacent.
proc chain_registers {block chain} {
    set net [$block findNet scan_in_$chain]
    set registers {}
    while {1} {
        set next ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} { set next [$iterm getInst] }
            if {[[$iterm getInst] getName] eq "scan_out_buffer_$chain"} { return $registers }
        }
        if {$next eq ""} { error "cts: chain $chain breaks at [$net getName]" }
        lappend registers $next
        set net [[$next findITerm QN] getNet]
    }
}

# drivers from the clock port down to a register's leaf
proc tree_path {inst} {
    set path {}
    set net [[$inst findITerm CLK] getNet]
    while {[llength [$net getBTerms]] == 0} {
        set driver [driver_of $net]
        if {$driver eq ""} { error "cts: no clock driver above [$inst getName]" }
        set cell [$driver getInst]
        set path [linsert $path 0 [$cell getName]]
        set input [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]
        set net [[$cell findITerm $input] getNet]
    }
    return $path
}

proc distance {from to} {
    expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

for {set chain 0} {$chain < 9} {incr chain} {
    set segments {}
    foreach inst [chain_registers $block $chain] {
        set previous [lindex $segments end end]
        if {[string match {*_sync.chain*} [$inst getName]] && [llength $segments]
                && [follower $previous] eq $inst} {
            lset segments end end+1 $inst
        } else {
            lappend segments [list $inst]
        }
    }
    set leaves {}
    foreach segment $segments {
        dict lappend leaves [tree_path [lindex $segment 0]] $segment
    }

    set position [centre [$block findInst scan_in_buffer_$chain]]
    set ordered {}
    foreach leaf [lsort -dictionary [dict keys $leaves]] {
        set open [dict get $leaves $leaf]
        while {[llength $open]} {
            set best 0
            set best_distance ""
            for {set index 0} {$index < [llength $open]} {incr index} {
                set length [distance $position [centre [lindex $open $index 0]]]
                if {$best_distance eq "" || $length < $best_distance} {
                    set best $index
                    set best_distance $length
                }
            }
            set segment [lindex $open $best]
            set open [lreplace $open $best $best]
            lappend ordered {*}$segment
            set position [centre [lindex $segment end]]
        }
    }

    set net [$block findNet scan_in_$chain]
    foreach inst $ordered {
        set pin [$inst findITerm SI]
        $pin disconnect
        $pin connect $net
        set net [[$inst findITerm QN] getNet]
    }
    set pin [[$block findInst scan_out_buffer_$chain] findITerm A]
    $pin disconnect
    $pin connect $net
    puts "cts: chain $chain, [llength $ordered] registers under [dict size $leaves] clock leaves"
}
estimate_parasitics -placement

# port budgets from the built tree
read_sdc $sdc
report_clock_skew -setup
report_clock_skew -hold
foreach clock {clk cfg_clk} {
    foreach corner {SS FF} {
        puts [format "cts: %s mean register latency at %s %.1f ps" $clock $corner \
            [mean_clock_arrival $clock $corner]]
    }
}
report_worst_slack -max
report_worst_slack -min
report_tns

# timing repair
# scan_en is left free here, so that the shift paths from QN to SI get hold repair too.
unset_case_analysis [get_ports scan_en]
repair_design -verbose
repair_timing -setup -verbose -repair_tns 100
repair_timing -hold -hold_margin 5 -verbose
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area

write_db $build/4_1_cts.odb
