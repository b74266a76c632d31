route-3: cluster balance of the clock tree
==========================================

Run route-3 repeated the tree stage of run route-2 on the database of run
place-4 with the cluster balance that ``flow/cts.tcl`` now holds, and is the
figure for the flow as it stands. It was judged at the tree.

Cause
-----

Within one cluster the registers of route-2 arrived within 10 to 30 ps of
each other, but the clusters themselves spread over 82 ps at SS. The tree
builder sets each clock gate's arrival from an estimate of the subtree below
it, and the gate arrivals ranged from 149 ps (``u_match_unit`` pair 4, 204
registers) to 255 ps (``u_boundary_classifier`` pair 5, 52 registers) with
the cluster means from 264 to 346 ps.

Fix
---

After the tree is built, the registers of every tree driver with four or more
of them form a cluster. Each cluster that is early against the 90th
percentile of its own clock gets a chain of BUFx8 cells in front of its
register pins, one stage for every whole 25 ps. A first trial rounded to the
nearest stage with an assumed 15 ps a stage. It overshot, because a BUFx8
stage measured about 26 ps at SS, and its second round chased the raised
percentile. Rounding down with 25 ps converged in two rounds::

   cts: clk round 1, 973 clusters from 264.2 to 345.9 ps at SS, target 321.4 ps, 454 delay buffers
   cts: clk round 2, 973 clusters from 296.5 to 345.9 ps at SS, target 322.9 ps, 26 delay buffers

The SRAMs then took ``clknet_2_1_0_clk_regs``, ``clknet_2_2_0_clk_regs`` and
``clknet_leaf_33_clk_regs``, between 265.3 and 309.6 ps at their drivers
against a mean of 287.5 ps.

=====================================  ===============  ===============
Figure (tree stage)                    route-2          route-3
=====================================  ===============  ===============
Cluster means at SS                    264 to 346 ps    297 to 346 ps
                                                        (90% under 323)
Delay buffers in the tree                               480
Mean register latency clk, SS / FF     277.1 / 165.8    288.0 / 172.1
                                       ps               ps
Setup WNS before / after repair        -14.5 / +4.4 ps  -14.5 / +10.3 ps
Hold WNS before / after repair         -126.5 / +4.3    -90.0 / +2.8 ps
                                       ps
Hold endpoints under 5 ps              4,788            5,099
Hold buffers                           6,554            6,628
Design area with SRAMs                 12,862 um2       12,951 um2
=====================================  ===============  ===============

The balance gains 5.9 ps of setup and narrows the clusters, which the port
budgets count from, but it does not reduce the hold buffers. Those stay on
the scan paths, where neighbours in a chain sit under different leaf buffers
whose arrivals still differ by a few picoseconds.

Not checked
-----------

The global route of this database had no overflow (21.81% of the resources,
423,631 um of wire, 83 s). With global routing parasitics setup read -29.2 ps
(TNS -223.9 ps) and hold -30.1 ps, against -35.7 ps and -23.1 ps in run
route-2. The run was stopped in the incremental repair that follows, so no
timing after repair exists for it.

The figures rest on estimated parasitics and the typical-only SRAM view.
Detailed routing, DRC, extracted timing, the ECO stage and the GDS were not
run on this database.
