route-7 and signoff-2: the flow from a clean checkout, and the whole sign-off run
=================================================================================

Run route-7 is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in a fresh
clone of commit 97d2882, with an empty HOME, on 15 cores (the detailed route
at 12 threads). The same stages up to the detailed route were also run in
the working build folder from the global route of run route-6; their logs
agree line for line with the clone's, apart from times and paths.

The clone's first ``make signoff`` stopped in the ECO stage. Commits 2bef644
and 95d3d3f changed only ``flow/eco.tcl``; after each the clone was pulled
and ``make signoff`` was run again in it, which redid the ECO stage alone,
since the inputs of every earlier stage were unchanged. Its sign-off run is
called signoff-2.

Detailed route
--------------

The detailed route of the tree of trial E (run route-6) ended clean in 6
passes and about 75 minutes at 12 threads, with a peak of 21.8 GB::

   [INFO DRT-0199]   Number of violations = 12722.
   [INFO DRT-0199]   Number of violations = 1162.
   [INFO DRT-0199]   Number of violations = 642.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 354479 um.
   Total number of vias = 491177.
   Design area 13043 um^2 56% utilization.

The stage's own report after extraction reads ``worst slack min -40.05``.
That figure comes from ``extract_parasitics`` in a session with SS and FF
both loaded, and is not used: the ECO stage, which reads the SPEF once for
each corner, and sign-off both read +1.9 ps. The cause of the difference
was not looked into.

ECO stage, first try (commit 2bef644)
-------------------------------------

Reading the routed SPEF gave 792 warnings of this kind::

   [WARNING STA-1652] build/boundary_handler/5_2_detail_route.spef line 434975, pin clock_sram_u_map0_u_ram:28 not found.

The clock tree stage gives each SRAM's clock buffer and the net it drives
the same name, so a SPEF reader takes the net's nodes, ``NAME:N``, for pins
of the buffer, and the four SRAM clock nets lose their RC. That commit
renamed such nets, extracted the database again in the ECO session, and
sized up the driver of the one slew miss::

   eco: extracted setup 34.1 ps, hold 1.9 ps, 1 slew and 0 capacitance misses
   eco: _60218_ AO21x1_ASAP7_75t_R sized to AO21x2_ASAP7_75t_R
   [INFO RSZ-0032] Inserted 1 hold buffers.
   eco: wires of 0 nets of new or resized cells removed, 15 nets to route

The slew miss was 325.2 ps against 320 ps, where an AO21x1 drives 20.2 fF
into ``u_neighbor_select.gen_stage2[7].left_q[0]``. ``repair_design`` saw
that net through wire-load models (EST-0027) and reported it repaired with
no change. The detailed route that followed treated every net as new::

   [INFO DRT-0184] Done with 225981 vertical wires in 7 frboxes and 171494 horizontal wires in 5 frboxes.
       Completing 100% with 1392901 violations.
       elapsed time = 00:30:48, memory = 22088.75 (MB).

and the stage then ended with a segmentation fault (make error 139). The
one difference from the ECO of run eco-1, whose first pass found 640
markers, is the extraction in the same session. Extraction rewrites the
wires, which is also why the detailed route stage writes its database
before it extracts.

ECO stage, second try (commit 95d3d3f)
--------------------------------------

The stage reads the routed SPEF again and renames the nets after reading it,
so that its own timing still lacks the four SRAM clock nets' RC and the
final database, the views and sign-off have them. A driver with a slew or
capacitance miss first takes a faster threshold voltage of the same cell,
whose footprint and pins are the same, so that no wire changes::

   eco: extracted setup 34.1 ps, hold 1.9 ps, 1 slew and 0 capacitance misses
   eco: _60218_ AO21x1_ASAP7_75t_R swapped to AO21x1_ASAP7_75t_L
   eco: after threshold voltage swaps, setup 34.1 ps, hold 1.9 ps, 0 slew and 0 capacitance misses
   eco: nothing to repair

With nothing left, the stage wrote the routed database with the swap as
``final.odb``. The resize path with its reroute did not run, so the
DRT-1231 retry is still untested on the router.

Sign-off run signoff-2
----------------------

``signoff run`` (version 1.6d) on the result::

   SIGNOFF FAIL boundary_handler (not signed off): 23 passed; failed: ir, slack, electrical; open: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

