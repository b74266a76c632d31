hold-3: the smaller tree above the gates, sized on a global route of its own
===========================================================================

Run hold-2 left the stalled-power goals open: the tree of release 1.0 read
16.3% stalled on placement estimates, and the wider gate groups that cut it
left clone nets over 85 ps at SS on the global route estimate, while sizing
or cloning inside the global route stage stopped its repair with EST-0104.
Run hold-3 moves that sizing into the tree stage, on a global route that
the stage runs itself before any repair. Each trial ran the tree and global
route stages in a scratch folder from the placed database of the flow on
main (the same as trial R7 of run hold-2), and was judged on the global
route stage as in run hold-2.

Changes
-------

- Gate groups of at most 8 leaf buffers within 30 um (width plus height of
  their box), in place of 4 within 25 um. The RTL's 84 gates get 280 clones
  over the same 1,084 leaf buffers (471 gates in release 1.0).
- The root buffers of ``clk`` and ``cfg_clk`` stand at the core edge beside
  their ports, after the split of long tree nets and after each copy below.
- Tree cells sized to 55 ps at SS on placement estimates (45 ps before).
- Then the tree stage routes the block globally, alone, and on that
  estimate sizes each tree cell whose loads read over 70 ps at SS, one step
  in each of up to five rounds; a tree cell that still drives over 80 ps is
  copied, with all its inputs, for the half of its loads across the longer
  side of their box. After a copy the block is legalized and routed again,
  up to four times in all. Timing repair follows on placement estimates as
  before, and the global route stage repairs and keeps its 85 ps stop.

Trials
------

Global route stage, ``clk`` latencies after its repair, at SS and FF:

=====  ================================================  =========  =========  ==========  ============  ========
Trial  Tree stage                                        SS skew    FF skew    Hold        Stalled est   Cells
                                                         (ps)       (ps)       buffers     (full, mW)
=====  ================================================  =========  =========  ==========  ============  ========
R8     groups of 8 within 30 um; global route sizing     76.4       53.8       688+328     \-            \-
       to 70 ps, clock gates alone copied over 80 ps
R9     R8 with buffers copied as well                    84.4       52.6       668+406     12.4%         44,168
                                                                                           (25.01)
R10    R9 sizing to 60 ps and copying over 70 ps,        \-         \-         708+\-      \-            \-
       root buffers put back at their ports
=====  ================================================  =========  =========  ==========  ============  ========

The tree stage's global route passes, worst clock net at SS on each
route before its sizing and copies::

   R8   137.3, 139.9, 92.1 ps; 4, 4 and 1 clock gates copied (three passes)
   R9   137.3, 124.9, 75.8 ps; 8, 5 and 0 cells copied
   R10  137.3, 104.6, 83.4, 94.5 ps; 13, 5, 5 and 4 cells copied

R8 stopped at the global route stage's 85 ps check on two nets: a buffer
net at 97.5 ps (``clock_split_37_net``, which the tree stage had read at
80.8 ps at BUFx16f and could not copy) and a clone net at 89.1 ps. R9,
which copies buffers too, ended its third pass with every clock net at or
under 75.8 ps and passed the stage: setup +76.5 ps, hold -2.1 ps after the
repair to 10 ps (the final legalization and route moved a few paths; the
ECO stage repairs to 5 ps on the routed parasitics), no overflow, and 406
hold buffers at global route against 3,844 in release 1.0. Its stalled-power
check on placement estimates read 12.4% and 25.01 mW full load, where the
same check read 16.3% and 26.14 mW for the release 1.0 tree (trial R1 of run
hold-2). The placed tree database of the same groups without the global
route sizing (trial R5 of run hold-2) read 12.2% and 24.67 mW.

A first run of R10, without the root buffers put back, copied a root
buffer whose two halves then stood at their loads, and left the ``clk``
port net at 129.0 ps on its second pass; no copy was made for that net,
since a port has no cell to copy. It was stopped in its global route stage.
The root buffers now go back beside their ports after every pass. With
that, the tighter targets of R10 did not settle in four passes (94.5 ps on
the last). The flow keeps the targets of R9
(70 and 80 ps) with the root buffers put back at their ports.

A fresh global route of R9's global route database, outside the flow,
read -7.8 ps of hold at FF on one scan shift path in the neighbour select
(launch clock 151.2 ps, capture clock 211.0 ps, against a histogram maximum
of 196.1 ps in the stage's own incremental route), so the estimate moves by
several ps between routes of the same placement.
