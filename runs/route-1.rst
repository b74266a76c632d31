route-1: first clock tree
=========================

Run route-1 built the clock trees on the database of run place-4 with
``flow/cts.tcl`` as first written: clock wire estimated on M5, a BUFx4, BUFx8
and BUFx12f tree under a BUFx16f root, the 84 clock gates moved to the
centres of their registers, and each SRAM clock pin hung on the leaf net
nearest to it. Hold was repaired with a margin of 15 ps at SS and FF
together. The stage stopped in hold repair::

   [INFO RSZ-0046] Found 8639 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 9520 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

Cause
-----

The tree builder puts the clock gates on a tree of their own and the 246
ungated registers on a second one, which it delays by seven BUFx16f cells to
match the first. The ungated registers came out about 34 ps later than the
gated ones on average, and the nearest leaf of an SRAM was always one of
theirs. Three of the four SRAMs were therefore clocked 66 to 75 ps after the
mean register latency at SS (292 ps), and the worst hold path ran into an
SRAM data input::

   Startpoint: u_boundary_classifier.gen_lane[8].right_match$_DFF_P_
   Endpoint: u_map1.u_ram (rising edge-triggered flip-flop clocked by clk)
   Corner: FF
   ...
   -75.52   slack (VIOLATED)

With ``scan_en`` free, every scan path from QN to SI is timed as well. Most
of the 8,639 endpoints were such paths between neighbours of a chain that
lie in different clusters, short of the 15 ps margin by a few picoseconds.

Two settings of the tree builder were tried on the same database and
rejected. ``-balance_levels`` gave the same tree. ``-no_insertion_delay``
dropped the delay chain, so the ungated registers came 108 ps before the
gated ones at SS and the worst hold path reached -144.7 ps.

Fix
---

Each SRAM now takes the net of the ungated tree whose arrival at SS is
closest to the mean register latency, with a charge of 0.5 ps per um of new
wire, and the hold margin is 5 ps. That is run route-2.

=====================================  ================  ================
Figure (CTS stage, before repair)      route-1           route-2
=====================================  ================  ================
SRAM clock arrival at SS               292.7 to 366.6    263.8 to 267.3
                                       ps (leaf)         ps (driver)
Mean register latency clk, SS / FF     276.8 / 165.6 ps  277.1 / 165.8 ps
Mean register latency cfg_clk, SS/FF   66.4 / 41.5 ps    66.4 / 41.5 ps
Setup WNS                              +6.7 ps           -14.5 ps
Hold WNS                               -75.5 ps          -126.5 ps
Hold endpoints under the margin        8,639 (15 ps)     4,788 (5 ps)
Hold buffers                           9,520, stopped    6,554
=====================================  ================  ================

The worst hold path of route-2 before repair is a scan path into
``u_reference_buffer.pipe_read``, an ungated register, from a gated one.
Its setup misses were the enable paths of the moved clock gates, and repair
resized two cells to clear them.

Not checked
-----------

Timing here uses placement parasitics and the typical-only SRAM view.
Latencies are the means of early and late arrival at each register, as the
SDC's port budgets count them.
