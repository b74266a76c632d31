source [file dirname [info script]]/common.tcl
open_stage 2_2_pins

set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]
set die [$block getDieArea]

# M7 reservation
# The top routes the neighbouring channels' result buses over this block on M7. Bands of 8
# tracks in every 24 are blocked over the full height, which reserves one third of the tracks
# and leaves 16-track gaps for this block's own M7 and the grid's M7 straps.
set grid [$block findTrackGrid $m7]
set origin [lindex [$grid getGridPatternX 0] 0]
set pitch [lindex [$grid getGridPatternX 0] 2]
set half_width [expr {[$m7 getWidth] / 2}]
set period [expr {24 * $pitch}]
set bands 0
for {set x $origin} {$x + 7 * $pitch + $half_width <= [$die xMax]} {incr x $period} {
    odb::dbObstruction_create $block $m7 [expr {$x - $half_width}] [$die yMin] \
        [expr {$x + 7 * $pitch + $half_width}] [$die yMax]
    incr bands
}
puts "obstructions: $bands M7 bands of 8 tracks every 24"

write_db $build/2_3_obstructions.odb
