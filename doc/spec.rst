Boundary handler specification
==============================

The boundary handler takes one segment of a TDI sensor line, ``LANES`` pixels
a cycle, and tells the defect detector which reference each pixel must be
compared with. In array mode a pixel is compared with the pixels one cell
pitch ``P`` to either side. That comparison fails near the edge of a memory
array, so the block tracks the periodicity along the line, finds the edges,
and gives every pixel a two-sided, one-sided or die-to-die reference. It is
hardened as one flat ASAP7 macro, ``boundary_handler``, at 1.0 GHz, with a faster
grade at 1.2 GHz built from the same layout.

The ports, registers, resets and the rules that a user sees are given in the
interface description (*Boundary handler interface*). This document fixes the
function that the reference model and the RTL implement bit for bit, the
pipeline, and the floorplan and clocking.

Terms and sizes
---------------

A group is ``LANES`` pixels that enter in one cycle. Lane 0 holds the lowest
pixel index. A line is 256 groups, so pixel ``x`` of a line lies in group
``x / LANES`` at lane ``x % LANES``, and a line has ``256 * LANES`` pixels.
A swath is ``LINES`` consecutive lines that share one set of parameters.

.. list-table:: Sizes
   :header-rows: 1

   * - name
     - value at LANES = 16
     - rule
   * - ``LANES``
     - 16
     - 12 to 16, set by the SRAM word (128 bits) and trial synthesis
   * - ``D``
     - 4
     - ceil(64 / LANES), 6 at LANES = 12
   * - window
     - 9 groups, 144 pixels
     - 1 + 2D groups
   * - ``P``
     - 8 to 64
     - set per swath, reset value 8
   * - pixels a line
     - 4,096
     - 256 * LANES

Pixels are 8-bit unsigned. All arithmetic below is on unsigned integers wide
enough to hold the result.

Function
--------

Neighbours
~~~~~~~~~~

For pixel ``x`` of line ``n`` with value ``p(x)``, the left neighbour is
``x - P`` and the right neighbour is ``x + P``. A neighbour is valid only when
it lies inside the same line:

* ``vL(x) = (x >= P)``
* ``vR(x) = (x + P < 256 * LANES)``

The window holds the groups ``c - D`` to ``c + D`` around the group ``c``
under evaluation, so both neighbours of each of its pixels are inside it. The
window is a shift register that runs on across line boundaries. Group ``c``
is evaluated when group ``c + D`` has entered, where the groups that follow
the last group of a line are the first groups of the next line, and the
groups that follow the last line of a swath are ``D`` padding groups
(the flush). A neighbour that validity excludes is never used, whatever the
window holds in its place.

Region parameters
~~~~~~~~~~~~~~~~~

The region table has 16 entries. Entry ``r`` holds:

.. list-table::
   :header-rows: 1

   * - field
     - width
     - meaning
   * - ``first``, ``last``
     - 8 each
     - the groups that the entry covers, ``first <= g <= last``
   * - ``enable``
     - 1
     - entries 1 to 15 only
   * - ``care``
     - LANES
     - lanes whose match bits count in the totals
   * - ``tol``
     - 8
     - tolerance of the absolute difference
   * - ``need``
     - 0 to LANES
     - total that steps the confidence count up
   * - ``enter``, ``exit``
     - 4 each
     - lock thresholds

The region of group ``g`` is the lowest index ``r`` in 1 to 15 whose entry is
enabled and covers ``g``, and 0 if there is none. Entry 0 is the background:
its ``first``, ``last`` and ``enable`` are not used. Every pixel of a group
takes the parameters of the group's region, and the same group has the same
region on every line of a swath, because the table is constant while the
block is busy.

Match bits and totals
~~~~~~~~~~~~~~~~~~~~~

For pixel ``x`` in group ``g`` with region ``r``:

* ``mL(x) = vL(x) and |p(x) - p(x - P)| <= tol(r)``
* ``mR(x) = vR(x) and |p(x) - p(x + P)| <= tol(r)``

The totals of group ``g`` count the matched pixels whose lane is set in the
care mask:

* ``TL(g) = sum over lanes i of (mL(x) and care(r)[i])``
* ``TR(g)`` likewise with ``mR``

