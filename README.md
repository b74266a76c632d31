# Tavuak-EBH boundary handler

The boundary handler is the array-edge stage of a wafer-inspection image
processor. It takes one 4,096-pixel segment of a TDI sensor line, 16 pixels a
cycle at 1.0 GHz or, in its faster grade, 1.2 GHz, tracks the cell-to-cell periodicity along the line, and
gives every pixel a two-sided, one-sided or die-to-die reference for the
defect detector. It is one flat ASAP7 macro, `boundary_handler`, with about
41,500 cells at synthesis and four 256 x 128 SRAMs (two boundary maps and two
reference buffers).

![routed layout: the four SRAMs on the south edge, cell density and the M7 bands reserved for the top, release 1.2 run](runs/layout.png)

The picture is of the final database of the release 1.2 run (flow/layout_image.py,
`make layout-image`). The documents in doc/ are the *Boundary handler
specification* with its floorplan and clocking, the *Boundary handler
interface* with the ports and registers, the *Boundary handler integration
notes* for the top level, and the *Design review* table with the tests
that cover each finding. The run records are in runs/.

**Status: signed off at both grades.** Release 1.2 is commit 27fcc81. One
layout, one GDS and one set of views are signed off against the 1.0 GHz
limits (`boundary_handler`) and the 1.2 GHz limits (`boundary_handler_1g2`).
`make signoff` of it with `SIGNOFF_ARGS=--release` ended `SIGNOFF PASS
boundary_handler: 29 passed` and `SIGNOFF PASS boundary_handler_1g2: 29
passed` (not applicable in both: frozen, antenna, rebuilt, levels, faults),
with all nine own checks passing. It ran on the build that `make signoff
SIGNOFF_ARGS=--record` of commit 340acf8 made from a clean clone; that run
passed both sign-off runs and failed one own check on a floating-point
comparison in the check itself, which commit 27fcc81 mends without touching
any stage's input (runs/release-1.2.rst). `make signoff` of commit b4b5294,
whose RTL, constraints and flow scripts are those of commit 27fcc81, from an
empty build folder ended `SIGNOFF PASS` for both names (29 passed each) with
all nine own checks passing, the same figures and a byte-identical layout
picture (run signoff-2, 79 minutes); it was not run with `--release`.
Releases 1.0 (commit 9181b61,
runs/release-1.0.rst) and 1.1 (commit a5e22d5, runs/release-1.1.rst) stay
buildable from their commits.

**RTL freeze** is declared at commit 34d3b98 and stands: release 1.2 changes
no RTL. The release 1.1 netlist placed at 833 ps with ideal clocks read
-2.9 ps before any repair (run speed-1), so the misses at 1.2 GHz were
clock skew and wire, not logic depth. Registering the SRAM read data beside
the SRAMs, with the read address a cycle earlier, was weighed and not needed.
Synthesis still maps for 1.0 GHz (`ABC_CLOCK_PERIOD_IN_PS`).

## Targets and results

