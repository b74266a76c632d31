place-1: first placement of the full design
===========================================

Run place-1 took the first complete RTL through synthesis, floorplan, global
placement, scan stitching and detailed placement with ``make check-floorplan``.
It decided that the floorplan stands as planned, with no placement blockage
in the SRAM channels. Run place-2 repeated the flow from a clean build
directory on the later RTL and gave the figures that the specification
quotes. Run place-3, on a later RTL again, ended with a setup WNS of
+101.5 ps on a path from the request synchronizer to the register port's
read hold register, with the floorplan check passed.

Placement
---------

The global placer reported little congestion::

   [INFO GPL-0041] Total routing overflow: 1.8393
   [INFO GPL-0042] Number of overflowed tiles: 80 (0.11%)
   [INFO GPL-1004] Minimum Feasible Density        0.4100 (cell_area / free_area)

The picture ``runs/placed.png`` is written from run place-2 by ``make image``
(``flow/image.tcl`` and ``flow/image.py``). Judged by the registers of each
unit, the pixel window and the reference buffer input stand in the west
strip, the neighbour select spreads over the reference pair, the match unit
over the gap between the pairs and the map pair, the region table and the
register port along the north edge, the classifier in the north-east and the
reference select and output stage in the east strip. Both SRAM channels and
the gap between the pairs are filled with registers and logic. Logic in SRAM channels can overflow global routing at the channel
mouths, so the placed database was routed globally in a scratch session with
the platform layer adjustment of 0.25. Routing had no overflow on any layer and used 18.5% of
the resources, so the channels keep no blockage::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M6              389842        100201           25.70%             0 /  0 /  0
   M7              288687          1363            0.47%             0 /  0 /  0
   Total          2767568        511949           18.50%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 368975 um

Timing
------

At SS with ideal clocks the worst ``clk`` path ran from ``u_map0.u_ram``
(clock to output 239.8 ps after the 10% derate) through the reference select
to a ``u_reference_select`` result register, with 120.0 ps of slack. No path
of the RTL was found too long for the 1.0 GHz target.

The placer pulled ``u_stall_control.ready_q`` about 62 um west of the
``out_ready`` pin, towards the ``enable_q`` copies that it drives, where the
plan has it beside the pin. The path from ``out_ready`` still has 303 ps of
slack in run place-2, so no placement constraint was added.

Results
-------

====================================  ==========  ==========
Figure                                place-1     place-2
====================================  ==========  ==========
Cells at the floorplan                41,747      41,569
Cell area at the floorplan            5,532 um2   5,525 um2
Core                                  187.38 x    187.00 x
                                      124.20 um   123.93 um
Utilization at the floorplan          47.9%       48.1%
Cells after detailed placement        41,153      40,819
Cell area after detailed placement    6,190 um2   6,167 um2
Utilization after detailed placement  50.7%       50.9%
SLVT share of cells, placed           7.0%        9.3%
Setup WNS, func                       +120.0 ps   +172.8 ps
Setup WNS, shift                      +745.7 ps   +684.5 ps
Hold WNS, func                        +8.9 ps     +7.6 ps
Setup WNS after global route          +96.1 ps    +136.8 ps
Global route overflow                 0           0
====================================  ==========  ==========

In run place-2 the path to the end of global placement took 6.7 minutes on
8 threads (synthesis 102 s, floorplan to scan swap 114 s, global placement
and repair 167 s), and ``make check-floorplan`` from an empty build
directory 8.4 minutes. The floorplan check passed all 51 items and the early
sign-off run ended SIGNOFF PARTIAL with lock, placement, sdc, constrained and
exceptions passed.

Not checked
-----------

Timing uses ideal clocks and placement parasitics, and the SRAM timing rests
on a typical-only Liberty view, so every slack here is an estimate. Hold at
the fast corner, static IR drop, detailed routing and DRC were not run. The
global route was a scratch session outside the flow.
