hold-1: where the hold buffers and the stalled power of release 1.0 go
=====================================================================

Run hold-1 reads the release 1.0 layout (commit 9181b61) before any change.
It takes sign-off's final database and its extracted SPEF of each corner,
and a rebuild of the same commit up to the clock tree stage, which gives the
same 1,503 hold buffers of that stage as the release run. The reports come
from ``scripts/hold_paths.tcl`` (endpoints under a hold margin, or the
endpoints that the hold buffers feed, by kind, unit pair and shared clock
path), sign-off's own per-endpoint slacks, and the power of each cell group
on the workload windows of ``make stalled-power`` at TT with sign-off's TT
SPEF. Nothing here changed the flow.

Hold buffers
------------

The release database holds 5,347 hold buffers, every one a BUFx2 in RVT:
1,503 from the clock tree stage (5 ps on placement estimates) and 3,844 from
the global route stage (15 ps on the global route estimate). The ECO stage
added none. Traced through other hold buffers to what they drive:

==============================================  =======
Driven from, to                                 Buffers
==============================================  =======
register to scan inputs (SI) only               2,335
register to scan inputs and logic               564
register to logic                               685
input port to its input buffer and logic        1,366
logic to register data inputs                   313
logic to SRAM inputs                            31
other                                           53
==============================================  =======

Over half of them lengthen scan shift paths, from one register's QN to the
next register's SI, and a quarter the paths from the pixel and reference
inputs. The functional paths between registers take the rest.

On the global route estimate before the repair of that stage, FF binds:
3,908 endpoints read under 15 ps at FF and 198 at SS. At FF:

=====================  ==============  =====================================
Endpoint               Under 15 ps     Slack at the estimate
=====================  ==============  =====================================
SI, same leaf buffer   2,096           every one between 10 and 15 ps
SI, other leaves       659             9 negative, 470 between 10 and 15
D from an input port   287             253 negative (pixel and reference)
D from a register      788             54 negative, 526 between 10 and 15
SRAM inputs            78              none negative, 61 between 10 and 15
=====================  ==============  =====================================

A scan path inside one leaf reads 10 to 15 ps at FF (clock to QN 34.5 ps
against 4.3 ps of library hold and 10 ps of uncertainty), so the 15 ps margin
alone put about 2,100 buffers on paths that met the 5 ps sign-off margin.
The units whose own register paths take most endpoints under 15 ps are the
match unit (910), the reference buffer (506), the pixel window (407), the
neighbour select (288), the boundary classifier (266) and the reference
select (259). Most of these paths are single flip-flop transfers with
little or no logic.

Estimate against extraction
---------------------------

The same comparison on one netlist and placement: a global route of the
release database with ``estimate_parasitics -global_routing``, against
sign-off's slack of the same endpoint and startpoint on its extraction.
Sign-off minus the estimate, in ps, endpoints under 60 ps at sign-off:

======  =====  =====  ======  ======  ======  ======
Corner  Kind   Count  Median  1%      0.1%    Worst
======  =====  =====  ======  ======  ======  ======
FF      SI     9,346  -1.0    -5.2    -9.0    -19.3
FF      D      8,523  -1.6    -8.7    -13.1   -16.9
SS      SI     5,867  -1.9    -8.6    -13.2   -28.4
SS      D      2,630  -3.4    -17.4   -22.2   -25.5
======  =====  =====  ======  ======  ======  ======

The estimate is slightly optimistic. At SS every endpoint keeps more than
30 ps at sign-off, so FF sets the margin: 5 ps for sign-off plus 5 ps covers
99% of the scan paths, and the ECO stage repairs the rest on the routed
parasitics.

Hold at SS in the flow and at sign-off
--------------------------------------

The flow read 19.8 ps of hold at SS where sign-off read 31.4 ps. Read into a
flow session with both corners loaded, sign-off's own SPEF gives 19.8 ps at
SS and 5.9 ps at FF again, and in a session with SS alone 25.0 ps, so the
gap is not extraction. The path is ``scan_in[4]`` to an SI pin, whose input
delay counts from the register that the mean arrival helper picks as its
reference pin. The three sessions pick different registers (240.3 ps and
235.2 ps at SS in the two flow sessions), and sign-off reads that path at
33.9 ps. It only concerns port paths at SS, where more than 19 ps remain.

Power by cell group
-------------------

TT, sign-off's TT SPEF, activity of the full and stalled windows of the
workload (``make stalled-power`` gives 28.53 and 4.72 mW, 16.5%):

======================  =====  =========  ==========
Group                   Cells  Full, mW   Stalled, mW
======================  =====  =========  ==========
tree above the gates    320    3.145      3.145
clock gates and clones  471    0.974      0.183
leaf buffers            1,084  4.297      0.030
free leaves and groups  61     0.255      0.255
gated registers         9,106  12.954     0.221
free registers          247    0.332      0.318
hold buffers            5,347  1.191      0.059
other logic             31,836 5.385      0.506
======================  =====  =========  ==========

Two thirds of the stalled power is the tree above the gates: 238 BUFx16f and
BUFx12f of the H-tree, 47 split buffers and 31 balance loads, 285 large
buffers for 494 sinks (471 gate clones and 23 free group buffers). Buffers
every 25 um and sizing to 45 ps of slew at SS made most of them BUFx16f.

Clock latency
-------------

``clk`` register latencies, midway between early and late, in ps:

===================================  =====  =====  =====  =====  =====
Source                               Min    5%     50%    95%    Max
===================================  =====  =====  =====  =====  =====
SS, placement estimate (tree stage)  246.8  266.5  283.7  299.7  311.4
FF, placement estimate (tree stage)  145.6  158.8  167.3  177.3  184.6
SS, sign-off                         233.6  253.3  268.6  290.8  301.6
FF, sign-off                         138.8  151.0  159.5  173.7  182.1
===================================  =====  =====  =====  =====  =====
