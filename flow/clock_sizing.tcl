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

# the clock gate whose tree holds a cell, or "" on the ungated tree
proc gate_above {inst} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[string match ICG* [[$inst getMaster] getName]]} { return $inst }
        set net [[$inst findITerm A] getNet]
        if {[llength [$net getBTerms]]} { return "" }
        set driver [driver_of $net]
        if {$driver eq ""} { error "clock: no driver above [$inst getName]" }
        set inst [$driver getInst]
    }
    error "clock: no root above [$inst getName]"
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

# Balance on the routed estimate. In the first rounds each clock gate, and in the later
# ones each leaf driver (a tree buffer or clock gate that drives registers) and each SRAM
# clock buffer, is sized one step towards the mean register latency. An offset is counted
# at SS against the 100 ps skew limit and at FF against the 70 ps limit, and an SRAM's
# against its 30 ps limit. A step moves a tree or a cluster by 2 to 10 ps. A step down is
# taken back when it lifts the slew at the loads over the limit.
proc mean_pair {items} {
    set count [llength $items]
    return [list [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 0}]] / $count}] \
        [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / $count}]]
}

proc balance_clock {block parasitics slew_limit gate_rounds leaf_rounds} {
    for {set round 1} {$round <= $gate_rounds + $leaf_rounds} {incr round} {
        estimate $parasitics
        set leaves [leaf_latencies]
        set all {}
        dict for {driver items} $leaves { lappend all {*}$items }
        lassign [mean_pair $all] ss_mean ff_mean

        set moves {}
        if {$round <= $gate_rounds} {
            set level gate
            set trees {}
            dict for {driver items} $leaves {
                set gate [gate_above [$block findInst $driver]]
                if {$gate ne ""} { dict lappend trees [$gate getName] {*}$items }
            }
            dict for {gate items} $trees {
                lassign [mean_pair $items] ss ff
                lappend moves $gate [expr {(($ss - $ss_mean) / 100.0 + ($ff - $ff_mean) / 70.0) / 2.0}]
            }
        } else {
            set level leaf
            dict for {driver items} $leaves {
                lassign [mean_pair $items] ss ff
                lappend moves $driver [expr {(($ss - $ss_mean) / 100.0 + ($ff - $ff_mean) / 70.0) / 2.0}]
            }
            dict for {driver pair} [sram_latencies $block] {
                lassign $pair ss ff
                lappend moves $driver [expr {(($ss - $ss_mean) + ($ff - $ff_mean)) / 60.0}]
            }
        }

        set faster 0
        set slower 0
        set lowered {}
        foreach {driver late} $moves {
            if {abs($late) < 0.04} continue
            set inst [$block findInst $driver]
            set master [[$inst getMaster] getName]
            set other [clock_resize_step $master [expr {$late > 0 ? 1 : -1}]]
            if {$other eq ""} continue
            replace_cell [get_cells $driver] $other
            if {$late > 0} {
                incr faster
            } else {
                incr slower
                lappend lowered $inst $master
            }
        }
        estimate $parasitics
        set restored 0
        foreach {inst master} $lowered {
            set output [expr {[string match ICG* $master] ? "GCLK" : "Y"}]
            if {[load_slew [[$inst findITerm $output] getNet]] > $slew_limit} {
                replace_cell [get_cells [$inst getName]] $master
                incr restored
            }
        }
        puts [format "clock: %s balance round %d, register mean %.1f ps at SS and %.1f ps at FF, %d faster, %d slower, %d taken back for slew" \
            $level $round $ss_mean $ff_mean $faster $slower $restored]
    }
    estimate $parasitics
}
