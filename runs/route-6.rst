route-6: power grid straps, clock tree edits, global route
==========================================================

Run route-6 takes the frozen RTL through a new power grid, placement and
clock tree trials to global route, at 8 threads. Each tree trial ran the
clock tree stage of its day in a scratch folder on the same placed database;
the figures marked "check" are the project's clock tree script at SS and FF
with placement estimates and the platform's clock wire estimate.

Power grid
----------

The sign-off run signoff-1 read a static drop of 18.9% on VDD and 27.0% on
VSS, lowest near x = 90 um and rising to both edges. The currents of its
solver showed every V6 and V7 step on one x position::

   ('M6', 'M7') x: [94.7]
   ('M7', 'M8') x: [94.6, 94.7]

The grid database held one M7 shape of each net, 0.16 um wide, where
``pdn.tcl`` asked for 16 straps of 0.544 um in the gaps between the M7
reservation bands. With the bands removed, the grid generator kept all 16;
with the bands and 0.288 um straps, it kept all 16 too (176 V7 and 368 V6
arrays on VDD, against 11 and 23). The straps are now 0.288 um. On the
placed database of route-5 with the grid built again that way, OpenROAD's
solver gave::

   Net VDD  Total power 9.66e-02 W  Worstcase IR drop 1.65e-02 V  Percentage drop 2.36 %
   Net VSS  Total power 9.66e-02 W  Worstcase IR drop 1.82e-02 V  Percentage drop 2.60 %

with 6 mW for each SRAM and a default switching activity of 0.2, which is
more power than the 70.1 mW of the workload. Placement was then run again on
the new grid: +148.5 ps of setup and +7.7 ps of hold with ideal clocks.

Clock tree trials
-----------------

Route-5 missed the clock checks: the two map SRAMs (25 fF clock pins) hung
on ``clknet_2_2_0_clk_regs`` with 85 um of new wire and 96 ps of clock slew
at TT; BUFx16f leaves of the gated H-trees drove registers up to 40 um away
(61 to 87 ps at TT); and cluster delay buffers stood at the driver, up to
42 um from their registers (80 to 90 ps).

=====  ================================================  ===============  ==============  ===========  ==========================
Trial  Change                                            Check skew       Check SRAM      Hold buffers  Global route before repair
                                                         SS / FF (ps)     SS / FF (ps)    at the tree   setup / hold (ps)
=====  ================================================  ===============  ==============  ===========  ==========================
A      leaves moved to their registers (101), delay      95.5 / 96.6      42.4 / 39.5     2,532        not run
       buffers at their registers, an SRAM buffer
       beside the best ungated leaf, slew sizing
B      A, gates lifted by their mean lateness (21), all  84.9 / 91.8      45.1 / 31.4     1,848        -61.0 / -68.6
       clusters padded, SRAM tap chosen by trial
C      B, gates by their latest leaf, dummy loads        82.5 / 91.1      44.1 / 30.8     1,914        -41.9 / -97.3
       passed over (257 leaves moved)
D      C, post-tree edits on the platform's clock wire   58.4 / 57.2      34.7 / 23.1     3,020        -256.9 / -95.8
       estimate (12 gates moved)
E      leaves kept, a repeater at the registers of 82    86.2 / 93.0      37.5 / 27.4     2,120        -79.8 / -46.1
       leaves more than 20 um away, M5 estimate
=====  ================================================  ===============  ==============  ===========  ==========================

Trial B's global route was repaired to +4.3 ps of setup and -12.9 ps of hold
with 599 hold buffers. Trial C's repair stuck at -68.6 ps of setup on
``u_match_unit.gen_lane[5].care_1``, and trial D's hold repair found 4,696
endpoints and stood at -69.3 ps after 3,540 buffers; both were stopped.

Trial D looked best at the tree and was the worst once routed. Its register
arrivals under global routing against the platform estimate of the same
database::

   gr - platform mean -50.6 sd 23.3 min -90.8 max 29.4
   -89.2 clknet_4_11__leaf_u_neighbor_select.pair_clk\[2\] 15
   29.3 clknet_leaf_22_u_match_unit.pair_clk\[2\] 9

Moving a leaf to its registers hangs a long wire on its parent, and the two
estimates disagree most on such stars: the leaves of one gate came out up to
120 ps apart. On route-5, where no leaf had moved, the extracted arrivals lay
0.6 ps from the M5 estimate on the mean (11.8 ps standard deviation) and
22.7 ps from the platform estimate (9.8 ps). Trial E therefore keeps the
leaves where the tree builder put them, gives a far leaf a repeater at its
registers instead, and keeps the M5 estimate. The stage of commit
3e83c05 is trial E.

Global route of trial E
-----------------------

Global routing had no overflow (29.6% of the derated resource, M7 at 7.1%).
Before repair it read -79.8 ps of setup and -46.1 ps of hold. Repair, with
15 ps of hold margin and 10% of slew and capacitance margin, sized 90 slew
misses and added 3,403 hold buffers for 3,963 endpoints::

   setup_wns_ps 1.3
   setup_tns_ps 0.0
   hold_wns_ps 12.6

The design area is 13,043 um2 (56%). The detailed route, the views and the
sign-off run of this database have not been run yet; the figures of the
README still come from route-5 and signoff-1.