Figures come from the release 1.2 run (commit 27fcc81 on the build of commit
340acf8, the frozen RTL of commit 34d3b98). Where the grades differ, both are
given as 1.0 / 1.2 GHz. Timing is sign-off's, at SS (0.63 V, 100 C), TT and
FF with extracted parasitics, 5% OCV and 30 ps setup and 10 ps hold
uncertainty. It rests on the typical-only SRAM Liberty view with a 10%
derate, so every slack involving an SRAM is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1.0 GHz and 1.2 GHz at SS and FF | setup WNS +168.7 / +1.7 ps at SS, TNS 0 | release 1.2 |
| hold | SS and FF, 5 ps margin (a goal in both configurations) | +5.3 ps at FF, +9.9 ps at SS | release 1.2 |
| slew, capacitance | 250 ps data and 85 ps clock (SDC), Liberty limits | 0 pins over; worst 244.2 ps at SS | release 1.2 |
| clock tree, sign-off | port register skew 50 / 41.7 ps, clock slew 60 ps at TT | port skew 27.3 ps at SS; clock slew 57.6 ps at TT, none of 9,353 pins over | release 1.2 |
| clock tree, specification | skew 100 / 70 ps (1.0 GHz) and 80 / 56 ps (1.2 GHz), insertion 400 / 260 and 330 / 215 ps, SRAM within 30 ps, at SS / FF | skew 65.0 / 41.4 ps, insertion 280.2 / 173.9 ps, SRAM 22.8 / 6.0 ps (`make clock-tree`) | release 1.2 |
| throughput | 256 cycles a line | 256 | release 1.2 bench |
| stall response | at most 3 groups | 3 | release 1.2 bench |
| cells | about 48,000 (an estimate; the locked limit is a ceiling of twice it); goal at most 46,400 | 41,473 synthesized at LANES = 16, the most lanes that the SRAM word allows, so about 41,500 is the design's own size; 38,611 at sign-off without buffers and ties, 44,131 standard cells in all | release 1.2 |
| outline | 3:2, 48% start; die at most 24,000 um2 | 187.38 x 124.20 um core, die 23,950 um2, 52.6% final | release 1.2 |
| layers | M1 to M7 signal, M8 and M9 power | routing check passes, 0 router markers | release 1.2 |
| SLVT share | at most 32% | 8.5% (`make vt-share`) | release 1.2 |
| static IR drop | 3% per rail | 0.84% / 1.00% VDD, 1.17% / 1.41% VSS | release 1.2 |
| stalled power | at most 18% of full load | 12.9% at each grade (3.44 of 26.53 mW and 4.09 of 31.79 mW at TT, `make stalled-power`) | release 1.2 |
| power, full load | | 61.7 / 73.9 mW with SRAMs at TT | release 1.2 |
| DRC, LVS | no class beyond a stock block's | drc and lvs pass (drc on 50 of 247 windows) | release 1.2 |
| testbench | passes on RTL and netlists | bench and gatesim pass, mutants 28 of 30 and 16 of 20, coverage 99.2% of lines and 98.6% of branches | release 1.2 |
| equivalence | final netlist equal to synthesis and RTL | equiv and rtl pass | release 1.2 |
| scan chains | full scan, 9 chains | 9 chains flushed (`make scan-shift`) | release 1.2 |
| control outputs after reset | never unknown | none unknown in 500 cycles (`make four-state`) | release 1.2 |

runs/signoff.csv holds the figures that `signoff run --record` wrote for
both configurations in the release 1.2 run.

`LANES` is 16, the most that the SRAM word allows. Synthesis at 16 lanes
gives 41,473 cells, below the requirements' estimate of 48,000; the design
is neither padded nor cut to meet the estimate.

## What is closed and open

Closed: the specification and interface description, the reference model,
the full-size RTL (frozen), the self-checking testbench with mutants and
coverage, the bench at LANES = 12, the region table bench and the fault
injection run (both below), constraints for both modes, the flow from
synthesis through scan, floorplan, grid, placement, clock tree, global and
detailed route, ECO stage and GDS, the hand-off views with their own check,
the integration notes, and every target above. `signoff/pending` is empty.

The clock tree was rebuilt for release 1.0 (run route-9) and made smaller
for release 1.1 (run hold-3). Every register sits two stages below one
H-tree: a leaf buffer for at most 16 registers, and over each group of up to
8 leaf buffers within 30 um a clone of the RTL's clock gate (365 gates for
the RTL's 84). The tree stage routes the block globally itself, incrementally
after its first route, and sizes or copies the tree cells whose nets read
over 70 or 80 ps at SS there, and the global route stage stops on any clock
net over 85 ps. The SRAM clocks are aimed 15 ps ahead of the register mean.
Hold repair uses the HB4xp67 delay cell, to 10 ps at global route, a margin
set from the measured spread between that stage's estimate and sign-off's
extraction (run hold-1). The ECO stage routes in a session of its own after
clearing the scan enable nets' wires, and a DRT-1231 retry clears only the
nets at fault (run speed-1).

Open, and not among the targets:

- The design review's rows on the clock tree (C1 to C27) are partly
  answered; the rows give each one's state. C4, C8, C10, C12, C14, C15,
  C18, C22, C24 and C25 are open, and C5, C9, C21 and C23 in part.
- Margins that release 1.2 leaves thin, each inside its limit: setup at
  1.2 GHz is +1.7 ps, on a reference input whose port register is clocked
  early and behind two HB4xp67 hold cells; clock slew at TT is 57.6 ps
  against 60 ps (40.8 ps in release 1.1); hold at FF ends at +5.3 ps, at the
  5 ps goal.
