route-8: a tree balanced by pads at its clock gates, routed from a clean clone
==============================================================================

Run route-8 is ``make signoff SIGNOFF_CORES=12 SIGNOFF_ARGS=--record`` in a
fresh clone, on a machine that had none of the earlier build folders, with
the detailed route at 12 threads and every other stage at 8. The clone was
of commit 6bbc650. Its tree and global route stages failed or were stopped
three times, and after each fix (commits 5fc0a52, 2a1d2f6, 455b851 and
e671de8) the clone was pulled and ``make signoff`` run again in it, which
redid only the stages whose inputs had changed. Synthesis, floorplan and
placement ran once. The trials below ran at 4 threads in scratch folders
from the placed database of the same flow.

Placement with the design transition limits (250 ps for data, 85 ps for
clocks, in both SDCs) read +164.1 ps of setup and +6.5 ps of hold at SS, as
against +172.8 and +7.6 without them (run place-2).

Tree trials
-----------

Each trial ran the tree and global route stages at 4 threads from the
placed database of this commit's flow, in a scratch folder. The register
latencies of ``clk`` (midway between early and late, as the port budgets
take them) are in ps.

Trials A to C kept the edits of run route-7 without its balance chains and
gate moves, and sized the leaves on the global route estimate alone. On
that estimate the trees spread far wider than route-7's routed tree:

=====  ==================  ============  =====================  =====================
trial  clusters            repeaters     SS 1% / 99% (skew)     FF 1% / 99% (skew)
=====  ==================  ============  =====================  =====================
A      16, 30 um           yes           275.0 / 398.9 (147.5)  166.4 / 265.3 (117.2)
B      12, 20 um           no            266.8 / 367.1 (127.0)  160.2 / 238.8 (98.6)
C      20, 40 um           no            274.1 / 423.3 (189.2)  166.4 / 284.3 (152.4)
=====  ==================  ============  =====================  =====================

Sizing the leaves one step at a time did not mend them: after six rounds
trial A read 162.3 ps of skew at SS and trial B 181.5 ps, and the repair
that followed in a second incremental route stopped with::

   [ERROR EST-0104] inconsistent parasitics state

A probe of trial B's tree by gated tree showed the cause. The registers of
one gated tree lie within about 20 ps, but the tree builder reaches the 84
clock gates between 164 and 275 ps at SS and makes up only part of that
below them, so the trees' means spread from 248 to 328 ps. The leaves can
not close that; the gates' own arrivals must be padded.

Trials D to F and H padded every gated tree that came early against a
target by one BUFx4 in front of its gate in each round. With a target at
the 85th percentile taken afresh each round, the padded trees raised the
target with every round, and after ten rounds the median stood at 393.5 ps
at SS. With the target fixed at the 90th percentile before padding, three
rounds sufficed (placement estimates):

=====  ==================  ====================  ====================
trial  clusters            SS 1% / 99% (skew)    FF 1% / 99% (skew)
=====  ==================  ====================  ====================
D      12, 20 um           298.7 / 333.4 (76.4)  178.5 / 200.9 (51.0)
F      16, 30 um           302.4 / 334.3 (60.0)  179.1 / 201.4 (40.9)
H      8, 15 um            285.6 / 317.6 (67.7)  169.2 / 194.2 (50.6)
=====  ==================  ====================  ====================

Trial E, as D without ``-balance_levels``, gave the same figures as D to
the last digit. The tree builder says why::

   [WARNING CTS-0132] -balance_levels is obsolete.

The option is still passed by the tree stage and does nothing. F has the smallest skew at
both corners and was taken for the run. The SRAM step of these trials
stopped with ``key "clk" not known in dictionary``, because the SRAM's
clock arrival was read before the timer had updated; the step now updates
it first.

Trim on the global route estimate
---------------------------------

The plan trimmed the padded tree on the global route estimate, in a stage
of its own, before the global route stage's repair. Two runs of it were
made in the clone, with the tree as padded:

==============================  =====================  =====================
tree                            SS 1% / 99% (max)      FF 1% / 99% (max)
==============================  =====================  =====================
padded, placement estimate      302.4 / 339.6 (353.8)  179.1 / 202.9 (217.0)
same, global route estimate     313.9 / 458.3 (476.1)  186.6 / 300.2 (316.3)
after the trim                  321.8 / 436.9 (455.0)  188.5 / 298.0 (317.0)
with leaf repeaters, placement  298.4 / 341.8 (347.0)  176.8 / 203.5 (207.4)
same, global route estimate     312.5 / 502.1 (690.0)  184.2 / 337.0 (500.4)
==============================  =====================  =====================

On the global route estimate, leaf buffers that drive clusters of 12 to 16
registers within 40 um read 150 to 555 ps of slew at SS, and a leaf net of
a 40 by 17 um cluster carried 145 um of global route wire with 22 fF. The
trim, which can move a tree or a cluster by only a few steps of size, spread
the registers further. The repair after it, in the same session, stopped
with EST-0104 whether it ran inside the trim's incremental route or in a
second one.

The leaf nets of those clusters started at leaf buffers that the tree
builder had left at its H-tree branch points, 28 to 40 um from their
registers, so leaf repeaters at the registers' centre came back (113 of
them, for leaves more than 15 um away). On the global route estimate that
tree read worse still, and its timing read -110.6 ps of setup and -330.6 ps
of hold before any repair.

