# hold repair with delay cells
# The platform's ban on weak xp cells also bars the kit's HB delay cells. At FF an
# HB4xp67 gives 34 ps for 0.102 um2, a BUFx2 13 ps for 0.073 um2, so the delay cells are
# allowed for hold repair alone and barred again before any other repair sees them.
proc repair_hold {margin args} {
    set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin $margin -verbose {*}$args
    set_dont_use $delay_cells
}
