source [file dirname [info script]]/common.tcl
open_stage 3_3_detail_place {SS FF}
source [file dirname [info script]]/netlist_walk.tcl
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
repair_clock_inverters
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -root_buf BUFx16f_ASAP7_75t_L -sink_clustering_enable -repair_clock_nets

# cluster balance
# The tree builder sets the clock gates' arrivals from estimates of their subtrees, and the
# gated clusters came out spread over about 75 ps at SS. The registers of every tree driver
# are delayed towards the late clusters of their own clock by a chain of BUFx8 cells behind
# the driver. Each of two rounds adds whole stages of about 25 ps without passing the
# target, which is the 90th percentile so that a few late leaves do not raise the whole
# tree. A chain takes only the register pins, so no other cluster moves with it.
proc clock_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach port [$net getBTerms] { return [$port getName] }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq ""} break
        set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        set net [[$driver findITerm $input] getNet]
    }
    error "cts: no clock port above [$net getName]"
}

proc register_clusters {block} {
    set clusters {}
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm CLK] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { dict lappend clusters [[$iterm getInst] getName] $inst }
        }
    }
    return $clusters
}

set buffer_delay 25.0
set_propagated_clock [all_clocks]
for {set round 1} {$round <= 2} {incr round} {
    estimate_parasitics -placement
    sta::worst_slack -max
    set latencies {}
    dict for {driver registers} [register_clusters $block] {
        if {[llength $registers] < 4} continue
        set pins {}
        set sum 0.0
        foreach inst $registers {
            set pin [get_pins "[$inst getName]/CLK"]
            lappend pins $pin
            set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        }
        set port [clock_port [[[lindex $registers 0] findITerm CLK] getNet]]
        dict set latencies $port $driver [list [expr {$sum / [llength $pins]}] $pins]
    }
    dict for {port clusters} $latencies {
        set sorted [lsort -real [lmap item [dict values $clusters] {lindex $item 0}]]
        set target [lindex $sorted [expr {int(0.9 * [llength $sorted])}]]
        set inserted 0
        dict for {driver item} $clusters {
            lassign $item latency pins
            set location [[$block findInst $driver] getLocation]
            set count [expr {int(($target - $latency) / $buffer_delay)}]
            for {set i 0} {$i < $count} {incr i} {
                incr inserted
                set name clock_delay_${port}_${round}_$inserted
                set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell BUFx8_ASAP7_75t_L \
                    -load_pins $pins -buffer_name $name -net_name $name]]
                $buffer setLocation {*}$location
                $buffer setPlacementStatus PLACED
            }
        }
        puts [format "cts: %s round %d, %d clusters from %.1f to %.1f ps at SS, target %.1f ps, %d delay buffers" \
            $port $round [dict size $clusters] [lindex $sorted 0] [lindex $sorted end] $target $inserted]
    }
}
detailed_placement

# SRAM clock pins on the register tree
# Each SRAM takes the net of the ungated tree whose arrival at SS best matches the mean
# register latency, with 0.5 ps charged for every um of new wire, so that it is clocked
# together with the registers that it talks to.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $sdc
set target [mean_clock_arrival clk SS]

proc tree_nets {root} {
    set found {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lappend found $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[regexp {^(BUF|CKINV|INV)} [[[$iterm getInst] getMaster] getName]]} {
                set output [[$iterm getInst] findITerm Y]
                if {[$output getNet] ne "NULL"} { lappend pending [$output getNet] }
            }
        }
    }
    return $found
}

set dbu [$block getDbUnitsPerMicron]
dict for {inst root} $srams {
    set pin_box [[$inst findITerm clk] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best ""
    foreach net [tree_nets [$block findNet $root]] {
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} continue
        set pin [get_pins -quiet "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
        if {$pin eq ""} continue
        set arrival [get_property $pin arrival_max_rise]
        lassign [centre [$driver getInst]] x y
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
        set cost [expr {abs($arrival - $target) + 0.5 * $distance}]
        if {$best eq "" || $cost < $best_cost} {
            set best $net
            set best_cost $cost
            set best_arrival $arrival
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "cts: no net of the $root tree for [$inst getName]" }
    [$inst findITerm clk] connect $best
    puts [format "cts: %s clock on %s, %.1f um away, %.1f ps against a mean of %.1f ps" \
        [$inst getName] [$best getName] $best_distance $best_arrival $target]
}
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
