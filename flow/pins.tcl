source [file dirname [info script]]/common.tcl
open_stage 2_1_floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set pin_length 0.2
set track 0.048

proc bits {name width} {
    set names {}
    for {set i 0} {$i < $width} {incr i} { lappend names "$name\[$i\]" }
    return $names
}

# Pins of one edge are spread evenly over its middle 90%, in the order given, alternating
# between the edge's layers. The pitch is a whole number of M4/M5 tracks.
proc place_edge {edge layers names} {
    global die_width die_height pin_length track
    set length [expr {$edge in {west east} ? $die_height : $die_width}]
    set pitch [expr {floor(0.9 * $length / [llength $names] / $track) * $track}]
    set start [expr {($length - $pitch * ([llength $names] - 1)) / 2}]
    puts [format "pins: %s %d pins at %.3f um on %s" $edge [llength $names] $pitch $layers]
    set i 0
    foreach name $names {
        set layer [lindex $layers [expr {$i % [llength $layers]}]]
        set width [[[ord::get_db_tech] findLayer $layer] getWidth]
        set width [expr {$width / double([[ord::get_db_block] getDbUnitsPerMicron])}]
        set along [expr {$start + $i * $pitch}]
        switch $edge {
            west  { set location [list 0 $along]; set size [list $pin_length $width] }
            east  { set location [list $die_width $along]; set size [list $pin_length $width] }
            north { set location [list $along $die_height]; set size [list $width $pin_length] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
            -force_to_die_boundary -placed_status
        incr i
    }
}

# west: reference below pixels, both from lane 0 upwards
set west [concat ref_valid ref_ready [bits ref_data 128] \
    pix_sol pix_valid pix_ready [bits pix_data 128]]
place_edge west {M4 M6} $west

# east: result lanes 0 to 15 northwards, with the handshake between lanes 7 and 8
set lanes [bits out_data 352]
set east [concat [lrange $lanes 0 175] out_valid out_ready [lrange $lanes 176 end]]
place_edge east {M4 M6} $east

# north: clk at the centre, register port west of it, scan east
set north [concat [bits cfg_rdata 32] cfg_ack cfg_req cfg_write [bits cfg_addr 12] \
    cfg_rst_n cfg_clk clk rst_n scan_en [bits cfg_wdata 32] [bits scan_in 9] [bits scan_out 9]]
place_edge north {M5} $north

write_db $build/2_2_pins.odb
