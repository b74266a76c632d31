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

# leaf repeaters
# The tree builder leaves the leaf buffers of the gated trees at the branch points of an
# H-tree, up to 40 um from the registers that they drive, and a BUFx16f driving such a star
# of long wires gave 61 to 87 ps of clock slew at TT (run route-5). Moving those leaves to
# their registers lengthened the wires of their parents instead, and global routing then
# read the leaves of one gate up to 120 ps apart (trials of this stage). So a leaf whose
# registers have their centre more than 20 um away keeps its place and gets a BUFx12f at
# that centre, which takes over its register pins; the parent nets stay as the tree
# builder made them, and the balance below counts the added stage.
set repeated 0
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set loads [register_loads [$output getNet]]
    if {[llength $loads] < 2} continue
    lassign [centre_of $loads] x y
    lassign [centre $inst] from_x from_y
    if {(abs($x - $from_x) + abs($y - $from_y)) / double($dbu) <= 20.0} continue
    set pins [lmap load $loads {get_pins "[$load getName]/CLK"}]
    set name clock_repeater_[incr repeated]
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L \
        -load_pins $pins -buffer_name $name -net_name $name]]
    set master [$buffer getMaster]
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
}
puts "cts: $repeated leaf repeaters at their registers"
detailed_placement

# late gated trees
# A gate with many registers spread wide can get a slower tree below it than its neighbours
# do, and its latest leaf then comes after the median register by more than the balance
# below can pad, since the balance only delays (up to 47 ps at SS in run route-6). The
# clock input of every gate whose latest leaf is more than 30 ps after the median is moved
# to the net of the tree above it that is early by that much less 15 ps: the net whose load
# nearest the gate arrives closest to that time, with 0.3 ps charged for every um from that
# load to the gate. Two rounds are run, and the balance then pads the gate's early leaves.
proc latest_leaf {gate} {
    set latest ""
    foreach net [tree_nets [[$gate findITerm GCLK] getNet]] {
        set registers [register_loads $net]
        if {[llength $registers] == 0} continue
        set sum 0.0
        foreach inst $registers {
            set sum [expr {$sum + [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]}]
        }
        set arrival [expr {$sum / [llength $registers]}]
        if {$latest eq "" || $arrival > $latest} { set latest $arrival }
    }
    return $latest
}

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

set_propagated_clock [all_clocks]
set upper_nets [tree_nets [[$block findBTerm clk] getNet]]
for {set round 1} {$round <= 2} {incr round} {
    estimate_parasitics -placement
    set arrivals {}
    foreach inst [$block getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]]} {
            lappend arrivals [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
        }
    }
    set arrivals [lsort -real $arrivals]
    set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
    set moves {}
    foreach gate [$block getInsts] {
        if {![string match ICG* [[$gate getMaster] getName]]} continue
        set latest [latest_leaf $gate]
        if {$latest eq "" || $latest - $median <= 30.0} continue
        set clock_pin [$gate findITerm CLK]
        set now [get_property [get_pins "[$gate getName]/CLK"] arrival_max_rise]
        set wanted [expr {$now - ($latest - $median - 15.0)}]
        lassign [centre $gate] x y
        set best ""
        foreach net $upper_nets {
            if {$net eq [$clock_pin getNet]} continue
            set load [nearest_load $net $x $y]
            if {$load eq ""} continue
            lassign $load distance load_x load_y iterm
            set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            set cost [expr {abs([get_property $pin arrival_max_rise] - $wanted) + 0.3 * $distance / double($dbu)}]
            if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $net] }
        }
        if {$best ne ""} { lappend moves $gate [lindex $best 1] [expr {$latest - $median}] }
    }
    foreach {gate net late} $moves {
        set clock_pin [$gate findITerm CLK]
        $clock_pin disconnect
        $clock_pin connect $net
        puts [format "cts: gate %s, latest leaf %.1f ps after the median, clock moved to %s" \
            [$gate getName] $late [$net getName]]
    }
    puts [format "cts: late gates round %d, median register at %.1f ps at SS, %d gates moved" \
        $round $median [expr {[llength $moves] / 3}]]
    if {[llength $moves] == 0} break
}

