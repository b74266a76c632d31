# Tavuak-EBH boundary handler

The boundary handler is the array-edge stage of a wafer-inspection image
processor. It takes one 4,096-pixel segment of a TDI sensor line, 16 pixels a
cycle at 1.0 GHz, tracks the cell-to-cell periodicity along the line, and
gives every pixel a two-sided, one-sided or die-to-die reference for the
defect detector. It is one flat ASAP7 macro, `boundary_handler`, with about
41,700 cells and four 256 x 128 SRAMs (two boundary maps and two reference
buffers).

![placed layout, run place-2](runs/placed.png)

The documents in doc/ are the *Boundary handler specification* with its
floorplan and clocking, the *Boundary handler interface* with the ports and
registers, and the *Design review* table with the tests that cover each
finding. The run records are in runs/.

**Status: not signed off.** The design is placed, and the clock tree and
global route run (run route-3: +10.3 ps setup and +2.8 ps hold at the tree;
run route-2: no global-route overflow). Detailed routing has not finished
yet, so there is no routed database or GDS. One level is hardened, so its
timing is flat.

## Targets and results

Figures come from commit 23622a0 unless marked. Placed timing is at SS
(0.63 V, 100 C) with scan flip-flops, clock gates, 5% OCV and 30 ps of
uncertainty, ideal clocks and placement parasitics. It rests on the
typical-only SRAM Liberty view with a 10% derate, so every slack is an
estimate.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1.0 GHz at SS | setup WNS +89.6 ps, TNS 0 (placed) | place-4 |
| hold | SS and FF | +7.1 ps at SS (placed, ideal clocks); FF not run | place-4 |
| shift mode | 100 MHz | setup WNS +723.8 ps (placed) | place-4 |
| throughput | 256 cycles a line | 256 | bench `workload` |
| stall response | at most 3 groups | 3 | bench `workload` |
| cells | about 48,000 | 41,683 synthesized at LANES = 16 | place-4 |
| outline | 3:2, 48% start | 187.00 x 123.93 um core, 48.1% at floorplan | place-4 |
| SRAMs, pins, M7 reservation, chains | plan | 51 of 51 floorplan items pass | place-4 |
| SLVT share | at most 32% | 7.5% of placed cells (`make vt-share`) | place-4 |
| testbench | passes on RTL | 9 of 9 runs pass, mutants 28 of 30 and 16 of 20 caught | sign-off function run on the bench of commit f50e3fb |
| scan chains | full scan, 9 chains | 9 chains flushed (`make scan-shift`) | place-4 |
| control outputs after reset | never unknown | none unknown in 500 cycles (`make four-state`) | commit 379dafc |
| static IR drop | 3% per rail | not run | |
| stalled power | at most 18% of full load | not run | |
| DRC, LVS, antennas | clean | not run | |

`LANES` is 16, the most that the SRAM word allows, because synthesis at 16
lanes gives fewer cells than the estimate of 48,000.

## What is closed and open

Closed: the specification and interface description, the reference model,
the full-size RTL of every unit, the self-checking testbench with mutants,
the bench at LANES = 12, constraints for both modes, the flow from synthesis
to detailed placement with scan chains on a floorplan that the floorplan
check holds to its targets, and the project's own scan shift, four-state and
Vt checks. The run record *Own checks seen failing* shows each of them
failing on a bad input.

Open, and listed in `signoff/pending`: detailed routing, the ECO and GDS
stages on routed data, the hand-off views, the whole sign-off run, coverage, and the stalled-power
ratio. Six mutants survive the bench, although the bars are met (28 of 30
and 16 of 20 caught). None of them changes a port under a legal input that
the bench can reach:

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

## Tools

The project needs the installed `signoff` command (its sign-off), Yosys,
OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`) with the ASAP7 platform,
Verilator, Icarus Verilog and KLayout. Only `SIGNOFF PASS` from `signoff` is
a sign-off.

## Use

    make place             # synthesis to detailed placement, databases in build/boundary_handler
    make route gds         # clock tree, global and detailed route, ECO, GDS (over an hour)
    make check-floorplan   # the floorplan and scan check on the placed database
    make function          # signoff: lock, design, bench and mutants
    make early             # signoff --early on the placed database
    make lanes12           # the testbench on the design built at LANES = 12

The test command, which CI runs through `.ci/run`, is

    make ci

A trial of `.ci/run` from a clean clone of commit 226ee08 with an empty
HOME took 13 minutes on 8 threads. Its 12-lane bench failed on a stimulus
that assumed 16 lanes, which commit e45ee61 corrects.

Stages are redone when the content of their inputs changes. `NUM_CORES`
(default 8) pins the thread count of the flow.
