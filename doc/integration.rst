Boundary handler integration notes
==================================

The boundary handler is delivered as a hard ASAP7 macro, ``boundary_handler``,
with its own clock tree, power grid and scan chains. The processor places
eight of them, one for each 4,096-pixel segment of the sensor line. Each
instance takes pixel and reference groups on its west edge, sends result
groups from its east edge, and is configured through the register port on
its north edge. The function and the port rules are given in the *Boundary
handler specification* and the *Boundary handler interface*.

Figures are taken from the release run of release 1.2 (commit 27fcc81),
which is the routed layout and its sign-off runs, unless another run is
named. The block is signed off at both grades: ``SIGNOFF PASS
boundary_handler`` (1.0 GHz) and ``SIGNOFF PASS boundary_handler_1g2``
(1.2 GHz), on one layout.

Outline and pins
----------------

The macro is a rectangle of 189.54 by 126.36 um, with its
origin at the lower left corner. The core is inset by 1.08 um on every side
(187.38 by 124.20 um) and is 52.6% utilized. The four SRAMs
stand on the south edge.

Every signal pin lies on the die edge, 0.2 um deep, and is reached from
outside the macro on its own layer.

=====  ======  ====  ================================================
Edge   Layers  Pins  Ports
=====  ======  ====  ================================================
West   M4, M6  261   ``ref_*`` in the south half, ``pix_*`` above it
East   M4, M6  354   ``out_data``, with ``out_valid`` and ``out_ready``
                     at the centre
North  M5      102   ``clk``, ``cfg_clk``, resets, register port, scan
=====  ======  ====  ================================================

The order along each edge, the pitch and the alternation between M4 and M6
are given in the specification, section *Pins*. ``clk`` is at the centre of
the north edge. Because the pins lie on the west and east edges, two
instances cannot abut there, and the top needs a routing channel between
neighbours.

The supply pins ``VDD`` and ``VSS`` are vertical M9 straps, 1.6 um wide, one
every 12.288 um for each net and alternating between the nets. They span the
core height and stay inside the 1.08 um margin, so they do not reach the die
edge. The abstract gives their exact positions.

Data ports and throughput
-------------------------

Both inputs are valid/ready ports on ``clk``. The block takes one group of
16 pixels a cycle and sends one result group a cycle. At one group a cycle
on both inputs, a line of 256 groups takes 256 cycles (bench
figure ``line_cycles``), which is 16 pixels a cycle at either grade. The reference
stream must run one line ahead of the pixels, so line 0 of a swath waits
until its reference line has been loaded.

``out_ready`` is a stop request with slack, not a strict handshake. Every
cycle with ``out_valid`` high sends one group. If ``out_ready`` is first
sampled low at edge ``k``, the groups sent at edges ``k``, ``k + 1`` and
``k + 2`` are the last, so the detector must hold at least three entries of
slack. The bench measured three groups (figure
``stall_groups``).

The top must meet the specification's port budgets for its grade. Each is
the delay outside the block, counted from the mean clock arrival at the
block's registers (see *Clocks*). One layout serves both grades. The 1.2 GHz
grade keeps the reference budgets of 1.0 GHz, since the frame store's route
does not shrink with the clock.

========================================  =======  =======  ===========================
Ports                                     1.0 GHz  1.2 GHz  Outside the block
========================================  =======  =======  ===========================
``pix_data``, ``pix_sol``, ``pix_valid``  400 ps   333 ps   arrival after the clock edge
``ref_data``, ``ref_valid``               500 ps   500 ps   arrival after the clock edge
``out_ready``                             550 ps   458 ps   arrival after the clock edge
``out_data``, ``out_valid``,              450 ps   375 ps   required before the next edge
``pix_ready``
``ref_ready``                             450 ps   450 ps   required before the next edge
register port, on ``cfg_clk``             2.0 ns   2.0 ns   each way
========================================  =======  =======  ===========================

The minimum input and output delays are 0 from the same clock arrival. Every
port is registered beside its pin, with no logic between the pin and the
first or last flip-flop.

Clocks
------

``clk`` is the core clock, 1.0 or 1.2 GHz by grade. It clocks 9,276 registers and the four
SRAMs through the block's own tree, which the top must treat as a sink with
insertion delay. The tree reaches 364 clock gates (the RTL's 84, each cloned
by the flow near its registers) and 1,122 leaf buffers. The register
latencies, taken midway between early and late arrival, are:

