source [file dirname [info script]]/common.tcl
read_db $build/3_3_detail_place.odb

# boxes for the placed picture, in database units
set block [ord::get_db_block]
set channel [open $build/3_3_detail_place.boxes w]
set die [$block getDieArea]
puts $channel "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        set kind sram
    } elseif {[regexp {^(SDF|ICG|DFF)} $master]} {
        set kind register
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        set kind buffer
    } elseif {[regexp {^(TAP|FILL|DECAP)} $master]} {
        continue
    } else {
        set kind gate
    }
    set box [$inst getBBox]
    puts $channel "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    puts $channel "m7_reserved [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    foreach pin [$port getBPins] {
        set box [$pin getBBox]
        puts $channel "pin [expr {[$box xMin] - 400}] [expr {[$box yMin] - 400}] [expr {[$box xMax] + 400}] [expr {[$box yMax] + 400}]"
    }
}
close $channel
