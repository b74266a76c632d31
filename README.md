# Tavuak-EBH boundary handler

The boundary handler is the array-edge stage of a wafer-inspection image
processor. It takes one 4,096-pixel segment of a TDI sensor line, 16 pixels a
cycle at 1.0 GHz, tracks the cell-to-cell periodicity along the line, and
gives every pixel a two-sided, one-sided or die-to-die reference for the
defect detector. It is one flat ASAP7 macro, `boundary_handler`, with about
41,500 cells at synthesis and four 256 x 128 SRAMs (two boundary maps and two
reference buffers).

![routed layout: the four SRAMs on the south edge, cell density and the M7 bands reserved for the top, release run](runs/layout.png)

The picture is of the final database of the release run (flow/layout_image.py,
`make layout-image`). The documents in doc/ are the *Boundary handler
specification* with its floorplan and clocking, the *Boundary handler
interface* with the ports and registers, the *Boundary handler integration
notes* for the top level, and the *Design review* table with the tests
that cover each finding. The run records are in runs/.

**Status: signed off.** Release 1.0 is commit 9181b61. `make signoff` from a
clean checkout of it ended `SIGNOFF PASS boundary_handler: 28 passed; not
applicable: frozen, antenna, rebuilt, levels, faults, record`, with all seven
own checks passing, and `signoff run --release` on the same build ended
`SIGNOFF PASS` with the release bars (runs/release-1.0.rst).

Release 1.1, which recovers the power and area of the clock tree and of
hold repair, is in progress and has no full run yet; its goals and state are
in the Release 1.1 section below. The flow on main differs from release 1.0
in hold repair and in the clock slew stop at global route, so its results
are not yet signed off.

**RTL freeze** is declared at commit 34d3b98. Later RTL changes need a reason
from a report, a review finding or a failing test.

## Targets and results

Figures come from the release run (commit 9181b61, the frozen RTL of commit
34d3b98): `make signoff SIGNOFF_CORES=12 SIGNOFF_ARGS=--record` and its
sign-off run. Timing is sign-off's, at SS (0.63 V, 100 C), TT and FF with
extracted parasitics, 5% OCV and 30 ps setup and 10 ps hold uncertainty. It
rests on the typical-only SRAM Liberty view with a 10% derate, so every slack
involving an SRAM is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1.0 GHz at SS and FF | setup WNS +127.8 ps at SS, TNS 0 | release 1.0 |
| hold | SS and FF, 5 ps margin in the flow | +6.4 ps at FF, +31.4 ps at SS | release 1.0 |
| slew, capacitance | 250 ps data and 85 ps clock (SDC), Liberty limits | 0 pins over; worst 243.8 ps at SS | release 1.0 |
| clock tree, sign-off | port register skew 50 ps, clock slew 60 ps at TT | port skew 28.0 ps at SS; clock slew 31.3 ps at TT, none of 9,353 pins over | release 1.0 |
| clock tree, specification | skew 100 / 70 ps, insertion 400 / 260 ps, SRAM within 30 ps, at SS / FF | skew 68.0 / 43.3 ps, insertion 301.6 / 182.1 ps, SRAM 24.1 / 10.8 ps (`make clock-tree`) | release 1.0 |
| throughput | 256 cycles a line | 256 | release 1.0 bench |
| stall response | at most 3 groups | 3 | release 1.0 bench |
| cells | about 48,000 (an estimate; the locked limit is a ceiling of twice it) | 41,473 synthesized at LANES = 16, the most lanes that the SRAM word allows, so about 41,500 is the design's own size; 38,611 at sign-off without buffers and ties, 48,472 standard cells in all | release 1.0 |
| outline | 3:2, 48% start; die at most 24,000 um2 | 187.38 x 124.20 um core, die 23,950 um2, 54.0% final | release 1.0 |
| layers | M1 to M7 signal, M8 and M9 power | routing check passes, 0 router markers | release 1.0 |
| SLVT share | at most 32% | 7.7% (`make vt-share`) | release 1.0 |
| static IR drop | 3% per rail | 0.82% VDD, 1.26% VSS | release 1.0 |
| stalled power | at most 18% of full load | 16.5% (4.72 of 28.53 mW at TT, `make stalled-power`) | release 1.0 |
| power, full load | | 63.7 mW with SRAMs at TT | release 1.0 |
| DRC, LVS | no class beyond a stock block's | drc and lvs pass (drc on 50 of 247 windows) | release 1.0 |
| testbench | passes on RTL and netlists | bench and gatesim pass, mutants 28 of 30 and 16 of 20, coverage 99.2% of lines and 98.6% of branches | release 1.0 |
| equivalence | final netlist equal to synthesis and RTL | equiv and rtl pass | release 1.0 |
| scan chains | full scan, 9 chains | 9 chains flushed (`make scan-shift`) | release 1.0 |
| control outputs after reset | never unknown | none unknown in 500 cycles (`make four-state`) | release 1.0 |

runs/signoff.csv holds the figures that `signoff run --record` wrote in the
release run.

`LANES` is 16, the most that the SRAM word allows. Synthesis at 16 lanes
gives 41,473 cells, below the requirements' estimate of 48,000; the design
is neither padded nor cut to meet the estimate.

