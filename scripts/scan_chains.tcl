set platform $::env(FLOW_HOME)/platforms/asap7
set netlist $::env(NETLIST)

# database or netlist
if {[info exists ::env(DATABASE)]} {
    read_db $::env(DATABASE)
    write_verilog $netlist
} else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeram_256x128.lef
    read_verilog $netlist
    link_design boundary_handler
}
set block [ord::get_db_block]

# The scan inputs and outputs that a net reaches through buffers and inverters, each with
# the number of inversions on the way. Other loads of the net are functional.
proc targets {net inverted depth} {
    set found {}
    if {$net eq "NULL" || $depth > 8} { return $found }
    foreach port [$net getBTerms] {
        if {[string match scan_out* [$port getName]]} { lappend found [list port [$port getName] $inverted] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set cell [$iterm getInst]
        set master [[$cell getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDF* $master]} {
            if {$pin eq "SI"} { lappend found [list cell $cell $inverted] }
        } elseif {[regexp {^(BUF|HB)} $master]} {
            lappend found {*}[targets [[$cell findITerm Y] getNet] $inverted [expr {$depth + 1}]]
        } elseif {[regexp {^(INV|CKINV)} $master]} {
            lappend found {*}[targets [[$cell findITerm Y] getNet] [expr {!$inverted}] [expr {$depth + 1}]]
        }
    }
    return $found
}

set scan_cells 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { incr scan_cells }
}

# follow each chain from its scan input
set failed 0
set visited {}
set table {}
for {set chain 0} {$chain < 9} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
        puts "scan_chains: FAIL chain $chain has no scan_in port"
        incr failed
        continue
    }
    set net [$port getNet]
    set length 0
    set polarity 0
    set result ""
    while {$result eq ""} {
        set next [targets $net 0 0]
        if {[llength $next] != 1} {
            set result "breaks after $length registers at net [expr {$net eq "NULL" ? "none" : [$net getName]}] ([llength $next] scan loads)"
            break
        }
        lassign [lindex $next 0] kind object inverted
        set polarity [expr {$polarity ^ $inverted}]
        if {$kind eq "port"} {
            if {$object ne "scan_out\[$chain\]"} { set result "ends at $object" }
            break
        }
        if {[dict exists $visited $object]} {
            set result "reaches [$object getName] a second time"
            break
        }
        dict set visited $object $chain

        # SDFH has only QN, so every stage inverts
        incr length
        set polarity [expr {!$polarity}]
        set net [[$object findITerm QN] getNet]
    }
    if {$result ne ""} {
        puts "scan_chains: FAIL chain $chain $result"
        incr failed
        continue
    }
    puts "scan_chains: chain $chain $length registers, polarity [expr {$polarity ? "inverted" : "true"}]"
    lappend table "$chain $length $polarity"
}

set on_chains [dict size $visited]
puts "scan_chains: $on_chains of $scan_cells scan cells are on chains"
if {$on_chains != $scan_cells || $scan_cells == 0} { incr failed }

set file [open $::env(CHAINS) w]
puts $file [join $table \n]
close $file
if {$failed} {
    puts "scan_chains: FAIL"
    exit 1
}