# cluster balance
# The tree builder sets the clock gates' arrivals from estimates of their subtrees, and the
# gated clusters came out spread over about 75 ps at SS. The registers of every tree driver
# are delayed towards the late clusters of their own clock by a chain of BUFx8 cells behind
# the driver. Each of two rounds adds whole stages of about 25 ps without passing the
# target, which is the 90th percentile so that a few late leaves do not raise the whole
# tree. A chain takes only the register pins, so no other cluster moves with it, and small
# clusters are padded too, since two registers hung on upper nets were the earliest. Its
# buffers stand at the centre of those registers: placed at the driver, a last BUFx8 drove
# wires of up to 40 um at 80 to 90 ps of clock slew at TT (run route-5).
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
        set pins {}
        set sum 0.0
        foreach inst $registers {
            set pin [get_pins "[$inst getName]/CLK"]
            lappend pins $pin
            set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        }
        set port [clock_port [[[lindex $registers 0] findITerm CLK] getNet]]
        dict set latencies $port $driver [list [expr {$sum / [llength $pins]}] $pins \
            [centre_of $registers]]
    }
    dict for {port clusters} $latencies {
        set sorted [lsort -real [lmap item [dict values $clusters] {lindex $item 0}]]
        set target [lindex $sorted [expr {int(0.9 * [llength $sorted])}]]
        set inserted 0
        dict for {driver item} $clusters {
            lassign $item latency pins location
            set count [expr {int(($target - $latency) / $buffer_delay)}]
            for {set i 0} {$i < $count} {incr i} {
                incr inserted
                set name clock_delay_${port}_${round}_$inserted
                set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell BUFx8_ASAP7_75t_L \
                    -load_pins $pins -buffer_name $name -net_name $name]]
                set master [$buffer getMaster]
                $buffer setLocation [expr {[lindex $location 0] - [$master getWidth] / 2}] \
                    [expr {[lindex $location 1] - [$master getHeight] / 2}]
                $buffer setPlacementStatus PLACED
            }
        }
        puts [format "cts: %s round %d, %d clusters from %.1f to %.1f ps at SS, target %.1f ps, %d delay buffers" \
            $port $round [dict size $clusters] [lindex $sorted 0] [lindex $sorted end] $target $inserted]
    }
}
detailed_placement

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
set ::clock_tree_built 1
read_sdc $sdc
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
    set net [odb::dbNet_create $block $name]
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
        set arrival [get_property $clock_pin arrival_max_rise]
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

# clock slew
# The specification holds every clock pin to sharp edges. Each tree buffer whose loads see
# more than 45 ps of slew at SS, with placement estimates, is sized up one step, in up to
# three rounds, since routed wires come out longer than the estimates.
set sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_roots {}
foreach port {clk cfg_clk} { lappend clock_roots [[$block findBTerm $port] getNet] }
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { lappend clock_roots [[$inst findITerm GCLK] getNet] }
}
set clock_nets {}
foreach root $clock_roots { lappend clock_nets {*}[tree_nets $root] }
for {set round 1} {$round <= 3} {incr round} {
    estimate_parasitics -placement
    set resized 0
    set stuck {}
    foreach net $clock_nets {
        set driver [driver_of $net]
        if {$driver eq ""} continue
        set cell [$driver getInst]
        set size [lsearch $sizes [[$cell getMaster] getName]]
        if {$size < 0} continue
        set slew 0.0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            if {$pin eq ""} continue
            set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
        }
        if {$slew <= 45.0} continue
        if {$size == [llength $sizes] - 1} {
            lappend stuck [format "%s %.1f ps" [$cell getName] $slew]
            continue
        }
        replace_cell [get_cells [$cell getName]] [lindex $sizes [expr {$size + 1}]]
        incr resized
    }
    puts "cts: clock slew round $round, $resized tree buffers sized up"
    if {$resized == 0} break
}
foreach item $stuck { puts "cts: clock slew over 45 ps at SS on the largest buffer, $item" }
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