The routed tree of run route-7 lay close to its placement estimate, not to
such a global route estimate. The trim was therefore dropped, and the
global route stage no longer repairs: it gates the detailed route on the
placement estimate as repaired at the tree (+107.9 ps setup, +4.2 ps hold),
and the ECO stage repairs on the routed parasitics. The clock figures of
this run come from the routed extraction. Why the global route estimate
reads the clock nets so far off was not found; that stays open.

Tree stage
----------

The tree stage of the clone (commit 2a1d2f6) put 113 leaf repeaters at
their registers, padded 61, 26 and 2 gated trees in three rounds against a
target of 312.6 ps at SS and 187.2 ps at FF, and repaired hold with 2,636
buffers on placement estimates. Register latencies on placement estimates::

   clock: padded, placement estimate SS registers 9276, min 280.8, 1% 298.4, 5% 302.5, 50% 318.7, 95% 331.7, 99% 341.8, max 347.0, skew 66.2 ps
   clock: padded, placement estimate FF registers 9276, min 167.6, 1% 176.8, 5% 179.3, 50% 189.3, 95% 197.8, 99% 203.5, max 207.4, skew 39.8 ps

Detailed route
--------------

The global route stage of commit e671de8 gated the detailed route on the
placement estimate (+107.9 ps setup, +4.2 ps hold). The detailed route was
clean after 5 passes in about 40 minutes at 12 threads, with a peak of
21.4 GB::

   [INFO DRT-0199]   Number of violations = 12812.
   [INFO DRT-0199]   Number of violations = 1212.
   [INFO DRT-0199]   Number of violations = 601.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 0.
   Design area 12581 um^2 54% utilization.

Its report, with the SPEF read back for each corner, read::

   detail_route: SS setup -40.5 ps, hold -277.7 ps; FF setup 312.3 ps, hold -250.3 ps

and the ECO stage, on the same SPEF, ``eco: extracted setup -40.5 ps, hold
-277.7 ps, 829 slew and 3 capacitance misses``. The two reports now agree
on the same parasitics. Extracted at SS, 14 of 1,442 clock nets are over
the SDC's 85 ps; the worst are upper nets of gated trees and of the top of
the tree:

==================================================  ========  ======  ========
net driver                                          cell      loads   slew SS
==================================================  ========  ======  ========
clkbuf_1_1__f_u_neighbor_select.pair_clk[0]         BUFx16f   11      460.5 ps
clkbuf_1_0_0_clk                                    BUFx12f   4       173.2 ps
clkbuf_4_6__f_u_match_unit.pair_clk[3]              BUFx16f   12      148.6 ps
clkbuf_leaf_1_clk                                   BUFx8     3       127.0 ps
delaybuf_28_clk                                     BUFx16f   4       112.8 ps
==================================================  ========  ======  ========

The first of them drives 11 leaf buffers spread over 37 by 50 um, and its
routed wire is 342 um long (231.6 um on M5, 56.8 on M4, 26.8 on M6, 25.6 on
M7) with 106 vias; the top net ``clknet_1_0_0_clk`` carries 259 um for 4
loads. At 12 to 20 ohm/um such wires are more than a BUFx16f can drive. On
placement estimates it read under 45 ps, and on the global route estimate
555 ps: the global route estimate was right, and the earlier reading of it
as far off, on which the global route stage had been made to skip its
repair, was wrong. The global route stage repairs on its estimate again.
Taking the tree builder's non-default rules off its 182 clock nets did not
mend the tree on the global route estimate (median 374.6 ps at SS, maximum
554.4 ps, against 348.8 and 690.0 with them).

The ECO stage's threshold voltage swaps, which run two full slew reports
for each driver, had handled 105 of the drivers of the 829 slew misses
after 13 minutes. The run was stopped there: the tree had to be rebuilt in
any case, and no time was left in the session for the views and sign-off.
The ECO's resize and reroute path therefore has still not run.

Trial W, after the run
----------------------

The same tree stage with ``-distance_between_buffers 25`` in place of
``-balance_levels`` (trial W, from the same placed database) gave on the
global route estimate, before any repair:

=======================  =====================  =====================
tree                     SS 1% / 95% / max      FF 1% / 95% / max
=======================  =====================  =====================
route-8                  312.5 / 464.0 / 690.0  184.2 / 306.0 / 500.4
trial W                  301.7 / 393.8 / 429.7  178.9 / 248.9 / 282.1
=======================  =====================  =====================

with setup at -49.8 ps and hold at -97.9 ps (route-8: -110.6 and -330.6).
Shorter buffer spacing cuts the worst nets, but the late 5% still lie 66 ps
above the median at SS. The trial was stopped in its repair, and it is not
in the committed flow.

Outcome
-------

==========================  ==================  ==================
figure                      route-7             route-8
==========================  ==================  ==================
detailed route passes       6 (75 min)          5 (40 min)
setup WNS at SS, routed     +34.1 ps            -40.5 ps
hold WNS, routed            +1.9 ps (FF)        -277.7 ps (SS)
slew misses, routed         1                   829
clock skew SS / FF          108.2 / 93.8 ps     not measured
==========================  ==================  ==================

The padded tree balances well on placement estimates but routes with a few
upper nets that no buffer size drives. Next: judge the tree on the global
route estimate only, split any tree net whose slew the largest buffer can
not bring under the limit (a second driver for half its loads, or a level
more), and only then pad the gated trees. The best routed database is still
that of run route-7.
