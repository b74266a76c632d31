# sizes of the tree's cells, smallest first
set ::clock_families {
    {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
    {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
}

# the master one step up (1) or down (-1) in its family, or "" at either end
proc clock_resize_step {master step} {
    foreach family $::clock_families {
        set index [lsearch $family $master]
        if {$index < 0} continue
        set index [expr {$index + $step}]
        if {$index < 0 || $index >= [llength $family]} { return "" }
        return [lindex $family $index]
    }
    return ""
}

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

proc clock_net_list {block} {
    set roots {}
    foreach port {clk cfg_clk} { lappend roots [[$block findBTerm $port] getNet] }
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} { lappend roots [[$inst findITerm GCLK] getNet] }
    }
    set nets {}
    foreach root $roots { lappend nets {*}[tree_nets $root] }
    return $nets
}

# worst slew over the loads of a net, over the loaded corners
proc load_slew {net} {
    set slew 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq ""} continue
        set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
    }
    return $slew
}

# Inside an incremental global route the resizer keeps the parasitics itself, and a new
# estimate there left them inconsistent (EST-0104 in the repair that followed).
proc estimate {parasitics} {
    if {$parasitics ne "none"} { estimate_parasitics -$parasitics }
}

proc size_for_slew {block parasitics limit rounds} {
    set nets [clock_net_list $block]
    for {set round 1} {$round <= $rounds} {incr round} {
        estimate $parasitics
        set resized 0
        set stuck {}
        foreach net $nets {
            set driver [driver_of $net]
            if {$driver eq ""} continue
            set cell [$driver getInst]
            set slew [load_slew $net]
            if {$slew <= $limit} continue
            set larger [clock_resize_step [[$cell getMaster] getName] 1]
            if {$larger eq ""} {
                lappend stuck [format "%s %.1f ps" [$cell getName] $slew]
                continue
            }
            replace_cell [get_cells [$cell getName]] $larger
            incr resized
        }
        puts "clock: slew round $round, $resized tree cells sized up"
        if {$resized == 0} break
    }
    foreach item $stuck { puts "clock: slew over $limit ps at SS on the largest cell, $item" }
}

# clk register latencies by leaf driver, midway between early and late: {driver {{ss ff} ...}}
proc leaf_latencies {} {
    set all [::clock_arrival::latencies [::clock_arrival::macros]]
    set leaves {}
    dict for {pin corners} [dict get $all clk] {
        set driver [driver_of [[sta::sta_to_db_pin $pin] getNet]]
        if {$driver eq ""} { error "clock: no driver for [get_full_name $pin]" }
        dict lappend leaves [[$driver getInst] getName] \
            [list [sta::time_sta_ui [dict get $corners SS]] [sta::time_sta_ui [dict get $corners FF]]]
    }
    return $leaves
}

proc sram_latencies {block} {
    sta::worst_slack_cmd max
    set found {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || [[$inst findITerm clk] getNet] eq "NULL"} continue
        set pin [get_pins "[$inst getName]/clk"]
        set corners [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk]
        set driver [driver_of [[$inst findITerm clk] getNet]]
        dict set found [[$driver getInst] getName] \
            [list [sta::time_sta_ui [dict get $corners SS]] [sta::time_sta_ui [dict get $corners FF]]]
    }
    return $found
}

proc percentile {values fraction} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {min([llength $sorted] - 1, int($fraction * [llength $sorted]))}]]
}

proc latency_histogram {label} {
    set ss {}
    set ff {}
    dict for {driver items} [leaf_latencies] {
        foreach item $items {
            lappend ss [lindex $item 0]
            lappend ff [lindex $item 1]
        }
    }
    foreach corner {SS FF} values [list $ss $ff] {
        puts [format "clock: %s %s registers %d, min %.1f, 1%% %.1f, 5%% %.1f, 50%% %.1f, 95%% %.1f, 99%% %.1f, max %.1f, skew %.1f ps" \
            $label $corner [llength $values] [percentile $values 0] [percentile $values 0.01] \
            [percentile $values 0.05] [percentile $values 0.5] [percentile $values 0.95] \
            [percentile $values 0.99] [percentile $values 1] \
            [expr {[percentile $values 1] - [percentile $values 0]}]]
    }
}

# the sides of the box of items {object x y}
proc box_sides {items} {
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
        [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# width plus height of the items' box
proc box_size {items} { return [tcl::mathop::+ {*}[box_sides $items]] }

# items in order across the longer side of their box
proc sorted_across {items} {
    lassign [box_sides $items] width height
    return [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
}

# items in clusters of at most size items within a box of width plus height at most span
proc clusters_of {items size span} {
    if {[llength $items] <= $size && [box_size $items] <= $span} { return [list $items] }
    set sorted [sorted_across $items]
    set half [expr {[llength $items] / 2}]
    return [concat [clusters_of [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
        [clusters_of [lrange $sorted $half end] $size $span]]
}

proc load_items {net} {
    set items {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lappend items [list $iterm {*}[centre [$iterm getInst]]]
    }
    return $items
}

proc place_at_centre {inst items} {
    set count [llength $items]
    set x [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / $count}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 2}]] / $count}]
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# A copy of a tree cell, a clock gate or a buffer, with all its inputs, takes over the loads
# of items from its own net and stands at their centre.
proc clone_driver {block inst name items} {
    set clone [odb::dbInst_create $block [$inst getMaster] $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            [$clone findITerm [[$iterm getMTerm] getName]] connect $output
        } elseif {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
    }
    foreach item $items {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $output
    }
    place_at_centre $clone $items
    return $clone
}

# The driver of a net is copied for the half of its loads across the longer side of their
# box, and each of the two stands at the centre of its half.
proc split_net {block net name} {
    set inst [[driver_of $net] getInst]
    set sorted [sorted_across [load_items $net]]
    set half [expr {[llength $sorted] / 2}]
    if {$half == 0} { return "" }
    set clone [clone_driver $block $inst $name [lrange $sorted $half end]]
    place_at_centre $inst [lrange $sorted 0 [expr {$half - 1}]]
    return $clone
}