The match bits themselves do not depend on the care mask.

Confidence count and lock
~~~~~~~~~~~~~~~~~~~~~~~~~

Each side ``s`` (L or R) has a 4-bit count ``C`` and a lock ``K``. Both are 0
before group 0 of every line. For each group ``g`` in order, with the
region's ``need``, ``enter`` and ``exit``:

* ``U(s, g) = (T(s, g) >= need)``
* ``C(s, g) = min(C(s, g-1) + 1, 15)`` if ``U(s, g)``, else
  ``max(C(s, g-1) - 1, 0)``
* ``K(s, g) = 1`` if ``C(s, g) >= enter``, else ``0`` if
  ``C(s, g) <= exit``, else ``K(s, g-1)``

The set test comes first, so ``enter <= exit`` still gives a defined result.
A lock that falls (``K(s, g-1) = 1`` and ``K(s, g) = 0``) is a loss of
periodicity and adds one to the ``LOSSES`` register for each side that falls.

Effective lock
~~~~~~~~~~~~~~

The count starts from 0 on every line, so a lock sets only after ``enter``
groups have matched. To keep a one-sided band at the left edge of an array,
the lock is applied back along the run of matching groups that raised it. The
effective lock ``E(s, g)`` of line ``n`` is 1 when either holds:

* ``K(s, g) = 1``
* the lock rises at a later group ``h > g`` of the same line
  (``K(s, h-1) = 0`` and ``K(s, h) = 1``), and ``U(s, j) = 1`` for every
  ``j`` from ``g`` to ``h``

For example, with ``P = 8``, ``enter = 4`` and an array that starts at group
64 after a background that does not repeat, ``C(R)`` is 1, 2, 3 and 4 at
groups 64 to 67. The lock rises at 67, and groups 64 to 66 also get
``E(R) = 1``, so pixels 1024 to 1031 become right-only. ``E`` is complete
only at the end of the line, which is why it is applied when the line is
read, one line later.

A rise with ``U = 0`` (possible only with ``enter = 0``) marks no earlier
group.

Classifier
~~~~~~~~~~

Side ``s`` is usable for pixel ``x`` of group ``g`` when ``E(s, g) = 1`` and
``m(s, x) = 1``. The match bit already contains the validity of the
neighbour. The mode is:

.. list-table::
   :header-rows: 1

   * - code
     - mode
     - usable sides
   * - 0
     - two-sided
     - left and right
   * - 1
     - left-only
     - left
   * - 2
     - right-only
     - right
   * - 3
     - die-to-die
     - none

The confidence class of group ``g`` is ``min(C(L, g), C(R, g)) >> 2``.

Near a right array edge the last ``P`` pixels of the array fail their right
match at once, so they become left-only without waiting for the count to
decay. Near a left edge the first ``P`` pixels become right-only once the
right lock has risen, through the effective lock. A pixel inside a run that
never reaches ``enter`` stays die-to-die, which is always a valid reference.

Boundary maps
~~~~~~~~~~~~~

Line ``n`` writes one boundary map word per group, 8 bits per pixel, and the
lock bits ``E(L, g)`` and ``E(R, g)`` per group. Line ``n + 1`` reads them.
The stored pixel entry is:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 7
     - ``mL``
   * - 6
     - ``mR``
   * - 5:2
     - region
   * - 1:0
     - confidence class

The mode of pixel ``x`` of line ``n`` is formed from the stored match bits and
the lock bits of line ``n`` when they are read. Line ``n + 1`` is output with
the modes of line ``n``. Line 0 of a swath is die-to-die throughout, because
no earlier line of the swath exists.

Reference select
~~~~~~~~~~~~~~~~

For pixel ``x`` of line ``n`` with mode ``k`` taken from line ``n - 1``, the
reference is:

.. list-table::
   :header-rows: 1

   * - mode
     - reference
   * - 0
     - ``(p(x - P) + p(x + P) + 1) >> 1``
   * - 1
     - ``p(x - P)``
   * - 2
     - ``p(x + P)``
   * - 3
     - ``d(x)``, pixel ``x`` of reference line ``n``