======  =========  =========  =========
Corner  Earliest   Mean       Latest
======  =========  =========  =========
SS      215.2 ps   253.3 ps   280.2 ps
FF      132.4 ps   154.7 ps   173.9 ps
======  =========  =========  =========

The top's tree should balance the block's ``clk`` pin earlier than its own
flip-flops by about the block's mean latency, so that the block's registers
and those of the neighbouring logic see the same edge. The port budgets above
count from the register of the block whose latency is nearest the mean, not
from the pin. If the top's clock at the pin does not line up the block's mean
latency with its own registers, the difference is taken from or added to
every port budget. The own clock tree check (``make clock-tree``) prints
the mean at each corner, and the timing models give the earliest and latest
insertion as their clock tree path.

Inside the block the skew over all registers is 65.0 ps at SS and 41.4 ps at
FF, within the specification's 80 and 56 ps of the faster grade, and no port
register lies more than 27.3 ps from the register mean at SS, against the
41.7 ps that sign-off allows at 1.2 GHz. The SRAM clocks lie within 22.8 ps
of the register mean at SS, ahead of it, and 6.0 ps at FF.

``cfg_clk`` is the 200 MHz register port clock and is asynchronous to
``clk``. It clocks 77 registers, with an insertion delay of 73.1 to 83.3 ps
at SS and 44.2 to 54.1 ps at FF. The top needs no phase or skew relation
between the two clocks, because every crossing passes a synchronizer inside
the block. The block's constraints bound each crossing to one core period
(1.0 ns or 833 ps) and take no hold check on it, and the top must carry the
same two exceptions for any path that it times through the block's
netlist.

Both clocks must run while either reset is asserted, because the reset
synchronizers assert synchronously.

Resets
------

Each reset is active low, is asserted at any time and reaches only the
synchronizer of its own domain. The wire from each reset pin to its
synchronizer is bounded to one core period inside the block. The minimum lengths and
effects below are those of the interface description, section *Resets*.

.. list-table::
   :header-rows: 1
   :widths: 14 26 30 30

   * - Reset
     - Minimum length
     - Alone, it clears
     - Alone, it leaves
   * - ``rst_n``
     - low at 2 rising edges of ``clk``
     - the pipeline, counters, registers and region table, the reference
       buffers and FIFO, ``pix_ready``, ``ref_ready`` and ``out_valid``
     - the register port and the SRAM contents. A register request pending
       across it is served once after it.
   * - ``cfg_rst_n``
     - low at 4 rising edges of ``cfg_clk`` and 2 of ``clk``
     - both halves of the register port and ``cfg_ack``. A request that
       the host lowers during it is lost. One that the host still holds
       after it is served again as a new request, so a write can take
       effect twice.
     - every core register, the pipeline and the SRAM contents

The ready outputs are low at every edge at which the logic behind them is in
reset, and stay low after ``rst_n`` until the host sets the run bit. After a
core reset the reference source must restart at line 0 of the swath.

Power
-----

The top connects every ``VDD`` and ``VSS`` strap of the macro on M9. The
abstract has no M9 obstruction, so the top's own vertical M9 straps can run
over the macro's pins at the same positions, or M9 stubs can reach them
from the north and south edges. Inside the block the grid steps down from
M9 through an M8 mesh, M7 straps between the reserved bands, and M6 and M5
straps to the M1 and M2 rails.

With ideal supplies at every M9 pin shape, the block's static drop is 5.87 mV
on ``VDD`` and 8.21 mV on ``VSS`` at 1.0 GHz (0.84% and 1.17% of 0.70 V),
with the workload's activity and 6 mW for each SRAM, and 7.03 mV and
9.84 mV at 1.2 GHz (1.00% and 1.41%), with 7.2 mW for each SRAM. The drop of
the top's grid down to these pins adds to it. If the specification's 3% per
rail is to hold from the chip's supply to the cells at either grade, the
top's share at the block's pins is at most 13.9 mV (1.99%) on ``VDD`` and
11.1 mV (1.59%) on ``VSS``. The block draws 61.7 mW at full load with its
SRAMs at TT at 1.0 GHz (about 88 mA) and 73.9 mW at 1.2 GHz (about
106 mA). Stalled, its standard cells draw 3.44 mW against 26.53 mW at full
load at 1.0 GHz and 4.09 mW against 31.79 mW at 1.2 GHz (12.9% at both,
limit 18%), since the tree above the clock gates keeps switching.

