# Tavuak-EBH boundary handler

The boundary handler is the array-edge stage of a wafer-inspection image
processor. It takes one 4,096-pixel segment of a TDI sensor line, 16 pixels a
cycle at 1.0 GHz, tracks the cell-to-cell periodicity along the line, and
gives every pixel a two-sided, one-sided or die-to-die reference for the
defect detector. It is one flat ASAP7 macro, `boundary_handler`, with about
41,500 cells at synthesis and four 256 x 128 SRAMs (two boundary maps and two
reference buffers).

![routed layout, M2 to M7, run route-7](runs/routed.png)

The documents in doc/ are the *Boundary handler specification* with its
floorplan and clocking, the *Boundary handler interface* with the ports and
registers, and the *Design review* table with the tests that cover each
finding. The run records are in runs/.

**Status: not signed off.** `make signoff` has run from a clean clone to
GDS, the hand-off views, the whole sign-off run and the own checks (run
route-7, sign-off run signoff-2, on commit 95d3d3f for the flow). The clone
was of commit 97d2882; the ECO stage stopped there, was changed twice, and
was run again in the same clone, which redid that stage alone (run record
*route-7*). That run ended SIGNOFF FAIL only because three pending rows
(ir, slack, electrical) no longer had a failure under them. With those rows
removed, the whole sign-off run was made again on the same build (run
signoff-3) and ended `SIGNOFF OPEN boundary_handler (not signed off): 26
passed; open: clocks`. The open item is the clock slew at TT on 6 pins; the
own clock tree check misses its skew and SRAM limits. Both are pending. One level is hardened, so
its timing is flat: the sign-off timing of this block is the flat timing.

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
| cells | about 48,000 | 41,473 synthesized at LANES = 16; 38,611 at sign-off without buffers and ties, 50,692 standard cells in all | signoff-2 |
| outline | 3:2, 48% start | 187.38 x 124.20 um core, 55.5% final | signoff-2 |
| layers | M1 to M7 signal, M8 and M9 power | routing check passes, 0 router markers | signoff-2 |
| SLVT share | at most 32% | 7.8% (`make vt-share`) | signoff-2 |
| static IR drop | 3% per rail | 1.18% VDD, 2.29% VSS | signoff-2 |
| stalled power | at most 18% of full load | 7.1% (2.60 of 36.56 mW at TT, `make stalled-power`) | signoff-2 |
| power, full load | | 71.9 mW with SRAMs at TT | signoff-2 |
| DRC, LVS | no class beyond a stock block's | drc and lvs pass (drc on 50 of 247 windows) | signoff-2 |
| testbench | passes on RTL and netlists | bench and gatesim pass, mutants 28 of 30 and 16 of 20, coverage 99.2% of lines and 98.6% of branches | signoff-2 |
| equivalence | final netlist equal to synthesis and RTL | equiv and rtl pass | signoff-2 |
| scan chains | full scan, 9 chains | 9 chains flushed (`make scan-shift`) | signoff-2 |
| control outputs after reset | never unknown | none unknown in 500 cycles (`make four-state`) | signoff-2 |

runs/signoff.csv holds the figures that `signoff run --record` wrote in
run signoff-3; they equal those of signoff-2.

`LANES` is 16, the most that the SRAM word allows, because synthesis at 16
lanes gives fewer cells than the estimate of 48,000.

## What is closed and open

Closed: the specification and interface description, the reference model,
the full-size RTL (frozen), the self-checking testbench with mutants and
coverage, the bench at LANES = 12, constraints for both modes, and the flow
from synthesis through scan, floorplan, grid, placement, clock tree, global
and detailed route, ECO stage and GDS, with the hand-off views and the own
checks. After the clock tree the scan chains are ordered by clock leaf,
which cut the hold buffers from 6,628 to 2,398 (runs route-4 and route-5).

Closed since route-5: hold, slew and IR drop. The grid now keeps all of
its M7 straps (1.18% and 2.29% of drop), global route repair keeps margins
for the detailed route, and the ECO stage clears a slew miss by a faster
threshold voltage of the same cell, with no new wire (run route-7).

Open, and listed in `signoff/pending` with their figures:

- clock slew at TT, 78.3 ps against 60 ps on 6 register pins behind one
  cluster balance delay chain (sign-off `clocks`).
- the specification's clock tree limits: skew 108.2 ps at SS and 93.8 ps
  at FF, and the SRAM clock 33.0 ps from the register mean at SS. The tree
  designs of runs route-4 and route-5 and five trials in route-6 were each
  taken at least to global route; trial E, routed as route-7, is the best,
  with the figures above. The latest registers hang on delay chains counted on placement
  estimates and the earliest on gated leaves; the middle 98% of the
  registers lie within 79 ps at SS and 69 ps at FF.
- the locked cell limit of 96,000 against the requirements' 48,000.

Weaknesses found on the way and not yet mended:

- The clock tree stage names each SRAM clock buffer and its net alike. A
  SPEF reader then drops the net's RC (STA-1652), so the ECO stage's own
  timing lacks the four SRAM clock nets; the stage renames them, and the
  final database, views and sign-off have them.
- The detailed route stage's report, made with both corners loaded, reads
  -40.05 ps of hold where the ECO stage and sign-off read +1.9 ps. Its
  figure is not used, and the cause has not been looked into.
- The ECO's resize and reroute path has not run on the router since it
  stopped in run eco-1 (DRT-1231) and, after an extraction in the same
  session, in run route-7.

Six mutants survive the bench, although the
bars are met. None of them changes a port under a legal input that the bench
can reach:

- a reset term of the control `enable_q` copy, which only enables registers
  that are in reset or hold their inputs at that edge
- one bit of the lock back-fill compare, whose wrong lock bit is always
  overwritten later in the same line
- the reset constant of a reference buffer flag, which only lets a stray
  group reach an SRAM that the next run set clears before any read
- the capture enable of a register read, which returns the register one
  core cycle after the access, inside the freedom the interface gives
- the top bit of the line counter, reached only after 32,768 lines
- the reset value of the request guard in the register port, which a reset
  of the minimum length always leaves cleared

## Hand-off views

`make views` writes the hand-off views to build/boundary_handler/views/ with
flow/views.tcl: an abstract LEF whose M7 obstructions leave the reserved bands
free, SS and FF Liberty models each written in a session with that corner
alone from the func constraints without a driving cell, the netlist without
physical-only cells, one SPEF and the SDC of both modes. The models rest on
the typical-only SRAM Liberty view and hold no OCV or SRAM derate, and their
parasitics come from the platform's single-corner extraction rules, so every
figure taken from them is an estimate. The GDS is build/boundary_handler/final.gds.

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

A trial of `.ci/run` from a clean clone of commit d9b9c0f with an empty
HOME passed all 8 steps in 13 minutes on 8 threads.

Stages are redone when the content of their inputs changes. `NUM_CORES`
(default 8) pins the thread count of the flow and `ROUTE_CORES` (default 12)
that of the detailed route. Rebuilt at the same counts, the tree database of
run route-5 came out byte for byte the same. In a clone in another folder
the databases differ in their bytes, but every stage log up to the detailed
route agreed with the working build's line for line, times and paths aside
(run route-7).