The neighbours are those of line ``n``. A mode from line ``n - 1`` uses only a
side whose neighbour is valid, and validity depends on ``x`` alone, so the
selected neighbour is always inside line ``n``. Reference line ``n`` is the
previous die's line ``n``, which arrives on the reference input.

Result word
~~~~~~~~~~~

Each output group holds ``LANES`` result words of 22 bits, lane 0 in the low
bits:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 21:14
     - test pixel ``p(x)``
   * - 13:6
     - reference
   * - 5:4
     - mode
   * - 3:0
     - region of the group

Groups are output in input order, exactly ``256 * LINES`` of them for a
swath.

Swath control
-------------

A swath starts when the host sets the run bit while the block is idle. The
pixel input then discards groups until one arrives with ``pix_sol``. That
group is group 0 of line 0, and from then on the block counts groups: each
line is exactly 256 groups, and the swath exactly ``LINES`` lines. A
``pix_sol`` on any other group, or a line's first group without it, sets a
sticky error bit as that group enters the window, one enabled edge after its
transfer, and the group is still taken in its counted place.

When the last group of the last line has been accepted, ``pix_ready``
falls. The hardware clears the run bit as that group enters the window, one
enabled edge after the transfer, and the window is flushed with ``D`` padding
groups so that the last groups are evaluated. Padding groups are never
output. The block stays busy until the last result group has left the output
register.

The reference input accepts exactly ``256 * LINES`` groups in a swath, the
lines in order, and nothing outside a swath. Reference line ``n`` must be
complete in its buffer before pixel line ``n`` reaches the reference stage,
so the reference stream runs one line ahead of the pixels, and line 0 of a
swath waits until reference line 0 has been loaded.

Clearing the run bit during a swath aborts it: every group in the pipeline is
discarded, ``out_valid`` stays low, and the reference buffers, their flags,
the reference input FIFO and the line and group counters are cleared, whether
or not the pipeline is stalled at that time. The block is idle on the next
cycle.

Pipeline
--------

The block runs one group a cycle. Every pipeline register is gated by a copy
of ``enable_q``, so the whole pipeline advances or holds as one. The numbers
below are the stages at SS with LANES = 16, the same at both grades.

.. list-table::
   :header-rows: 1

   * - unit
     - work
     - stages
   * - ``pixel_window``
     - input register, group and line counters, window shift, flush
     - 1
   * - ``region_table``
     - table registers, lookup of the entering group
     - 2
   * - ``neighbor_select``
     - left and right 57-way slice selects as pipelined shifters
     - 3
   * - ``match_unit``
     - 32 absolute differences and compares, care mask, totals and ``U``
     - 3
   * - ``period_tracker``
     - counts and locks, one-cycle carry, run start of ``U``
     - 1
   * - ``boundary_classifier``
     - map word, effective lock bits
     - with the tracker
   * - ``map_buffer``
     - write line ``n`` and read line ``n - 1`` in one stage, readback
     - 1
   * - ``reference_buffer``
     - loader, input FIFO, two buffers, full flags, reader
     - 1
   * - ``reference_select``
     - mode from map word and lock bits, average, one-sided and die
       references
     - 1
   * - ``output_stage``
     - result register, ``out_valid``
     - 1

The region parameters of a group are looked up as it enters the window and
travel with it through every stage, so stalls and bubbles cannot misalign
them. At the match stage the tolerance and care registers are replicated for
every four lanes to cut their fan-out.

The confidence carry is a loop of one cycle. ``U`` is computed a stage
earlier, so the loop holds only the 4-bit saturating step, the two threshold
compares and the lock. The run start of ``U`` (the first group of the current
run of ``U = 1``) is kept beside each count. When a lock rises at group ``h``,
the lock bits of the groups from the run start to ``h`` are set in the line's
bank in the next cycle. Each side has two banks of 256 lock bits, one per
line parity, and a bank is cleared as its line starts.

The map for line ``n`` is written and the map for line ``n - 1`` is read in
the same stage for the same group, on the two different SRAMs, so a
single-port SRAM never serves both in one cycle. The same stage reads the die
pixels of the group from the reference buffer that holds line ``n``. The test
pixel and the two selected neighbours are carried from the match stage to
that stage.