ir, slack and electrical failed only through their pending rows, which no
longer had a failure under them ("nothing fails under the pending row ...:
remove the row"); the rows were removed. The figures:

- ir: 1.1846% (8.29 mV) on VDD and 2.2887% (16 mV) on VSS, at most 3%.
- slack, func: setup +34.1 ps at SS, u_map_buffer.pipe_from_odd to
  u_reference_select.gen_lane[15].word[11]; hold +16.4 ps at SS, +14.4 ps at
  TT and +1.9 ps at FF, u_boundary_classifier.first to
  u_map_buffer.pipe_read; min period 0.843 ns at the SRAM clock pins.
- electrical: 0 pins over at any corner; worst slew 316.7 ps against 320 ps
  at SS, worst capacitance 21.87 fF against 23.04 fF at FF.
- clocks: port register skew 41.7 ps at SS (at most 50 ps, worst
  u_pixel_window.input_data[75]); clock slew at TT 78.3 ps against 60 ps on 6
  of 9,353 clock pins, worst u_reference_buffer.write_data[64] (open).
- power: 71.91 mW for the workload at TT; placement, routing, drc (on 50 of
  247 windows), lvs, equiv, rtl, gatesim, bench, mutants and coverage pass.
- size: 38,611 cells, buffers and ties aside.

With those three rows removed, ``signoff run signoff/boundary_handler.toml
-j 12 --record`` was run again in the clone on the same build (run
signoff-3)::

   SIGNOFF OPEN boundary_handler (not signed off): 26 passed; open: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

and wrote runs/signoff.csv. The items and figures of its report equal
those of signoff-2, apart from the RTL simulation time and the report paths.

The own checks of ``make signoff`` on the same database:

=================  ======  ==================================================
step               result  figure
=================  ======  ==================================================
scan-shift         pass    9 chains flushed
four-state         pass    6,500 samples over 500 cycles after reset, 0 unknown
stalled-power      pass    7.1% (2.60 of 36.56 mW of standard cells at TT)
vt-share           pass    SLVT 7.8% of 50,692 standard cells
utilization        pass    55.5% of the core
clock-tree         fail    see below
=================  ======  ==================================================

The own clock tree check (SPEF of the hand-off views)::

   clock_tree: FAIL clk skew 108.2 ps over all registers at SS, limit 100 ps
   clock_tree: FAIL clk SRAM clock within 33.0 ps of the register mean at SS, limit 30 ps
   clock_tree: PASS clk insertion delay 373.9 ps at SS, limit 400 ps
   clock_tree: FAIL clk skew 93.8 ps over all registers at FF, limit 70 ps
   clock_tree: PASS clk SRAM clock within 20.9 ps of the register mean at FF, limit 30 ps
   clock_tree: PASS clk insertion delay 249.7 ps at FF, limit 260 ps

Clock arrivals
--------------

A probe of the routed database (the same database before the one swap,
extracted with the platform's rules after the four nets were renamed) gave
these register latencies of ``clk``, in ps:

========  =====  =====  =====  =====  =====  =====  =====
corner    min    1%     5%     50%    95%    99%    max
========  =====  =====  =====  =====  =====  =====  =====
SS        265.7  269.1  280.5  303.2  333.7  348.1  373.9
FF        155.9  160.2  167.2  189.1  215.6  229.0  249.7
========  =====  =====  =====  =====  =====  =====  =====

The latest 41 registers hang on the nets of cluster balance delay chains
(``clock_delay_clk_1_*``) and on one leaf repeater (``clock_repeater_94678``);
the latest of all, u_reference_buffer.write_data[64], is also the pin with
the worst clock slew at TT. The earliest 41 hang on gated leaves of
``u_reference_select.pair_clk[5]`` and of the reference buffer's hold gate.
The delay chains were counted against placement estimates, in whole stages
of 25 ps, and after routing they overshoot: the next tree run should count
them on the global-route estimate and in smaller steps, and bring the
earliest gated leaves forward. That run has not been made.

Times
-----

In the clone: synthesis to the tree's start about 20 minutes on 3 cores,
the tree and the global route about 75 minutes, the detailed route 75
minutes, the ECO stage 5 minutes, GDS and views 10 minutes, and the
sign-off run 39 minutes beside the own checks.
