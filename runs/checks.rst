Own checks seen failing
=======================

Each check that the project writes was run once on a deliberately bad input,
kept only in a scratch build folder, and failed as it should. The good runs
were on the placed database of the flow at that time and on the committed
RTL.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - output
   * - floorplan check
     - placed database with ``u_ref0`` turned to R0
     - ``FAIL u_ref0.u_ram orientation: R0, expected MY`` and
       ``FAIL floorplan check: 3 of 51 items failed``, exit 1
   * - floorplan check
     - a folder with no databases
     - two ``is missing`` failures, exit 1
   * - func timing report (flow)
     - ``func.sdc`` without the ``set_max_delay`` on ``rst_n`` and
       ``cfg_rst_n``
     - ``report_timing: check_setup in func``, listing the two ports and
       three unconstrained synchronizer inputs, exit 1
   * - scan shift
     - netlist with one ``SI`` pin of chain 0 cut
     - ``scan_chains: FAIL chain 0 breaks after 174 registers``, exit 1
   * - scan shift
     - netlist with one flip-flop's ``SE`` tied low
     - ``scan_shift: chain 0 FAIL, 1160 registers, 132 of 256 bits wrong``,
       then ``SCAN FAIL``, exit 1
   * - scan shift
     - a database that does not exist
     - ``scan_shift: FAIL ... is missing``, exit 1
   * - four-state
     - RTL with the reset of the run bit removed
     - ``four_state: pix_ready is x at 44000 ps``, 500 unknown samples,
       ``FOUR STATE FAIL``, exit 1
   * - Vt share
     - database with every RVT cell swapped to SLVT
     - ``vt_share: FAIL SLVT 69.6% of standard cells, limit 32%``, exit 1

The testbench was run on a behavioural stand-in of the design with faults
planted, and failed on each: a stall that sends a fourth group, one flipped
result bit, ready outputs cleared one stage late, ``ref_ready`` open outside
a swath, ``pix_ready`` open in the flush, an abort that leaves a group
pending, and a core acknowledge cleared by ``rst_n``. The stand-in was not
kept.

Not covered by these checks: the scan shift simulation has no delays and
checks shift alone, not capture or ATPG. The four-state run covers both
resets together followed by idle inputs, and checks the control outputs
only.
