hold-2: delay cells, a measured margin and a smaller tree above the gates
=========================================================================

Run hold-2 changes hold repair and the tree above the clock gates, on the
causes that run hold-1 found. Each trial ran the tree and global route
stages at 8 threads in a scratch folder from the placed database of the
release 1.0 flow, and was judged on the global route stage: its hold
buffers, its latency histograms, the clock slew on its estimate and the
stalled-power check on placement estimates.

Changes
-------

- Hold repair uses the kit's HB delay cells, which the platform's ban on
  weak xp cells also bars. They are allowed for the hold repair alone, and
  the repair takes the HB4xp67 (34 ps at FF in 0.102 um\ :sup:`2`, against
  13 ps in 0.073 um\ :sup:`2` for a BUFx2).
- The global route stage repairs hold to 10 ps instead of 15 ps, the
  sign-off margin of 5 ps plus the 1% spread of the scan paths between its
  estimate and sign-off's extraction at FF (run hold-1). The ECO stage
  still repairs to 5 ps on the routed parasitics.
- The global route stage stops on any clock net over 85 ps at SS on its
  estimate after the repairs. The tree stage sizes on placement estimates,
  which put a clone's net of 19.5 fF on the global route estimate at about
  7 fF.
- Tried and not kept: wider groups of leaf buffers under each clock gate
  clone, buffers further apart in the upper tree, and clock sizing at
  global route (trials R2 to R6).

Trials
------

Global route stage, ``clk`` latencies before its repair, at SS and FF:

=====  ===========================================  =========  =========  ========  ===========  ===========
Trial  Tree                                         SS skew    FF skew    Hold      Stalled est  Cells
                                                    (ps)       (ps)       buffers   (full, mW)
=====  ===========================================  =========  =========  ========  ===========  ===========
R1     release 1.0 tree, new hold repair            80.8       51.9       675+586   16.3%        44,417
                                                                                    (26.14)
R2     groups of 8 within 40 um, buffers every      86.3       53.8       628+575   12.2%        44,108
       50 um, sizing to 55 ps                                                       (24.85)
R3     R2, root buffer at the port, sizing at       130.0      83.4       stopped   \-           \-
       global route
R4     R3 with buffers every 25 um                  113.8      63.9       stopped   \-           \-
R5     groups of 8 within 30 um, buffers every      93.0       51.7       stopped   \-           \-
       25 um, root buffers at the port after
       the split
R6     R5 with buffers every 50 um                  126.5      85.4       stopped   \-           \-
=====  ===========================================  =========  =========  ========  ===========  ===========

R1 alone took the hold buffers from 1,503 and 3,844 (release 1.0) to 675
and 586, and the cells from 48,472 to 44,417. Its stalled power, with the
release 1.0 tree, stayed at 16.3% on placement estimates.

R2 met the power goals on placement estimates, but its tree had not been
judged on the global route estimate. There, 17 clock nets read over 85 ps
at SS after the stage's repair: clone nets of 4 to 8 leaf buffers over
30 um (157 ps at an ICGx2 whose net read 19.5 fF of wire), and the port
net of ``clk``, which the split step had left driving two root buffers 40
to 80 um away (129 ps). R3 to R6 carry the sizing and the stop at global
route, and each stopped there. Buffers every 50 um left the port and first
split nets at 130 to 156 ps whatever the root placement (R3, R6), and
groups within 40 um left clones at ICGx5 over 85 ps (R4). R5, with groups
within 30 um and buffers every 25 um, stopped on one clone in the neighbour
select at 85.3 ps after three rounds, and at ICGx5 after five. Cloning that
gate once more for half of its leaf buffers brought every clock net under
85 ps (skew 78.0 ps at SS and 45.8 ps at FF on the estimate), but the
repair that followed in the same incremental route stopped::

   global_route: 1 clock gates split for slew
   [ERROR EST-0104] inconsistent parasitics state

and a second incremental route after a new estimate stopped the same way.
Run route-8 had met EST-0104 after sizing on this estimate as well.

The flow keeps the release 1.0 tree with the new hold repair (R1), and the
stop on clock slew at global route. R7 is that flow from the placed
database, through the global route stage.

Open
----

The stalled-power goals (14% and 27.0 mW) are not met by the tree that the
flow keeps: R1 reads 16.3% and 26.14 mW on placement estimates, against
16.3% for release 1.0 on the same estimates. The smaller tree above the
gates needs its clone nets sized or split before the global route stage,
on an estimate that sees their routed wire, or a repair order that
EST-0104 does not stop. No full run of release 1.1 has been made.

The stalled-power goals of the check, 14% and 27.0 mW, were run once on
the release 1.0 layout with sign-off's TT SPEF, and failed as they should::

   stalled_power: PASS ratio 16.5% (at most 18%)
   stalled_power: FAIL ratio goal 16.5% (at most 14%)
   stalled_power: FAIL full-load goal 28.5330 mW (at most 27.0 mW)
