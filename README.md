# Tavuak-EBH boundary handler

The boundary handler is the array-edge stage of a wafer-inspection image
processor. It takes one 4,096-pixel segment of a TDI sensor line, 16 pixels a
cycle at 1.0 GHz, tracks the cell-to-cell periodicity along the line, and
gives every pixel a two-sided, one-sided or die-to-die reference for the
defect detector. It is one flat ASAP7 macro, `boundary_handler`, with about
41,500 cells at synthesis and four 256 x 128 SRAMs (two boundary maps and two
reference buffers).

![placed layout: the four SRAMs on the south edge, cell density and the M7 bands reserved for the top, run route-8](runs/layout.png)

The picture is of the placed database of run route-8 (flow/layout_image.py,
`make layout-image`). The documents in doc/ are the *Boundary handler
specification* with its floorplan and clocking, the *Boundary handler
interface* with the ports and registers, the *Boundary handler integration
notes* for the top level, and the *Design review* table with the tests
that cover each finding. The run records are in runs/.

**Status: not signed off.** The last whole sign-off run is signoff-3, on
the routed database of run route-7 (flow of commit 95d3d3f, RTL freeze at
34d3b98): `SIGNOFF OPEN boundary_handler (not signed off): 26 passed; open:
clocks`. The figures below are from that run and signoff-2. The flow has
since changed its clock tree: the gated trees are padded to a common
latency, the SDCs carry design transition limits, and the route report
reads the SPEF for each corner. That flow (run route-8, commit e671de8 and
later) routed clean but with hold at -277.7 ps and 829 slew misses, from a
few upper tree nets at up to 460 ps of clock slew, and no views or sign-off
run were made on it. So `make signoff` at this commit builds a database
that is worse than route-7's and that fails slack and electrical as well
as clocks; each is in `signoff/pending` with its figure. route-7's routed
database is the best so far; it is not on this machine and is rebuilt only
from commit 0c0d319.

**RTL freeze** is declared at commit 34d3b98. Later RTL changes need a reason
from a report, a review finding or a failing test.

## Targets and results

Figures come from run route-7 and its sign-off run signoff-2 (flow of
commit 95d3d3f, the frozen RTL of commit 34d3b98). Timing is sign-off's, at
SS (0.63 V, 100 C) and FF with extracted parasitics, 5% OCV and 30 ps setup
and 10 ps hold uncertainty. It rests on the typical-only SRAM Liberty view
with a 10% derate, so every slack involving an SRAM is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1.0 GHz at SS and FF | setup WNS +34.1 ps at SS, TNS 0 | signoff-2 |
| hold | SS and FF | +1.9 ps at FF, +16.4 ps at SS | signoff-2 |
| slew, capacitance | Liberty and SDC limits | 0 pins over; worst 316.7 ps against 320 ps | signoff-2 |
| clock tree, sign-off | port register skew 50 ps, clock slew 60 ps | port skew 41.7 ps; clock slew at TT 78.3 ps on 6 of 9,353 pins (open) | signoff-2 |
| clock tree, specification | skew 100 / 70 ps, insertion 400 / 260 ps, SRAM within 30 ps, at SS / FF | skew 108.2 / 93.8 ps (open), insertion 373.9 / 249.7 ps, SRAM 33.0 ps at SS (open) and 20.9 ps at FF (`make clock-tree`) | signoff-2 |
| throughput | 256 cycles a line | 256 | signoff-2 bench |
| stall response | at most 3 groups | 3 | signoff-2 bench |
| cells | about 48,000 (an estimate; the locked limit is a ceiling of twice it) | 41,473 synthesized at LANES = 16, the most lanes that the SRAM word allows, so about 41,500 is the design's own size; 38,611 at sign-off without buffers and ties, 50,692 standard cells in all | signoff-2 |
| outline | 3:2, 48% start; die at most 24,000 um2 | 187.38 x 124.20 um core, die 23,950.3 um2, 55.5% final | signoff-2 |
| layers | M1 to M7 signal, M8 and M9 power | routing check passes, 0 router markers | signoff-2 |
| SLVT share | at most 32% | 7.8% (`make vt-share`) | signoff-2 |
| static IR drop | 3% per rail | 1.18% VDD, 2.29% VSS | signoff-2 |
| stalled power | at most 18% of full load | 7.1% (2.60 of 36.56 mW at TT, `make stalled-power`) | signoff-2 |
| power, full load | | 71.9 mW with SRAMs at TT | signoff-2 |
| DRC, LVS | no class beyond a stock block's | drc and lvs pass (drc on 50 of 247 windows) | signoff-2 |
| testbench | passes on RTL and netlists | bench and gatesim pass, mutants 28 of 30 and 16 of 20, coverage 99.2% of lines and 98.6% of branches | signoff-2; bench, mutants and coverage again with 11 runs at commit 5fc0a52 (same figures) |
| equivalence | final netlist equal to synthesis and RTL | equiv and rtl pass | signoff-2 |
| scan chains | full scan, 9 chains | 9 chains flushed (`make scan-shift`) | signoff-2 |
| control outputs after reset | never unknown | none unknown in 500 cycles (`make four-state`) | signoff-2 |

