proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# The register that a register alone feeds, directly or through up to two single-load gates
# (a synchronizer stage gated by its reset). Such pairs stay adjacent in a chain, so a
# synchronizer stage never feeds anything but its next stage and no chain ends on one. Scan
# inputs are not counted as loads, so that pairs are found again in a stitched chain.
proc follower {inst} {
    set net [[$inst findITerm QN] getNet]
    for {set depth 0} {$depth < 3} {incr depth} {
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0} { return "" }
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} { lappend loads $iterm }
        }
        if {[llength $loads] != 1} { return "" }
        set load [lindex $loads 0]
        set cell [$load getInst]
        if {[string match SDF* [[$cell getMaster] getName]]} {
            if {[[$load getMTerm] getName] eq "D" && $cell ne $inst} { return $cell }
            return ""
        }
        set outputs {}
        foreach iterm [$cell getITerms] {
            if {[$iterm isOutputSignal]} { lappend outputs $iterm }
        }
        if {[llength $outputs] != 1} { return "" }
        set net [[lindex $outputs 0] getNet]
    }
    return ""
}

# clock cells from the clock port down to a register's or an SRAM's clock pin
proc clock_cells {inst} {
    set pin [expr {[[$inst getMaster] isBlock] ? "clk" : "CLK"}]
    set net [[$inst findITerm $pin] getNet]
    set path {}
    while {[llength [$net getBTerms]] == 0} {
        set driver [driver_of $net]
        if {$driver eq ""} { error "no clock driver above [$inst getName]" }
        set cell [$driver getInst]
        set path [linsert $path 0 [$cell getName]]
        set input [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]
        set net [[$cell findITerm $input] getNet]
    }
    return $path
}