## What is closed and open

Closed: the specification and interface description, the reference model,
the full-size RTL (frozen), the self-checking testbench with mutants and
coverage, the bench at LANES = 12, constraints for both modes, the flow from
synthesis through scan, floorplan, grid, placement, clock tree, global and
detailed route, ECO stage and GDS, the hand-off views with their own check,
the integration notes, and every target above. `signoff/pending` is empty.

The clock tree was rebuilt for this release (run route-9). Every register
now sits two stages below one H-tree: a leaf buffer for at most 16
registers, and over each group of up to 4 leaf buffers a clone of the RTL's
clock gate (471 gates for the RTL's 84). The tree is judged on the global
route estimate, and long tree nets are split or their buffers pulled to
their loads. The ECO stage's resize and reroute path ran to the end on the
router for the first time in run route-9 (7 hold buffers, 14 nets routed
again, no markers), and its threshold voltage swaps now take one report a
round. The release run's ECO found nothing to repair.

Open, and not among the targets:

- Release 1.1 (section below) has not had its full run, and its stalled-power
  goal is listed in signoff/pending.

- The design review's rows on the clock tree (C1 to C27) are partly
  answered by the release run; the rows give each one's state.
- The stalled power ratio (16.5%) is close to its 18% limit, because the
  tree above the 471 clock gates keeps switching in a stall.
- The SRAM clock offset (24.1 ps at SS against 30 ps) has the least margin
  of the clock tree limits; the SRAM tap is chosen on placement estimates.
- Capture and ATPG patterns have not been made.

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

## Release 1.0

Release 1.0 is commit 9181b61. It holds the RTL, testbench and reference
model, the constraints of both modes, the flow scripts, the sign-off
configuration, the documents and the run records; the GDS and the views
are built from it with make and are not committed. The release run was
`make signoff SIGNOFF_CORES=12 SIGNOFF_ARGS=--record` from a clean checkout
of that commit (62 minutes on 12 cores), followed by `signoff run
signoff/boundary_handler.toml --release` on the same build. Its verdict
lines are in runs/release-1.0.rst:

    make signoff:             SIGNOFF PASS boundary_handler: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff run --release:    SIGNOFF PASS boundary_handler: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

## Release 1.1 (in progress)

Release 1.1 keeps every limit and the RTL of release 1.0 and has these
goals: at most 1,000 hold buffers added at global route and in the ECO
stage, at most 45,500 standard cells at sign-off (a goal on `placed_cells`
in signoff/boundary_handler.toml), a stalled-power ratio of at most 14% and
at most 27.0 mW of full-load standard-cell power at TT (both in
`make stalled-power`, which failed them on the release 1.0 layout).

Run hold-1 found the causes on the release 1.0 layout. Over half of the
5,347 hold buffers lengthened scan shift paths, and 2,096 of those sat
between registers under one leaf buffer that read 10 to 15 ps at FF, under
the 15 ps margin of the global route stage. Two thirds of the stalled power
is the tree above the 471 clock gates. The flow's SS hold reading differed
from sign-off's on a scan input path whose mean-arrival reference pin each
session picks on its own, not on extraction.

Landed: hold repair with the HB4xp67 delay cell, a global route margin of
10 ps from the measured spread between that stage's estimate and sign-off's
extraction, and a stop at global route on any clock net over 85 ps at SS.
Run hold-2 tried smaller trees above the gates; they met the power goals
on placement estimates but not the clock slew stop, and are not kept.

Figures on the global route estimate (trial R7 of run hold-2, commit
a997641, the flow of main), against release 1.0:

| figure | release 1.0 | main, global route estimate | goal |
|---|---|---|---|
| hold buffers, tree stage + global route | 1,503 + 3,844 (BUFx2) | 675 + 586 (HB4xp67) | global route and ECO at most 1,000 |
| standard cells | 48,472 at sign-off | 44,417 before detailed route | at most 45,500 |
| stalled-power ratio | 16.5% (16.3% on placement estimates) | 16.3% on placement estimates (trial R1) | at most 14%, open |
| full-load standard-cell power at TT | 28.53 mW | 26.14 mW on placement estimates (trial R1) | at most 27.0 mW, not yet measured on a SPEF |
| setup, hold at global route | | +78.2 ps, +9.4 ps | |
| skew SS / FF on the estimate | 73.9 / 46.0 ps | 80.8 / 51.9 ps | |

Open: the full `make signoff` run of release 1.1 and `signoff run --release`
on it, and the stalled-power goal, which needs a smaller tree above the
gates whose clone nets pass the clock slew stop (signoff/pending).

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
    make route gds         # clock tree, global and detailed route, ECO, GDS (about 45 minutes)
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

A trial of `.ci/run` from a clean clone of commit 9181b61 with an empty
HOME passed all 8 steps in 12 minutes on 3 cores.

Stages are redone when the content of their inputs changes. `NUM_CORES`
(default 8) pins the thread count of the flow and `ROUTE_CORES` (default 12)
that of the detailed route. In a clone in another folder the databases
differ in their bytes, but every stage log up to the detailed route agreed
with the working build's line for line, times and paths aside (run route-7).