runs/signoff.csv holds the figures that `signoff run --record` wrote in
run signoff-3; they equal those of signoff-2.

`LANES` is 16, the most that the SRAM word allows. Synthesis at 16 lanes
gives 41,473 cells, below the requirements' estimate of 48,000; the design
is neither padded nor cut to meet the estimate.

## What is closed and open

Closed: the specification and interface description, the reference model,
the full-size RTL (frozen), the self-checking testbench with mutants and
coverage, the bench at LANES = 12, constraints for both modes, and the flow
from synthesis through scan, floorplan, grid, placement, clock tree, global
and detailed route, ECO stage and GDS, with the hand-off views and the own
checks. IR drop, hold and slew closed at sign-off on route-7.

Changed since route-7 (commits 6bbc650 to e671de8 and the records after):

- The SDCs hold data nets to 250 ps and clock nets to 85 ps at every corner
  (specification, Timing budgets), and the specification gives the hold
  margin of 5 ps at sign-off and the margins that the flow repairs to.
- The clock tree stage pads each gated tree to a common latency at its
  clock gate, names every net apart from its instance, and picks the SRAM
  taps on the register latency midway between early and late.
- The detailed route stage reads its SPEF back for each corner. Its report
  now agrees with the ECO stage's on the same parasitics (run route-8),
  where the two-corner extraction of route-7 had read hold 42 ps off.
- The bench resets each port alone from a random start and sweeps a reset
  over every cycle of a register transfer (design review, Reset test
  cases). The abstract LEF has an own check, and the integration notes and
  the layout picture are new.

Open, and listed in `signoff/pending` with their figures:

- clock slew at TT (route-7: 78.3 ps against 60 ps on 6 pins; route-8: 14
  clock nets over 85 ps at SS, up to 460.5 ps).
- the specification's clock tree limits (route-7: skew 108.2 ps at SS and
  93.8 ps at FF, SRAM 33.0 ps at SS). The padded tree of route-8 reads 66.2
  ps and 39.8 ps on placement estimates, but routed badly. Attempts so far:
  the tree of route-5, the edits of route-6 and route-7, and the padded tree
  of route-8. Next: judge the tree on the global route estimate and split
  any tree net that the largest buffer cannot drive, before padding. A
  trial with buffers every 25 um along the tree (trial W in the route-8
  record) cut the worst latency on that estimate from 690 to 430 ps at SS.
- slack and electrical on the route-8 database (hold -277.7 ps, 829 slew
  misses), from the same tree nets.
- the ECO stage's resize and reroute path, which has still not run on the
  router, and its threshold voltage swaps, which take about 8 s for each
  driver on the whole block (run route-8).
- the Liberty table of the integration notes, whose figures wait for views
  of a routed database.

Weaknesses found on the way and not yet mended:

- The global route stage no longer trims the tree; a trim by sizing on its
  estimate spread the registers and a repair after it stopped with
  EST-0104 (run route-8).
- The tree stage still passes `-balance_levels`, which this OpenROAD
  reports as obsolete and ignores (CTS-0132), and flow/clock_sizing.tcl
  keeps the unused trim procedure; both go with the next tree change.
- The views of route-7 were not compared against the specification's port
  budgets, since the integration notes' table reader came later.

Six mutants survive the bench, although the bars are met. No legal stimulus
at the ports shows five of them, and the sixth needs a run far longer than
the bench allows:

