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
   * - utilization
     - placed database with every core cell master doubled in width
     - ``utilization: FAIL 77.4% of the core (placed, limit 60%)``, exit 1
   * - utilization
     - floorplan database with the same change
     - ``utilization: FAIL 71.7% of the core (floorplan, target 48 +/- 1%)``,
       exit 1
   * - clock tree
     - tree database with the leaf buffer
       ``clkbuf_4_12__f_u_neighbor_select.pair_clk[6]`` (BUFx16f, 25
       registers) swapped to HB1xp67
     - ``clock_tree: FAIL clk insertion delay 415.1 ps at SS, limit 400 ps``
       and ``FAIL clock tree at SS, 3 items failed``, exit 1
   * - clock tree
     - placed database with no tree
     - ``FAIL clk tree built, 250 clock pins on the port net``, exit 1
   * - clock tree, 1.2 GHz limits
     - the release 1.1 layout with its SPEF (``SPEED_GRADE=1g2``)
     - ``clock_tree: FAIL clk skew 80.1 ps over all registers at SS, limit
       80 ps`` and ``FAIL clock tree at SS, 1 items failed``, exit 1
   * - hold buffers
     - the release 1.1 logs with the global route count raised from 406 to
       1,406
     - ``hold_buffers: FAIL 1406 at global route and 6 in the ECO stage,
       1412 in all (at most 1000)``, exit 1
   * - stalled power
     - no speed grade given (``SPEED_GRADE`` unset)
     - ``stalled_power: FAIL SPEED_GRADE is '', not 1g0 or 1g2``, exit 1
   * - stalled power
     - tree database with the enables of all 84 clock gates tied high
     - ``BENCH FAIL: result mismatch in group 0 of line 0`` on the netlist,
       then ``stalled_power: FAIL bench on the netlist``, exit 1
   * - stalled power, utilization, clock tree
     - a database that does not exist
     - ``FAIL ... is missing``, exit 1
   * - abstract check
     - abstract LEF with the M7 obstruction 2.016 to 3.072 um widened to
       4.608 um, across a reserved band
     - ``abstract_check: FAIL 1 of 124 M7 obstructions over a reserved band;
       2.016 0.000 4.608 126.360 over band at 3.072`` and ``FAIL abstract
       check, 2 of 20 items failed``, exit 1
   * - abstract check
     - abstract LEF with ``PIN pix_valid`` removed
     - ``abstract_check: FAIL west edge, 261 pins on M4 and M6 in the
       table's order; pix_valid has no pin`` and ``FAIL abstract check, 1 of
       20 items failed``, exit 1
   * - hand-off views
     - FF Liberty model without ``pix_valid``
     - ``FAIL FF model lacks pin pix_valid``, exit 1
   * - hand-off views
     - extracted views asked of a database with global routes only
     - ``52985 signal nets have no detailed route, so nothing can be
       extracted``, exit 1
   * - fault injection
     - a fault list naming the main bench (``boundary_handler_tb``) for the
       ``enter`` fault of rtl/region_table.v line 77, and a second fault
       placed at line 76, which reads otherwise
     - all 11 runs ``BENCH PASS`` on the fault, ``fault 1
       (rtl/region_table.v:77): NOT CAUGHT``, ``fault 2
       (rtl/region_table.v:76): the line does not read ...; not applied``
       and ``fault injection: FAIL, 2 faults``, exit 1
   * - region table bench
     - RTL with bit 19 of a ``MATCH`` write dropped from ``enter``
       (rtl/region_table.v line 77, as ``make fault-injection`` applies it)
     - ``BENCH FAIL: register 0x122 reads 0x0070087a, expected
       0x0078087a``
   * - region table bench, swath part alone
     - the same RTL, with the bench's readback part removed in a scratch copy
     - ``BENCH FAIL: result group 100 of line 1 differs from the model;
       first at pixel 1600: mode 2, expected 3``
   * - region table bench, modes against the specification
     - a scratch copy of the bench whose right-only band of the long array
       is one pixel short
     - ``BENCH FAIL: model gives pixel 2407 of line 1 mode 2, the
       specification 0``

The testbench was run on a behavioural stand-in of the design with faults
planted, and failed on each: a stall that sends a fourth group, one flipped
result bit, ready outputs cleared one stage late, ``ref_ready`` open outside
a swath, ``pix_ready`` open in the flush, an abort that leaves a group
pending, and a core acknowledge cleared by ``rst_n``. The stand-in was not
kept.

The stalled-power ratio itself has not been seen above its limit on a
design that still passes the bench, since opening every clock gate breaks the
function first.

Not covered by these checks: the scan shift simulation has no delays and
checks shift alone, not capture or ATPG. The four-state run covers both
resets together followed by idle inputs, and checks the control outputs
only.