- Why the router found no access point for a scan enable pin in the ECO
  stage of release 1.1 was not traced inside the router. Clearing the scan
  enable nets before the route avoided it in two runs (run speed-1 and the
  release 1.2 run), at the cost of routing 297 to 311 long nets again.
- The release 1.2 layout was made by commit 340acf8 and signed off by
  commit 27fcc81, whose only change is in the stalled-power check. A single
  `make signoff` from an empty build folder has been run of commit b4b5294
  (run signoff-2), which has the same RTL, constraints and flow, but not of
  commit 27fcc81 itself, and not with `--release`.
- The port registers' offset from the mean is not printed in the latency
  histogram (review row C5).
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

The region table bench, tests/table_fields_tb.sv (`table_fields_tb`), is
an extra bench of the same top, named in signoff/boundary_handler_common.toml
beside the locked main bench. It writes every field of every region table
entry with random words, with `enter` and `exit` through all 16 values, and
reads each register back against the reference model. Then it runs a
two-line swath with `enter` at 12 in every entry: one array makes a run of
10 matching groups, which never locks and stays die-to-die, and another a
run of 30, which locks at its 12th group and is back-filled to its first.
Every result group is compared with the model, and the model's modes of
line 1 with the *Boundary handler specification* (*Effective lock*,
*Classifier*). Sign-off's mutants and coverage checks run it with the main
bench, but at a release they count the main bench alone, so the testbench
figures in the table above are the main bench's. `make function` with it
draws the same mutants and catches the same ones, 28 of 30 and 16 of 20.