Stall and enable
~~~~~~~~~~~~~~~~

``out_ready`` is registered once beside its pin (``ready_q``). ``ready_q`` and
the reference condition set ``enable_q``, which is copied once per lane pair
and for the control, the memories and ``pix_ready``. The copies keep a
synthesis attribute so that they are not merged. ``out_ready`` sampled low at
edge ``k`` clears ``enable_q`` at edge ``k + 1``, so the output register loads
at ``k`` and ``k + 1`` and holds from ``k + 2``. The result groups presented at
edges ``k``, ``k + 1`` and ``k + 2`` are the three that the detector's slack
allows. ``out_valid`` is cleared on every cycle without enable, so a held
group is not sent twice. No stage may be added on this path.

The reference condition holds the pipeline while the group at the reference
stage is group 0 of a line whose reference buffer is not yet full.

The clock gate of every stage opens when ``enable_q`` is set, during reset and
during an abort, so that every gated register takes its reset value in both.
The ready outputs and the pipeline's SRAM reads and writes stay low during
reset and abort. A reference write already in the loader's write register, or
a map readback accepted in the cycle before, can still take its SRAM in the
first such cycle, and neither reaches a result.

SRAM reads in flight
~~~~~~~~~~~~~~~~~~~~

The SRAM output is not held after a read, and it is unknown after a cycle in
which the SRAM is not enabled. A read issued at the last enabled edge before
a stall returns its word at the first stalled edge. A hold register per SRAM
pair catches that word at the first stalled edge and is selected at the
restart edge, and the capture register is gated with its stage.

Reference buffers
~~~~~~~~~~~~~~~~~

The loader writes a complete line into the buffer that is not being read,
with its own SRAM enable and clock gate driven by reference transfers, never
by ``enable_q``, so a stall can never stop the write that the pipeline waits
for. Each buffer has a full flag, set when its 256th group is written and
cleared when the reader leaves its group 255. A reference input FIFO of four
groups lets the stream run on while the reader has not yet released the
buffer. The loader's write register holds group 0 of the next line until the
buffer is released and writes it in the next cycle, and the reference
condition lets group 0 through when group 255 of its buffer is written in the
cycle before the read. A buffer is therefore refilled in exactly the 256
cycles in which the other one is read, so a stream at one group a cycle loses
no cycle at a swap, and a single-port SRAM is never read and written in one
cycle. The loader stops after ``LINES`` lines.

Timing budgets
~~~~~~~~~~~~~~

The block has two speed grades, 1.0 GHz and 1.2 GHz (833 ps), from one
layout, one GDS and one set of views. The grade sets the core period and the
port budgets below. The configuration clock, the register port, scan shift,
the uncertainty, the derates and every other limit are the same in both.

==================================  ============  ============
Port budget (outside the block)     1.0 GHz       1.2 GHz
==================================  ============  ============
``pix_`` inputs                     400 ps        333 ps
``ref_`` inputs                     500 ps        500 ps
``out_ready``                       550 ps        458 ps
result outputs and ``pix_ready``    450 ps        375 ps
``ref_ready``                       450 ps        450 ps
==================================  ============  ============

The pixel, ``out_ready`` and result budgets keep their share of the period
(40, 55 and 45%), since the front end and the detector beside the block run
at the same clock. The reference keeps 500 ps in and 450 ps out at 1.2 GHz,
since the frame store is farther out and the flight time of its route does
not shrink with the clock. That leaves 333 ps inside the block for the
reference inputs. The functional SDC takes the grade from the environment
variable ``SPEED_GRADE`` (``1g0`` or ``1g2``), and the flow builds the layout
with the 1.2 GHz grade, whose budgets are the tighter ones everywhere.

The budgets below are for SS (0.63 V, 100 C) with LVT scan flip-flops
(SDFH), 30 ps of setup uncertainty and 5% OCV on cells and wires. The SDFH
clock-to-output is 70 to 110 ps with its load and its setup time 25 to 55 ps,
as the placed timing reports give them.

