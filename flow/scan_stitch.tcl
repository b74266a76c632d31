source [file dirname [info script]]/common.tcl
open_stage 3_1_place
source [file dirname [info script]]/netlist_walk.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# the clock port behind a register, through clock gates, buffers and inverters
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach port [$net getBTerms] { return [$port getName] }
        set driver [driver_of $net]
        if {$driver eq ""} break
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$cell findITerm A] getNet]
        } else {
            break
        }
    }
    error "scan_stitch: no clock port found behind [$inst getName]"
}

# registers by domain
set registers {}
set domain {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        set port [clock_port $inst]
        dict lappend registers $port $inst
        dict set domain $inst $port
    }
}
foreach port [dict keys $registers] {
    if {$port ni {clk cfg_clk}} { error "scan_stitch: registers clocked from $port" }
}

# segments of registers that must stay adjacent, never across domains
set next {}
set previous {}
dict for {inst port} $domain {
    set after [follower $inst]
    if {$after ne "" && [dict get $domain $after] eq $port && ![dict exists $previous $after]} {
        dict set next $inst $after
        dict set previous $after $inst
    }
}
proc segments {insts} {
    global next previous
    set done {}
    set found {}
    foreach inst $insts {
        if {[dict exists $previous $inst] || [dict exists $done $inst]} continue
        set segment {}
        for {set cell $inst} {$cell ne "" && ![dict exists $done $cell]} {} {
            lappend segment $cell
            dict set done $cell 1
            set cell [expr {[dict exists $next $cell] ? [dict get $next $cell] : ""}]
        }
        lappend found $segment
    }
    foreach inst $insts {
        if {![dict exists $done $inst]} {
            # a loop of followers is cut at an arbitrary member
            set segment {}
            for {set cell $inst} {![dict exists $done $cell]} {set cell [dict get $next $cell]} {
                lappend segment $cell
                dict set done $cell 1
            }
            lappend found $segment
        }
    }
    return $found
}

# Order segments down the west half of a strip and back up the east half, in bins of
# four rows along y, so that both ends of the chain lie at the north edge with the scan pins.
proc snake {segments} {
    set bin [expr {4 * 270}]
    set keyed {}
    foreach segment $segments { lappend keyed [list {*}[centre [lindex $segment 0]] $segment] }
    set keyed [lsort -integer -index 0 $keyed]
    set middle [expr {[llength $keyed] / 2}]
    set ordered {}
    foreach half [list [lrange $keyed 0 [expr {$middle - 1}]] [lrange $keyed $middle end]] \
            direction {south north} {
        set rows {}
        foreach item $half {
            dict lappend rows [expr {[lindex $item 1] / $bin}] $item
        }
        set sequence [lsort -integer [dict keys $rows]]
        if {$direction eq "south"} { set sequence [lreverse $sequence] }
        set flip 0
        foreach row $sequence {
            set items [lsort -integer -index 0 [dict get $rows $row]]
            if {$flip} { set items [lreverse $items] }
            foreach item $items { lappend ordered [lindex $item 2] }
            set flip [expr {!$flip}]
        }
    }
    return $ordered
}

# chains 0 to 7 share clk in strips of equal register count from west to east, chain 8 is cfg_clk
set clk_segments [lsort -command {apply {{a b} {
    expr {[lindex [centre [lindex $a 0]] 0] - [lindex [centre [lindex $b 0]] 0]}
}}} [segments [dict get $registers clk]]]
set total [llength [dict get $registers clk]]
set chains {}
set strip {}
set count 0
foreach segment $clk_segments {
    lappend strip $segment
    incr count [llength $segment]
    if {$count >= ([llength $chains] + 1) * $total / 8.0 && [llength $chains] < 7} {
        lappend chains [snake $strip]
        set strip {}
    }
}
lappend chains [snake $strip]
lappend chains [snake [segments [dict get $registers cfg_clk]]]

# stitch
set buffer [$db findMaster BUFx2_ASAP7_75t_L]
set core [$block getCoreArea]
proc port_buffer {name port} {
    global block buffer core
    set box [[lindex [$port getBPins] 0] getBBox]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 1000)}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 1000)}]
    set inst [odb::dbInst_create $block $buffer $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}
set chain 0
foreach segments $chains {
    set port_in [$block findBTerm "scan_in\[$chain\]"]
    set port_out [$block findBTerm "scan_out\[$chain\]"]
    set input [port_buffer scan_in_buffer_$chain $port_in]
    [$input findITerm A] connect [$port_in getNet]
    set net [odb::dbNet_create $block scan_in_$chain]
    [$input findITerm Y] connect $net
    set length 0
    foreach segment $segments {
        foreach inst $segment {
            [$inst findITerm SI] connect $net
            set net [[$inst findITerm QN] getNet]
            incr length
        }
    }
    set output [port_buffer scan_out_buffer_$chain $port_out]
    [$output findITerm A] connect $net
    [$output findITerm Y] connect [$port_out getNet]
    puts "scan_stitch: chain $chain [expr {$chain < 8 ? "clk" : "cfg_clk"}] $length registers"
    incr chain
}
global_connect

write_db $build/3_2_scan_stitch.odb
