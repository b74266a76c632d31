route-5: the frozen RTL to detailed route
=========================================

Run route-5 is the flow's own build of the frozen RTL (commit 34d3b98) with
the flow of commit 67e7923, at 8 threads and 12 for the detailed route. It is
the run that the final database, the views and the sign-off run come from.

Tree and global route
---------------------

The chains were ordered by clock leaf as in run route-4::

   cts: chain 0, 1160 registers under 159 clock leaves
   [INFO RSZ-0046] Found 1213 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2398 hold buffers.
   worst slack max 64.09
   worst slack min 5.01

Global routing had no overflow (423,093 um), and incremental repair left
+11.8 ps of setup and +4.3 ps of hold with global routing parasitics.
Rebuilt from the same files at the same thread count, the tree database came
out byte for byte the same.

Detailed route
--------------

The first detailed route converged in four passes and 70 minutes, at a peak
of 21 GB::

   [INFO DRT-0199]   Number of violations = 12355.
   [INFO DRT-0199]   Number of violations = 1177.
   [INFO DRT-0199]   Number of violations = 686.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.

Fill then stopped the stage before the database was written::

   [ERROR DPL-0050] No fillers found for RVTN.

Only the LVT fillers had been given, and a gap between RVT cells needs an RVT
filler. The stage now gives the fillers of all three flavours and writes the
routed database before fill, and the detailed route was run again from the
same global route.

Clock tree
----------

The clock tree check fails on this tree::

   clock_tree: FAIL clk skew 134.3 ps over all registers at SS, limit 100 ps
   clock_tree: FAIL clk insertion delay 410.3 ps at SS, limit 400 ps
   clock_tree: FAIL clk skew 100.3 ps over all registers at FF, limit 70 ps
   clock_tree: FAIL clk SRAM clock within 31.2 ps of the register mean at FF, limit 30 ps
   clock_tree: FAIL clk insertion delay 273.4 ps at FF, limit 260 ps

Both map SRAMs took ``clknet_2_2_0_clk_regs``, a net two levels above the
leaves, 32.3 and 52.4 um away. The new wire slowed the net, and its leaf
buffers reached 437 ps at SS against a mean of 323 ps::

   clkbuf_leaf_37_clk_regs   BUFx8_ASAP7_75t_L    437.0
   clkbuf_2_2_0_clk_regs     BUFx12f_ASAP7_75t_L  294.8

A trial that let the SRAMs take leaf nets only, at 1 ps for every um of new
wire, brought the skew to 112.1 ps at SS and 98.6 ps at FF. The SRAM clock at
SS then lay 32.4 ps from the register mean, and global routing read -91.4 ps
of setup and -207.9 ps of hold before repair, so the trial was not taken
further. The tree of this run stands, with the misses listed as open.
