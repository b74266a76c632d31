route-2: clock tree, global route and the first detailed route
===============================================================

Run route-2 took the database of run place-4 through the clock tree, global
route and detailed route in a scratch build directory, with the SRAM clocks
placed by latency and a hold margin of 5 ps at the tree. The global route
stage of this run still repaired hold with a margin of 10 ps, which was
lowered to 5 ps afterwards to match the tree. The tree stage had no cluster
balance yet (run route-3).

Clock tree
----------

The four SRAMs took the nets ``clknet_2_1_0_clk_regs`` and
``clknet_2_2_0_clk_regs``, whose drivers reach 263.8 and 267.3 ps at SS
against a mean register latency of 277.5 ps. Repair then met setup and hold
at SS and FF together::

   [INFO RSZ-0046] Found 4788 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 6554 hold buffers.
   worst slack max 4.41
   worst slack min 4.33

Almost all the hold buffers sit on scan paths from QN to SI, which are timed
because ``scan_en`` is free in these stages. A direct QN to SI connection at
FF is shorter than the SI hold time and 10 ps of uncertainty whenever the
capturing register is clocked a few picoseconds later than the launching
one.

Global route
------------

Global routing had no overflow on any layer and took 39 s::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              322975        123161           38.13%             0 /  0 /  0
   M3              578842        158618           27.40%             0 /  0 /  0
   M6              443130        128799           29.07%             0 /  0 /  0
   M7              356245          3718            1.04%             0 /  0 /  0
   Total          2719684        586658           21.57%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 419162 um

With global routing parasitics setup fell to -35.7 ps (TNS -184.1 ps) and
hold to -23.1 ps. Incremental repair brought both back, with 3,035 more hold
buffers at the 10 ps margin.

Detailed route
--------------

The detailed route started on 6 threads because the tree stage of run
route-3 ran beside it on 2. Pin access and the first pass took 37 minutes
and 17 GB, and left 8,647 violations for the repair passes. The first repair
pass reached 40% in 21 minutes at 19 GB::

   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 40% with 10147 violations.
       elapsed time = 00:20:44, memory = 19023.19 (MB).

The run was stopped there, after 69 minutes, when the time set for this
work ran out. The routed figures, the fill, the ECO stage and the GDS of
this run are therefore open.

======================================  =========  ============  ============
Figure                                  place-4    after tree    after global
                                                                 route
======================================  =========  ============  ============
Setup WNS, SS and FF                    +89.6 ps   +4.4 ps       +8.2 ps
Setup TNS                               0          0             0
Hold WNS, SS and FF                     +7.1 ps    +4.3 ps       +1.6 ps
                                        (SS only)
Hold buffers added                                 6,554         3,035
Global route overflow                   not run                  0
Design area with SRAMs                  11,800     12,862 um2    13,087 um2
                                        um2
Utilization                             51.5%      55%           56%
======================================  =========  ============  ============

Not checked
-----------

Timing before detailed routing rests on estimated parasitics and the
typical-only SRAM view, so every slack is an estimate. Detailed route DRC,
extracted timing, the ECO stage and the GDS of this run were not reached.
