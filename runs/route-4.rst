route-4: scan chains in clock tree order
========================================

Run route-4 took a new placement of commit 11749a0 (the netlist of commit
e45ee61, 41,388 cells at synthesis) through the clock tree and global route
in the flow's own build directory, and then through a trial detailed route
in a scratch directory. It was judged at the tree and at global route.

Cause
-----

Run route-3 added 6,628 hold buffers at the tree, and 2,628 of them still
ended on a scan input in the first trial of this run. A typical path, at FF
before repair::

   u_match_unit.gen_lane[0].carry_3[11]$_DFF_P_/CLK  181.75 (clkbuf_leaf_26 of pair_clk[0])
   .../QN                                            211.33
   u_boundary_classifier.gen_lane[0].carry[11]$_DFF_P_/SI  211.44 data arrival
   capture clock (clock_delay_clk_1_14642)           217.60
   clock uncertainty 10.00, reconvergence pessimism -6.78, library hold time 6.89
   slack -16.26 (VIOLATED)

The two registers sit under differently gated leaves, so only the clock
port is common to both clock paths. The 5% early and late derates on about
200 ps of unshared clock path cost about 20 ps, and with 10 ps of uncertainty
and 7 ps of hold time that is more than the clock-to-QN delay of 28 to 40 ps.
Any shift path between two leaves fails at FF, whatever the mean arrivals.

Attempts
--------

Three orders of the chains were tried at the tree stage, each on the same
placement.

=========================================  ==============  ============
Chain order after the tree                 hold endpoints  hold buffers
                                           before repair
=========================================  ==============  ============
by location (run route-3)                  4,788           6,628
by arrival, in bins of 10 ps at FF, with   4,423           5,632
every single-load register pair kept
by arrival, only synchronizer pairs kept   3,871           5,152
by clock leaf, leaves in depth-first       1,225           2,410
order of the tree
=========================================  ==============  ============

Ordering by arrival left 2,889 failing scan inputs, most of them with the
launch and capture arrivals within 10 ps of each other, which showed that
the derates on the unshared path, not the skew, decide. Ordering by leaf
gives most shift paths a common clock path down to the leaf, so that the
reconvergence pessimism removes the derates.

Global route
------------

The global route held back 0.60 of M2, 0.50 of M3 and 0.35 of M4 to M6, in
place of 0.45, 0.30 and 0.20, because run route-2 left most detailed-route
markers on M2 and M3 while M5 was 9% full::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              219571         97952           44.61%             0 /  0 /  0
   M3              416077        165970           39.89%             0 /  0 /  0
   M4              384788        133007           34.57%             0 /  0 /  0
   M5              413843         88165           21.30%             0 /  0 /  0
   M6              320406         99763           31.14%             0 /  0 /  0
   M7              356234         21174            5.94%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 434157 um

=====================================  ===============  ===============
Figure                                 route-3          route-4
=====================================  ===============  ===============
Hold buffers at the tree               6,628            2,410
Utilization after the tree             56%              54%
Setup / hold at the tree (SS and FF)   +10.3 / +2.8 ps  +73.1 / +5.0 ps
clk skew over registers, SS / FF       not measured     78.3 / 49.2 ps
Global route overflow                  0                0
M2 / M5 demand at global route         123,161 / 49,308 97,952 / 88,165
Setup / hold after global route        not finished     +41.4 / +1.3 ps
repair
=====================================  ===============  ===============

The setup gain at the tree comes mostly from the new synthesis of commit
e45ee61 (placed setup +143.1 ps against +89.6 ps in run place-4), not from
the chain order.
