source [file dirname [info script]]/common.tcl
open_stage 1_synth

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# synthesized area
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set sram_area [expr {$sram_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# outline
# The die is held at 3:2 and the core is the die less a margin of four rows, so the core
# height is solved from (W - 2m)(H - 2m) = area with W = 1.5 H.
set utilization 0.48
set margin 1.08
set row_height 0.27
set site_width 0.054
set core_target [expr {($cell_area + $sram_area) / $utilization}]
set die_height [expr {(5 * $margin + sqrt($margin * $margin + 6 * $core_target)) / 3}]
set core_height [expr {round(($die_height - 2 * $margin) / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $margin}]
set core_width [expr {round((1.5 * $die_height - 2 * $margin) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin}]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

puts [format "floorplan: cells %.1f um2, sram %.1f um2, core %.2f x %.2f um, utilization %.1f%%" \
    $cell_area $sram_area $core_width $core_height \
    [expr {100 * ($cell_area + $sram_area) / ($core_width * $core_height)}]]

proc sram {prefix} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $prefix.* [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "floorplan: [llength $found] SRAMs under $prefix" }
    return [lindex $found 0]
}

# sram pairs
# Each pair faces its pins into a 20 um channel: the west SRAM is mirrored (MY) so that its
# west-edge pins turn east. Pairs stand flush with the south core edge, reference pair west
# of centre and map pair east of it, with a 20 um gap between them.
set channel 20.0
set centre [expr {$margin + $core_width / 2}]
foreach {pair side} {ref -1 map 1} {
    set west [sram u_${pair}0]
    set east [sram u_${pair}1]
    set width [expr {[[$west getMaster] getWidth] / double($dbu)}]
    set pair_width [expr {2 * $width + $channel}]
    set pair_west [expr {$centre + ($side < 0 ? -$channel / 2 - $pair_width : $channel / 2)}]
    place_macro -macro_name [$west getName] -orientation MY \
        -location [list $pair_west $margin]
    place_macro -macro_name [$east getName] -orientation R0 \
        -location [list [expr {$pair_west + $width + $channel}] $margin]
}
foreach prefix {u_ref0 u_ref1 u_map0 u_map1} {
    set inst [sram $prefix]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "sram %s %s at %.3f %.3f" [$inst getName] [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# taps and row halos
# Rows are cut 2 um clear of every SRAM to leave room for pin access on M4.
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 2 -halo_width_y 2

write_db $build/2_1_floorplan.odb
