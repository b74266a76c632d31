release-1.1: the release run of commit a5e22d5
==============================================

Release 1.1 is commit a5e22d5. Its release run is ``make signoff
SIGNOFF_CORES=12 SIGNOFF_ARGS=--record`` in a clean clone of that commit,
beside the project's folder so that the lock is compared, with the
detailed route at 12 threads and the other stages at 8, run to the end with
no edits. It started at 15:19 and ended at 17:10 (111 minutes). ``signoff
run signoff/boundary_handler.toml --release`` followed on the same build.

Flow
----

The tree stage built the tree of trial R9 of run hold-3 line for line::

   cts: 84 clock gates and 280 clones over 1084 leaf buffers
   cts: 247 free registers of clk under 38 leaf buffers and 20 buffers in place of gates
   cts: 30 tree buffers over 15 um from their loads moved, 59 tree nets over 20 um split
   cts: global route pass 1, worst clock slew 137.3 ps at SS, 8 tree cells copied
   cts: global route pass 2, worst clock slew 124.9 ps at SS, 5 tree cells copied
   cts: global route pass 3, worst clock slew 75.8 ps at SS, 0 tree cells copied

Its repair on placement estimates added 668 HB4xp67 hold cells. The global
route stage read the latencies below before its repair, added 406 hold
cells, ended at +76.5 ps of setup and -2.1 ps of hold, and passed its 85 ps
clock slew stop::

   clock: repaired SS registers 9276, min 233.4, 1% 249.5, 5% 260.3, 50% 278.4, 95% 292.9, 99% 302.4, max 317.8, skew 84.4 ps
   clock: repaired FF registers 9276, min 143.5, 1% 153.3, 5% 159.4, 50% 169.3, 95% 177.8, 99% 185.1, max 196.1, skew 52.6 ps

The detailed route took 20 minutes at 12 threads (19.9 GB peak) and was
clean after five passes (11,270, 1,057, 595, 8 and 0 markers)::

   detail_route: SS setup 73.7 ps, hold 19.8 ps; FF setup 289.7 ps, hold -2.9 ps
   eco: extracted setup 73.7 ps, hold -2.9 ps, 0 slew and 0 capacitance misses

The ECO stage repaired hold to 5 ps on the routed parasitics with 6 hold
cells and 12 nets to route. The router stopped on a pin without access
(DRT-1231, on a scan enable pin of the boundary classifier), and the
stage's retry destroyed that net's wires too and routed again; that route
ran over the whole die and was clean after five passes (11,060, 1,073, 720,
2 and 0 markers). Earlier run records had this retry tested only on a
raised error (run eco-1).

Sign-off
--------

The ``make signoff`` run::

   SIGNOFF PASS boundary_handler: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   7 passed, 0 failed

The seven own checks:

==============  =====================================================================
check           result
==============  =====================================================================
scan-shift      ``scan_shift: PASS in 100 s``, 9 chains of 77 to 1,162 registers
four-state      ``four_state: PASS in 1 s``
stalled-power   ``stalled_power: PASS ratio 13.2% (at most 18%)``, 3.5235 of 26.7258 mW;
                ``PASS ratio goal 13.2% (at most 14%)``;
                ``PASS full-load goal 26.7258 mW (at most 27.0 mW)``
vt-share        ``vt_share: PASS SLVT 8.5% of standard cells, limit 32%``
utilization     ``utilization: PASS 52.6% of the core (placed, limit 60%)``
clock-tree      skew 80.1 ps at SS and 50.6 ps at FF, insertion 293.9 and 182.0 ps,
                SRAM within 20.0 and 13.7 ps of the register mean
==============  =====================================================================

``signoff run signoff/boundary_handler.toml --release`` on the same build,
from 17:11 to 17:26, which also compared the recorded figures::

   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS boundary_handler: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report holds ``"verdict": "PASS"`` and ``"release": true``, with an
empty list of checks not run. The goals check holds ``placed_cells`` at
44,174 against the goal of 45,500.

Items read from the sign-off report:

====================  ==============================================================
item                  figure
====================  ==============================================================
setup/func/SS         0.074873 ns, SRAM read data to a reference select register
hold/func/FF          0.005257 ns, to an SRAM write data pin
hold/func/SS          0.021459 ns, a scan shift path into the map buffer
port_skew/func/SS     0.038198 ns (at most 0.05), 0 of 599 port registers over
slew/func/TT clock    40.847 ps (at most 60), 0 of 9,353 pins over
slew/func/SS data     0.2424 ns (at most 0.25), 0 pins over
drop/VDD, drop/VSS    1.0556% and 1.2401% (at most 3)
power total           61.90 mW, workload at TT; 35.33 mW SRAMs, 13.22 mW sequential,
                      7.50 mW clock network, 5.85 mW combinational
drc                   ran 258 rules on 50 of 247 windows; stock-block rules not judged
====================  ==============================================================

Release 1.1 against release 1.0
-------------------------------

========================================  ====================  ====================  ===============
figure                                    release 1.0           release 1.1           goal
========================================  ====================  ====================  ===============
hold buffers, global route and ECO        3,844 + 0 (BUFx2)     406 + 6 (HB4xp67)     at most 1,000
hold buffers, tree stage                  1,503                 668
standard cells at sign-off                48,472                44,174                at most 45,500
stalled-power ratio                       16.5%                 13.2%                 at most 14%
full-load standard-cell power, TT         28.53 mW              26.73 mW              at most 27.0 mW
setup, SS                                 +127.8 ps             +74.9 ps
hold, FF / SS                             +6.4 / +31.4 ps       +5.3 / +21.5 ps
skew, SS / FF                             68.0 / 43.3 ps        80.1 / 50.6 ps
insertion, SS / FF                        301.6 / 182.1 ps      293.9 / 182.0 ps
SRAM offset, SS / FF                      24.1 / 10.8 ps        20.0 / 13.7 ps
port register skew, SS                    28.0 ps               38.2 ps
clock slew at TT                          31.3 ps               40.8 ps
IR drop, VDD / VSS                        0.82% / 1.26%         1.06% / 1.24%
utilization                               54.0%                 52.6%
total power with SRAMs, TT                63.68 mW              61.90 mW
clock network power (sign-off's group)    8.6 mW                7.50 mW
clock gates (RTL's 84 and clones)         471                   364
========================================  ====================  ====================  ===============

Every goal is met. The tree above the gates is smaller and switches less,
at the cost of skew (12 ps more at SS, 7 ps at FF), port register skew
(10 ps more) and clock slew, each still inside its limit. The setup slack
fell from +127.8 to +74.9 ps; its worst path now starts at an SRAM read.
Hold at FF ends at 5.3 ps, at the flow's 5 ps margin, after the ECO
stage's 6 cells.

The README's figures, the integration notes and runs/signoff.csv come from
this report and the own checks' logs.
