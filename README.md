# Tavuak-EBH boundary handler

The boundary handler is the array-edge stage of a wafer-inspection image
processor. It takes one 4,096-pixel segment of a TDI sensor line, 16 pixels a
cycle at 1.0 GHz, tracks the cell-to-cell periodicity along the line, and
gives every pixel a two-sided, one-sided or die-to-die reference for the
defect detector. It is one flat ASAP7 macro, `boundary_handler`, with about
41,500 cells at synthesis and four 256 x 128 SRAMs (two boundary maps and two
reference buffers).

![routed layout, M2 to M7, run route-5](runs/routed.png)

The documents in doc/ are the *Boundary handler specification* with its
floorplan and clocking, the *Boundary handler interface* with the ports and
registers, and the *Design review* table with the tests that cover each
finding. The run records are in runs/.

**Status: not signed off.** The design is routed and streamed, and the whole sign-off run
has been made on it (run signoff-1 at commit ec5bcdc): 24 checks pass, and
ir, slack, clocks and electrical fail, each listed in `signoff/pending` with
its figure. The final database is the routed one without the hold ECO,
whose detailed route stopped with DRT-1231. One level is hardened, so its timing
is flat: the sign-off timing of this block is the flat timing.

**The flow has moved on since those figures.** The scripts now build a
power grid with all of its M7 straps and a reworked clock tree (run
route-6), which has reached global route with no overflow, +1.3 ps of setup
and +12.6 ps of hold. Its detailed route and sign-off run have not been
made yet, so `make` now builds a database that differs from the one that
the figures below describe.

**RTL freeze** is declared at commit 34d3b98. Later RTL changes need a reason
from a report, a review finding or a failing test.

## Targets and results

Figures come from run route-5 (commit 67e7923 for the flow, the frozen
RTL of commit 34d3b98) and its sign-off run signoff-1 (commit ec5bcdc),
unless marked. Timing is sign-off's, at SS (0.63 V, 100 C) and FF with
extracted parasitics, 5% OCV and 30 ps setup and 10 ps hold uncertainty. It
rests on the typical-only SRAM Liberty view with a 10% derate, so every
slack involving an SRAM is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1.0 GHz at SS and FF | setup WNS +28.4 ps, TNS 0 | signoff-1 |
| hold | SS and FF | -2.2 ps at FF, 5 of 19,337 endpoints (open) | signoff-1 |
| slew | Liberty and SDC limits | 2 pins at 0.328 and 0.324 ns against 0.32 ns (open) | signoff-1 |
| clock tree | port skew 50 ps, clock slew 60 ps (sign-off); skew 100 / 70 ps at SS / FF (specification) | port skew 61.3 ps, clock slew 96.2 ps, skew 125.3 / 94.9 ps (open) | signoff-1 |
| throughput | 256 cycles a line | 256 | signoff-1 bench |
| stall response | at most 3 groups | 3 | signoff-1 bench |
| cells | about 48,000 | 41,473 synthesized at LANES = 16, 46,887 placed | signoff-1 |
| outline | 3:2, 48% start | 187.38 x 124.20 um core, 54.2% final | signoff-1 |
| layers | M1 to M7 signal, M8 and M9 power | routing check passes, 0 router markers | signoff-1 |
| SLVT share | at most 32% | 8.5% (`make vt-share`) | signoff-1 |
| static IR drop | 3% per rail | 18.9% VDD, 27.0% VSS (open) | signoff-1 |
| stalled power | at most 18% of full load | 7.2% (2.50 of 34.76 mW at TT, `make stalled-power`) | signoff-1 |
| power, full load | | 70.1 mW with SRAMs at TT | signoff-1 |
| DRC, LVS | no class beyond a stock block's | drc and lvs pass (drc on 50 of 247 windows) | signoff-1 |
| testbench | passes on RTL and netlists | bench and gatesim pass, mutants 28 of 30 and 16 of 20, coverage 99.2% of lines and 98.6% of branches | signoff-1 |
| equivalence | final netlist equal to synthesis and RTL | equiv and rtl pass | signoff-1 |
| scan chains | full scan, 9 chains | 9 chains flushed (`make scan-shift`) | signoff-1 |
| control outputs after reset | never unknown | none unknown in 500 cycles (`make four-state`) | signoff-1 |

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

Open, and listed in `signoff/pending` with their figures:

- hold at FF (-2.2 ps) and two slew misses. Run eco-1 repaired both on the
  routed database of route-5, but its detailed route covers the whole die at
  about 40 minutes a pass and stopped in its third pass with DRT-1231; its
  retry missed the pin name in an unflushed log, which is now fixed but not
  yet run on the router. Global route repair now keeps 15 ps of hold and 10%
  of slew in hand (run route-6), so that the ECO is rarely needed.
- static IR drop of 18.9% and 27.0% against 3% (signoff-1). The cause, one
  M7 strap of each net where 16 were asked for, is fixed; a solver run on the
  placed database gave 2.4% and 2.6%, and the sign-off figure awaits the
  routed database of route-6.
- the clock tree: port register skew, clock slew at TT and the own skew
  limits of route-5. The SRAMs now have clock buffers of their own, far leaves
  get repeaters and late gates move up the tree (run route-6, trial E); with
  placement estimates the own check reads 86.2 / 93.0 ps of skew at SS / FF
  and 37.5 ps of SRAM offset at SS, so the FF skew, FF insertion and SRAM
  limits may still miss after routing.
- the detailed route, views and whole sign-off run of route-6.
- the locked cell limit of 96,000 against the requirements' 48,000.

`make signoff` has run to its end in the build directory (run signoff-1)
but not yet from a clean checkout, and the scan shift and stalled-power
steps of that run were repeated by their scripts after a fix to the cell
models (run record *signoff-1*). Six mutants survive the bench, although the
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
run route-5 came out byte for byte the same.