.. list-table::
   :header-rows: 1

   * - path
     - 1.0 GHz
     - logic and wire
     - 1.2 GHz
     - logic and wire
   * - register to register
     - 1000 - 30 - 85 - 40 - 40 (OCV)
     - about 805 ps
     - 833 - 30 - 85 - 40 - 34 (OCV)
     - about 645 ps
   * - ``pix_`` input to its register
     - 1000 - 400 - 30 - 40 - 25 (OCV)
     - about 505 ps
     - 833 - 333 - 30 - 40 - 21 (OCV)
     - about 410 ps
   * - ``ref_`` input to its register
     - 1000 - 500 - 30 - 40 - 20 (OCV)
     - about 410 ps
     - 833 - 500 - 30 - 40 - 13 (OCV)
     - about 250 ps
   * - ``out_ready`` to ``ready_q``
     - 1000 - 550 - 30 - 40 - 20 (OCV)
     - about 360 ps
     - 833 - 458 - 30 - 40 - 15 (OCV)
     - about 290 ps
   * - register to an output
     - 1000 - 450 - 30 - 85 - 15 (OCV)
     - about 420 ps
     - 833 - 375 - 30 - 85 - 17 (OCV)
     - about 325 ps
   * - SRAM read to a register
     - 1000 - 30 - 240 - 40 - 35 (OCV)
     - about 655 ps
     - 833 - 30 - 240 - 40 - 26 (OCV)
     - about 495 ps
   * - register to a clock gate's enable
     - 1000 - 30 - 85 - 55 - 100 - 35 (OCV)
     - about 695 ps
     - 833 - 30 - 85 - 55 - 100 - 27 (OCV)
     - about 535 ps

A clock gate clone takes its clock one or two stages above its registers,
about 100 ps before them at SS, and the ICGx1 needs 55 ps of setup on its
enable, so the gating check has the smallest budget of the register paths.
The global route and ECO stages list the worst gating paths among their
setup paths by class.

The SRAM clock-to-output is 218 ps in its typical-only view and 240 ps with
the 10% derate that stands in for a slow corner. Every port register stands
beside its pin, so each port budget holds only the pin-to-register wire and
the input buffer. Each SRAM input needs about 35 ps more hold at FF, which one
or two delay cells per input in the channel provide.

The Liberty tables of the cells end at an input transition of 320 ps, and a
data net that slow spends a third of the cycle in transition while its delay
is read from the edge of the tables. Data nets are therefore held to 250 ps
at every corner, a quarter of the 1.0 GHz cycle and 30% of the 1.2 GHz one.
The limit is not tightened at 1.2 GHz, because the slew of each net is
already counted in its delay and the tables' index stays 70 ps away. Clock nets are held to 85 ps, which
is the SS equivalent of the 60 ps clock pin limit at TT, since the buffers'
output transitions at SS are 1.45 times those at TT for the same load. Both
limits stand in the SDC of each mode, so that every repair step and the
electrical check read them. The repair steps leave clock nets alone, so
the clock tree stage holds them itself, on a global route of its own: it
sizes each tree cell to 70 ps at SS and copies a cell still over 80 ps, and
the global route stage stops on any clock net over 85 ps after its repairs.
The 15 ps below the limit covers the change between the tree stage's route
and the global route stage's (up to 17 ps on one buffer net in trial R8 of
run hold-3).

================================  ==========  ==========================
Limit                             Value       Reason
================================  ==========  ==========================
Data transition, every corner     250 ps      inside the tables' index
Clock transition, every corner    85 ps       60 ps at TT, scaled to SS
Hold slack at sign-off, SS, FF    5 ps        top-level timing margin
================================  ==========  ==========================

Hold is closed with 5 ps of slack at SS and FF on extracted parasitics, since
a flat timing run of the top reads a block's internal hold a few ps worse
than the block alone. The flow repairs hold to 5 ps at the clock tree, to
10 ps at global route, and to 5 ps again in the ECO stage on the routed
parasitics of each corner. The 5 ps added at global route is the spread
between that stage's estimate and the extraction at FF, where hold binds
(1% of the scan paths read more than 5.2 ps less at sign-off). Hold repair
uses the HB4xp67 delay cell, which gives 34 ps at FF against 13 ps for a
BUFx2.

.. include:: floorplan.rst
