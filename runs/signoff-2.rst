signoff-2: make signoff of commit b4b5294 from an empty build folder
=====================================================================

Run signoff-2 is ``make signoff SIGNOFF_CORES=12`` in a clean clone of commit
b4b5294, beside the project's folder so that the lock is compared, with an
empty build folder and no edits during the run. It started at 06:34 and
ended at 07:54 (79 minutes). Commit b4b5294 adds the region table bench to
the sign-off configuration as an extra bench, and the fault injection step;
its RTL, constraints, design.json and flow scripts are those of release 1.2
(commit 27fcc81), and the layout picture that the run wrote is byte for byte
the committed one.

Verdicts::

   SIGNOFF PASS boundary_handler: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS boundary_handler_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   11 passed, 0 failed

The eleven steps are the two sign-off runs and the nine own checks
(scan-shift, four-state, stalled-power and clock-tree at each grade,
vt-share, utilization, hold-buffers). The record check passed against
runs/signoff.csv of the release 1.2 run, and the figures are the same to the
printed digit: setup +168.7 / +1.7 ps at SS (1.0 / 1.2 GHz), hold +5.258 ps,
power 61.71 / 73.89 mW, 44,131 cells, 1 + 3 hold buffers, stalled-power
ratio 12.9% at each grade, skew 65.0 / 41.4 ps at SS / FF.

Function checks in the same runs: gatesim 22 of 22 items (the main bench's
11 runs on the synthesized and final netlists; the extra bench is not among
them), and mutants 28 of 30 and 16 of 20 with both benches, the same
survivors as the release run.

This run was made with the default sign-off arguments, not ``--release``.
