source [file dirname [info script]]/common.tcl
open_stage 2_3_obstructions

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M7 strap places
# M7 straps stand in the gaps between the reserved bands, VDD in one gap and VSS in the
# next, so the offset and spacing follow from the bands that obstructions.tcl left.
set m7 [[ord::get_db_tech] findLayer M7]
set bands {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7} { lappend bands [list [$box xMin] [$box xMax]] }
}
if {[llength $bands] < 2} { error "pdn: the M7 reservation bands are missing" }
set bands [lsort -integer -index 0 $bands]
lassign [lindex $bands 0] band_left band_right
set period [expr {([lindex $bands 1 0] - $band_left) / double($dbu)}]
set band_width [expr {($band_right - $band_left) / double($dbu)}]
# pdngen drops an M7 strap of 0.544 um beside the reservation bands, though the gap leaves it
# 0.256 um each side, and kept one strap of 0.16 um of each net near the middle of the core.
# All of the core current then passed through that one M7 strap, and the static drop was
# 18.9% on VDD and 27.0% on VSS (run route-5). Straps of 0.288 um, the next width in the
# layer's width table, are kept in every eighth gap.
set m7_width 0.288
set m7_spacing [expr {$period - $m7_width}]
set gap_centre [expr {$band_right / double($dbu) + ($period - $band_width) / 2}]
while {$gap_centre - $m7_width / 2 < $core_x} { set gap_centre [expr {$gap_centre + $period}] }
set m7_offset [expr {$gap_centre - $m7_width / 2 - $core_x}]

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing \
    -pitch [expr {8 * $period}] -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.0 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.0 -pitch 12.288 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# pdngen's default V6 and V8 arrays break the cut spacing rules of the deck
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# sram grid
define_pdn_grid -name sram -macro -cells fakeram_256x128 -voltage_domains CORE \
    -halo {2 2 2 2}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

foreach net {VDD VSS} { check_power_grid -net $net }

write_db $build/2_4_pdn.odb