Routing over the block
----------------------

The top routes the result buses of the neighbouring channels over the
macro on M7, in reserved bands. A band covers 8 of every 24 tracks of the
platform's M7 grid (offset 0.016 um, pitch 0.064 um from the macro's left
edge), from the first track on, over the full die height. A band is
0.48 um wide and the bands repeat every 1.536 um, so band ``k`` spans
x = 1.536 k to 1.536 k + 0.48 um. At this width the rule
gives 124 bands with 992 of the 2,962 M7 tracks (33.5%). The bands lie on the
top's M7 tracks only when the macro's left edge falls on the same grid, so
with the platform's track grid at the top and the macro in R0 or MX, its x
origin must be a multiple of 0.064 um.

Apart from the bands, every layer below M9 is closed to the top. The abstract
obstructs M1 to M6 and M8 over the whole macro, and M7 over the gaps between
the bands, where the block's own M7 wires and power straps run. M9 is free
outside the supply pins.

The signal pins lie under the whole-layer obstructions of their own layers.
OpenROAD's detailed router reaches such pins from the edge of the macro. A
probe that placed a development abstract (written from the placed database)
in an empty top and routed three nets to ``pix_valid`` (west, M6),
``cfg_req`` (north, M5) and ``out_valid`` (east, M4) connected all three with
no violation left. The probe was not kept. A router that needs cut-outs
around pins in the obstructions has not been tried.

Scan
----

Every flip-flop is a scan flip-flop, and the clock gates take ``scan_en`` as
their test enable. There are nine chains. Chains 0 to 7 are on ``clk`` and
hold 1,158 to 1,161 registers each, and chain 8 is on ``cfg_clk`` with 77
registers (the clock tree reorders the chains but keeps their registers). Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``, both on
the north edge. The scan cells have only an inverted output, so a chain
inverts its data at every register.

In shift mode both clocks run at 10 ns (100 MHz) with ``scan_en`` held at 1,
and every port has 2.0 ns of the period outside the block. ``scan_en`` must
be 0 in functional mode. The shift simulation flushed all nine chains on the
routed netlist. Capture and ATPG patterns have not been made
or simulated.

Hand-off views
--------------

``make views`` writes the views with flow/views.tcl from the final database
and checks them with flow/views_check.tcl. The GDS is written separately by
flow/gds.py.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - View
     - How it is made
     - What it rests on
   * - abstract LEF
     - ``write_abstract_lef -bloat_occupied_layers``, with its obstruction
       section replaced so that M7 is blocked only between the reserved
       bands and M9 holds nothing but the supply pins
     - the database's pins, grid and band obstructions
   * - netlist
     - ``write_verilog`` without the cells that have only supply pins (tap,
       filler and decap cells)
     - the final database, without supply ports
   * - SPEF
     - ``extract_parasitics`` with the platform's extraction rules, refused
       when any signal net lacks a detailed route
     - the platform's rules, which hold one process corner, so the same SPEF
       serves SS and FF
   * - SDC, func at 1.0 GHz, func at 1.2 GHz (``boundary_handler_1g2.sdc``)
       and shift
     - each mode and grade read in a session of its own on the built tree and
       written with ``write_sdc``
     - the reference pins of the port budgets resolved to registers of this
       netlist, so they are usable only with the block's netlist
   * - Liberty, SS and FF
     - ``write_timing_model`` at one corner a session, from the func
       constraints without the driving cell, with the supply pins removed
       and the area set to the die
     - the SPEF above, the typical-only SRAM view, and no OCV or SRAM
       derate

The abstract is checked against the floorplan by scripts/abstract_check.py,
which flow/views_check.tcl runs. It derives the reserved bands from the
platform's M7 tracks and the rule above, and fails on any M7 obstruction over
a band or any gap left open. It requires M1 to M6 and M8 to be obstructed
over the whole macro, a pin for every port of the written netlist with the
netlist's direction, on the edge and layers and in the order of the
specification's pin table, and ``VDD`` and ``VSS`` on M9 alone.
views_check.tcl also holds the pins of both timing models to those of the
abstract.

Timing model
------------