`make fault-injection`, a CI step, applies each one-line fault listed in
tests/injected_faults.toml to a copy of the RTL and requires a run of the
named bench to print `BENCH FAIL`; it first requires that bench to pass on
the RTL as it is (tests/fault_injection.py). The one fault listed stores
bits 18 to 16 of a `MATCH` write as `enter` and drops bit 19, so that an
`enter` of 8 to 15 acts as 0 to 7. The main bench passes with it: its
random regions draw `enter` from 1 to 6, it reads `MATCH` back only at its
reset value and after a refused write, and its one swath with `enter` at 15
has a run long enough that the lock, risen at the 7th group instead of the
15th, is back-filled to the same map. The region table bench fails on the
`MATCH` readback, and with the readback part taken out it still fails on
the swath, at pixel 1600 of line 1 (mode 2 against the model's 3).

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

## Release 1.1

Release 1.1 is commit a5e22d5. It keeps every limit, the outline and the RTL
of release 1.0, and holds four goals of its own: at most 1,000 hold buffers
added at global route and in the ECO stage, at most 45,500 standard cells at
sign-off (a goal on `placed_cells` in signoff/boundary_handler.toml), a
stalled-power ratio of at most 14% and at most 27.0 mW of full-load
standard-cell power at TT (both in `make stalled-power`, which failed them
on the release 1.0 layout, runs/hold-2.rst). The release run was `make
signoff SIGNOFF_CORES=12 SIGNOFF_ARGS=--record` from a clean checkout of that
commit (111 minutes), followed by `signoff run signoff/boundary_handler.toml
--release` on the same build. Its verdict lines are in runs/release-1.1.rst:

    make signoff:             SIGNOFF PASS boundary_handler: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff run --release:    SIGNOFF PASS boundary_handler: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Run hold-1 found the causes on the release 1.0 layout: over half of the
5,347 hold buffers lengthened scan shift paths that met hold but not the
15 ps margin of the global route stage, and two thirds of the stalled power
was the tree above the 471 clock gates. Run hold-2 brought in the HB4xp67
delay cells and the 10 ps margin, and found that wider gate groups cut the
stalled power but left clone nets over the clock slew limit on the global
route estimate. Run hold-3 sizes and copies the tree on a global route of
the tree stage itself, which let the groups of 8 leaf buffers through.

| figure | release 1.0 | release 1.1 | goal |
|---|---|---|---|
| hold buffers, global route + ECO | 3,844 + 0 (BUFx2) | 406 + 6 (HB4xp67) | at most 1,000, met |
| hold buffers, tree stage | 1,503 | 668 | |
| standard cells at sign-off | 48,472 | 44,174 | at most 45,500, met |
| stalled-power ratio | 16.5% | 13.2% | at most 14%, met |
| full-load standard-cell power, TT | 28.53 mW | 26.73 mW | at most 27.0 mW, met |
| setup, SS | +127.8 ps | +74.9 ps | |
| hold, FF / SS | +6.4 / +31.4 ps | +5.3 / +21.5 ps | |
| skew, SS / FF | 68.0 / 43.3 ps | 80.1 / 50.6 ps | |
| insertion, SS / FF | 301.6 / 182.1 ps | 293.9 / 182.0 ps | |
| SRAM offset, SS / FF | 24.1 / 10.8 ps | 20.0 / 13.7 ps | |
| port register skew, SS | 28.0 ps | 38.2 ps | |
| clock slew, TT | 31.3 ps | 40.8 ps | |
| IR drop, VDD / VSS | 0.82% / 1.26% | 1.06% / 1.24% | |
| utilization | 54.0% | 52.6% | |
| total power with SRAMs, TT | 63.68 mW | 61.90 mW | |
| clock gates (RTL's 84 and clones) | 471 | 364 | |

Both columns are sign-off's and the own checks' figures from the two
release runs (runs/release-1.0.rst, runs/release-1.1.rst).

## Release 1.2

Release 1.2 is commit 27fcc81, a 1.2 GHz speed grade of the same macro. One
layout, one GDS and one set of views are signed off against both grades: the
1.0 GHz limits, unchanged, and the locked 1.2 GHz limits (core clock 833 ps;
pixel input 333 ps, `out_ready` 458 ps and result output 375 ps, the same
share of the period; the reference keeping 500 ps in and 450 ps out). Each
grade has its configuration, signoff/boundary_handler.toml and
signoff/boundary_handler_1g2.toml, over a shared include that holds no
limits. The functional SDC takes the grade from `SPEED_GRADE`, and the flow
builds the layout at 1.2 GHz, whose budgets are the tighter ones. The
1.2 GHz configuration runs the workload at 833 ps, and `make stalled-power`
runs each grade at its own period with its own constraints; each grade's
figures come from its own run, with no scaling. The goals are at most
46,400 standard cells and at least 5 ps of hold at sign-off (goals in both
configurations), at most 1,000 hold buffers at global route and ECO
(`make hold-buffers`), a stalled ratio of at most 14% and at most 28.1 pJ a
cycle of full-load standard-cell energy (28.1 mW at 1.0 GHz, 33.7 mW at
1.2 GHz) at each grade (`make stalled-power`).

Run speed-1 read release 1.1 at 833 ps: -92.1 ps, worst on an SRAM read
clocked 44 ps after its capture register, with no logic-depth limit. The
changes, each judged at global route and recorded with the failed trials:

- The tree stage's routes after the first are incremental. A second full
  route in one session kept the old routes of moved cells, so every pass
  after the first read its clock slews on routes that missed pins (the
  EST-0026 warnings of release 1.1). Skew on the global route estimate fell
  from 84.7 to 78.9 ps at SS, and no stage prints EST-0026.
- The SRAM clocks are aimed 15 ps ahead of the register mean, for the read
  paths and the hold of the SRAM inputs.
- The SRAMs keep their order: the maps beside the classifier and the
  reference select, which read them in the same cycle. Swapping the pairs
  lengthened the tree (trials B and F).
- The ECO stage routes in a session of its own, since a router that stopped
  on DRT-1231 left the database without wires and the retry of release 1.1
  routed the whole die again. It clears the scan enable nets' wires first,
  and a retry clears only the nets at fault.
- The global route and ECO stages write the worst setup paths by class
  (flow/path_classes.tcl; scripts/setup_classes.tcl for any database).

The release run is recorded in runs/release-1.2.rst:

    make signoff (340acf8, --record):  SIGNOFF PASS boundary_handler: 28 passed; SIGNOFF PASS boundary_handler_1g2: 28 passed; 8 of 9 own checks
    make signoff (27fcc81, --release): SIGNOFF PASS boundary_handler: 29 passed; SIGNOFF PASS boundary_handler_1g2: 29 passed; 9 of 9 own checks

| figure | release 1.1 | release 1.2 | goal |
|---|---|---|---|
| sign-off at 1.2 GHz | not run | SIGNOFF PASS, `--release` PASS | |
| sign-off at 1.0 GHz | SIGNOFF PASS | SIGNOFF PASS, `--release` PASS | |
| setup at SS, 1.0 / 1.2 GHz | +74.9 / -92.1 ps | +168.7 / +1.7 ps | |
| hold, FF / SS | +5.3 / +21.5 ps | +5.3 / +9.9 ps | at least 5 ps, met |
| hold buffers, global route + ECO | 406 + 6 | 1 + 3 | at most 1,000, met |
| hold buffers, tree stage | 668 | 655 | |
| standard cells at sign-off | 44,174 | 44,131 | at most 46,400, met |
| stalled-power ratio, 1.0 / 1.2 GHz | 13.2% / not run | 12.9% / 12.9% | at most 14%, met |
| full-load standard-cell power, TT, 1.0 / 1.2 GHz | 26.73 mW / not run | 26.53 / 31.79 mW | 28.1 / 33.7 mW, met |
| SLVT share | 8.5% | 8.5% | at most 32%, met |
| skew, SS / FF | 80.1 / 50.6 ps | 65.0 / 41.4 ps | |
| insertion, SS / FF | 293.9 / 182.0 ps | 280.2 / 173.9 ps | |
| SRAM offset, SS / FF | 20.0 / 13.7 ps | 22.8 / 6.0 ps (ahead of the mean at SS) | |
| clock slew, TT | 40.8 ps | 57.6 ps | |
| port register skew, SS | 38.2 ps | 27.3 ps (bar 41.7 ps at 1.2 GHz) | |
| IR drop, VDD / VSS, 1.0 / 1.2 GHz | 1.06 / 1.24% at 1.0 GHz | 0.84 / 1.17% and 1.00 / 1.41% | |
| utilization | 52.6% | 52.6% | |
| total power with SRAMs, TT, 1.0 / 1.2 GHz | 61.90 mW | 61.71 / 73.89 mW | |
| outline | die 23,950 um2 | the same | |
| run time of the release run | 111 min | 110 min | |

Both columns are sign-off's and the own checks' figures from the release
runs. Release 1.1's figures at 1.2 GHz come from sign-off of its build with
the 1.2 GHz configuration (run speed-1).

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
  single-corner extraction rules, the func SDC of each grade and the shift SDC.

The models rest on the typical-only SRAM Liberty view and hold no OCV or
SRAM derate, so every figure taken from them is an estimate. The *Boundary
handler integration notes* give the top level the outline, pins, M7 bands,
power hookup, clocks, resets, scan, the stall contract and the port timing
of the models. The GDS is build/boundary_handler/final.gds.

Each view is rebuilt with make:

    make gds               # build/boundary_handler/final.gds
    make views             # LEF, SS and FF Liberty, netlist, SPEF, the three SDCs
    make layout-image      # runs/layout.png from the final database

## Tools

The project needs the installed `signoff` command (its sign-off), Yosys,
OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`) with the ASAP7 platform,
Verilator, Icarus Verilog and KLayout. Only `SIGNOFF PASS` from `signoff` is
a sign-off.

## Use

    make place             # synthesis to detailed placement, databases in build/boundary_handler
    make route gds         # clock tree, global and detailed route, ECO, GDS (about 90 minutes)
    make views             # the hand-off views
    make signoff           # all of the above, both grades' sign-off runs and the own checks
    make check-floorplan   # the floorplan and scan check on the placed database
    make function          # signoff: lock, design, bench, mutants and coverage
    make early             # signoff --early on the placed database, both grades
    make lanes12           # the testbench on the design built at LANES = 12
    make fault-injection   # each listed one-line RTL fault must fail its bench

The own checks of `make signoff` are `scan-shift`, `four-state`,
`stalled-power` and `clock-tree` at each grade (`stalled-power-1g0`,
`stalled-power-1g2`, `clock-tree-1g0`, `clock-tree-1g2`), `vt-share`,
`utilization` and `hold-buffers`, each a make target of its own. The run record *Own checks seen failing* shows each of
them failing on a bad input.

The test command, which CI runs through `.ci/run`, is

    make ci

A trial of `.ci/run` from a clean clone of commit b4b5294 (the flow of
release 1.2 with the region table bench and fault injection) and an empty
HOME passed all 9 steps in 7 minutes.

Stages are redone when the content of their inputs changes. `NUM_CORES`
(default 8) pins the thread count of the flow and `ROUTE_CORES` (default 12)
that of the detailed route. In a clone in another folder the databases
differ in their bytes, but every stage log up to the detailed route agreed
with the working build's line for line, times and paths aside (run route-7).