- The control copy of `enable_q` without its reset term follows `ready_q`
  during reset and in the first cycle after it. Every clock gate is open in
  reset, and every register that reads the copy outside a gate has reset
  priority or a term that is 0 in reset. In the first cycle after reset the
  extra edge moves only the data of empty stages, which are loaded again
  before a valid group reaches them.
- Bit 25 of the lock back-fill compare stuck at 1 sets lock bit 25 of the
  line being written when a lock rises below group 25. Group 25 writes the
  bit again with its own lock later in the same line, and a line's map is
  read only by the next line. Only a line cut short before group 25 by a
  reset or an abort keeps the wrong bit, and the maps are undefined after
  both.
- The reference buffer's `taken` flag reset to 1 pushes one stray group into
  the FIFO after a reset or abort, while `ref_ready` stays low. The next run
  set clears the FIFO, the loader and the full flags, and line 0 rewrites the
  buffer from group 0 before the reader may enter it.
- The inverted load condition of a register read's hold returns the register
  one core cycle after the access. That cycle is still inside the
  synchronized request and before the acknowledge, which the interface
  allows.
- Bit 15 of the line counter stuck at 0 shows only at line 32,768, after 8.4
  million groups. At about 100,000 cycles a second the RTL bench would need
  85 s for it alone, against 40 s for all runs together.
- The register port's request guard reset to 1 matters only if the
  synchronized request is still high when the core half leaves reset. A
  port reset of the minimum length (four `cfg_clk` edges) has cleared the
  request through the synchronizer before that, and a new request can rise
  only later.

## Hand-off views

`make views` writes the hand-off views to build/boundary_handler/views/ with
flow/views.tcl, from the final database:

- an abstract LEF with the signal pins on their edges and layers, the supply
  pins on M9, and obstructions on M1 to M7 that leave the reserved M7 bands
  free. scripts/abstract_check.py, which `make views` runs, holds it to the
  floorplan: the bands free and the gaps between them blocked, M1 to M6 and
  M8 blocked, every port of the netlist on its edge, layers and order, and
  the supply pins on M9.
- SS and FF Liberty models, each an extracted timing model written in a
  session with that corner alone, from the func constraints without a
  driving cell.
- the netlist without physical-only cells, one SPEF of the platform's
  single-corner extraction rules, and the SDC of both modes.

The models rest on the typical-only SRAM Liberty view and hold no OCV or
SRAM derate, so every figure taken from them is an estimate. The *Boundary
handler integration notes* give the top level the outline, pins, M7 bands,
power hookup, clocks, resets, scan, the stall contract and the port timing
of the models. The GDS is build/boundary_handler/final.gds.

Each view is rebuilt with make:

    make gds               # build/boundary_handler/final.gds
    make views             # LEF, SS and FF Liberty, netlist, SPEF, both SDCs
    make layout-image      # runs/layout.png from the final database

## Tools

The project needs the installed `signoff` command (its sign-off), Yosys,
OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`) with the ASAP7 platform,
Verilator, Icarus Verilog and KLayout. Only `SIGNOFF PASS` from `signoff` is
a sign-off.

## Use

    make place             # synthesis to detailed placement, databases in build/boundary_handler
    make route gds         # clock tree, global and detailed route, ECO, GDS (about two hours)
    make views             # the hand-off views
    make signoff           # all of the above, the whole sign-off run and the own checks
    make check-floorplan   # the floorplan and scan check on the placed database
    make function          # signoff: lock, design, bench, mutants and coverage
    make early             # signoff --early on the placed database
    make lanes12           # the testbench on the design built at LANES = 12

The own checks of `make signoff` are `scan-shift`, `four-state`,
`stalled-power`, `vt-share`, `utilization` and `clock-tree`, each a make
target of its own. The run record *Own checks seen failing* shows each of
them failing on a bad input.

The test command, which CI runs through `.ci/run`, is

    make ci

A trial of `.ci/run` from a clean clone of commit d6e6642 with an empty
HOME passed all 8 steps in 14 minutes on 3 cores.

Stages are redone when the content of their inputs changes. `NUM_CORES`
(default 8) pins the thread count of the flow and `ROUTE_CORES` (default 12)
that of the detailed route. In a clone in another folder the databases
differ in their bytes, but every stage log up to the detailed route agreed
with the working build's line for line, times and paths aside (run route-7).