The SS and FF models are for top-level timing of the ports against the
block. Input pins carry scalar setup and hold constraints to the rising edge
of ``clk`` (or ``cfg_clk``), measured at the pin and including the block's
clock insertion. Outputs carry one clock-to-output table over load, from the
``clk`` pin edge. With ``T`` the mean register latency of ``clk`` at that
corner, 30 ps of setup and 10 ps of hold uncertainty and the minimum port
delays of 0, the specification's budgets set the limits in the table.

The figures are produced by ``python3 scripts/liberty_table.py
build/boundary_handler/views --grade G --mean SS=T --mean FF=T``, with ``G``
the grade (``1g0`` or ``1g2``) and ``T`` taken from ``make clock-tree``. The
script reads both models, takes the worst pin of each group over rise and
fall, and evaluates the output tables at the 10 fF load of the func
constraints. The table gives each figure in ps with its limits at 1.0 and
1.2 GHz in parentheses, for the views of the release 1.2 run, where ``T``
is 253.3 ps at SS and 154.7 ps at FF. The models are the same for both
grades. Every figure is an estimate, because the models rest on the
typical-only SRAM view and the single-corner extraction rules, and hold no
OCV derate. Without the 5% OCV that sign-off applies, the room read from the
models is larger than the sign-off port budgets show.

.. list-table:: Port timing of the models against the specification's budgets
   :header-rows: 1
   :widths: 24 18 14 14 15 15

   * - Ports
     - Model figure
     - Limit, 1.0 GHz
     - Limit, 1.2 GHz
     - SS (estimate)
     - FF (estimate)
   * - ``pix_data``, ``pix_sol``, ``pix_valid``
     - setup
     - 570 - T
     - 470 - T
     - 10.9 (316.7 / 216.7)
     - -35.2 (415.3 / 315.3)
   * - ``pix_data``, ``pix_sol``, ``pix_valid``
     - hold
     - T - 10
     - T - 10
     - 156.4 (243.3)
     - 108.0 (144.7)
   * - ``ref_data``, ``ref_valid``
     - setup
     - 470 - T
     - 303 - T
     - 6.3 (216.7 / 49.7)
     - -36.9 (315.3 / 148.3)
   * - ``ref_data``, ``ref_valid``
     - hold
     - T - 10
     - T - 10
     - 156.6 (243.3)
     - 109.8 (144.7)
   * - ``out_ready``
     - setup
     - 420 - T
     - 345 - T
     - -43.6 (166.7 / 91.7)
     - -53.4 (265.3 / 190.3)
   * - ``out_ready``
     - hold
     - T - 10
     - T - 10
     - 86.4 (243.3)
     - 74.9 (144.7)
   * - ``out_data``, ``out_valid``, ``pix_ready``
     - clock to output at 10 fF
     - 520 + T
     - 428 + T
     - 495.3 (773.3 / 681.3)
     - 288.6 (674.7 / 582.7)
   * - ``ref_ready``
     - clock to output at 10 fF
     - 520 + T
     - 353 + T
     - 536.4 (773.3 / 606.3)
     - 296.3 (674.7 / 507.7)
   * - ``clk``
     - clock tree path, earliest to latest
     -
     -
     - 201.9 to 285.2
     - 125.7 to 183.1

Estimates and omissions
-----------------------

The platform's SRAM Liberty view is typical only. The block's constraints
derate it by 10% at SS and FF, but the timing models hold no derate, so every
model figure and every block figure that involves an SRAM path or the SRAM
clock pins is an estimate. The extraction rules hold one process corner, so
the SS and FF parasitics are the same and the corner models differ only in
the cells.

The views leave out the following, which the top must take from elsewhere
or do without:

- Minimum output delays. OpenSTA writes the late clock-to-output delay
  alone, so a hold check at the top on a block output against the FF model
  is optimistic by the difference between the early and late paths.
- Shift mode. The models come from the func constraints, in which
  ``scan_en`` is held at 0, so ``scan_en`` has no arc and shift timing at
  the top needs the netlist, the SPEF and the shift SDC.
- OCV. The model writer sets the derates aside.
- Power. The models hold no leakage or internal power, so the top takes
  the block's power from the figures under *Power*.
- Antenna data. The abstract carries no antenna figures, because the kit
  defines no antenna rules.
- Physical-only cells and supply ports in the netlist, so a top-level LVS
  needs the GDS.
- Input slew. The models are made without a driving cell, so their setup
  and hold figures assume a sharp edge at the pin and do not change with the
  slew that the top delivers.
