Boundary handler interface
==========================

This is what the boundary handler shows at its ports and registers. The
function behind it is given in the specification (*Boundary handler
specification*). Every port is registered in its own clock domain, with no
logic between the pin and the first or last flip-flop.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``cfg_clk``
     - in
     - 1
     -
     - register port clock, 200 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - register port reset, active low
   * - ``pix_data``
     - in
     - 8 x LANES
     - clk
     - pixel group, lane 0 in bits 7:0
   * - ``pix_sol``
     - in
     - 1
     - clk
     - the group is the first of a line
   * - ``pix_valid``, ``pix_ready``
     - in, out
     - 1
     - clk
     - pixel handshake
   * - ``ref_data``
     - in
     - 8 x LANES
     - clk
     - reference group (previous die), lane 0 in bits 7:0
   * - ``ref_valid``, ``ref_ready``
     - in, out
     - 1
     - clk
     - reference handshake
   * - ``out_data``
     - out
     - 22 x LANES
     - clk
     - result group, lane 0 in bits 21:0
   * - ``out_valid``
     - out
     - 1
     - clk
     - a result group is sent in this cycle
   * - ``out_ready``
     - in
     - 1
     - clk
     - the detector can take more groups
   * - ``cfg_req``, ``cfg_write``
     - in
     - 1
     - cfg_clk
     - register request, 1 for a write
   * - ``cfg_addr``
     - in
     - 12
     - cfg_clk
     - register address, one 32-bit register per address
   * - ``cfg_wdata``
     - in
     - 32
     - cfg_clk
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - cfg_clk
     - register acknowledge
   * - ``cfg_rdata``
     - out
     - 32
     - cfg_clk
     - read data, valid while ``cfg_ack`` is high
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9
     - both
     - scan chains 0 to 7 on ``clk``, chain 8 on ``cfg_clk``

The result word layout and the mode codes are given in the specification
under *Result word* and *Classifier*.

Pixel and reference inputs
--------------------------

Both are valid/ready ports. A transfer happens on a rising edge of ``clk``
at which valid and ready are both high. The source must hold its data and
valid until the transfer. The block may lower ready at any edge.

``pix_ready`` is low during reset, while no swath is running, while the
pipeline is stalled, and during the flush after the last line. It falls so
that the group after the last group of a swath is never taken, even when
``pix_valid`` stays high across two swaths: that group stays on the port
until the next swath starts.

``ref_ready`` is low during reset, outside a swath, after the swath's
``256 * LINES`` reference groups have been taken, and while the reference
FIFO and both buffers are full. The reference stream has no line marker. At
each run set, and after a core reset, the reference source must start again
at group 0 of line 0 of the swath and hold that group until it is taken.

Result output
-------------

``out_ready`` is a stop request with slack, not a strict handshake. Every
cycle with ``out_valid`` high sends one group, whatever ``out_ready`` is. If
``out_ready`` is first sampled low at edge ``k``, at most three groups are
sent at edges ``k`` and later (those at ``k``, ``k + 1`` and ``k + 2``), and
none after that up to and including the edge at which ``out_ready`` is next
sampled high.

At one group a cycle on both inputs, with ``out_ready`` high and the
reference stream one line ahead, a line takes 256 cycles.

Register port
-------------

The port is a four-phase handshake on ``cfg_clk``:

1. The host drives ``cfg_addr``, ``cfg_write`` and ``cfg_wdata`` and raises
   ``cfg_req``, and holds all four until ``cfg_ack`` rises.
2. The core performs the access once, raises ``cfg_ack`` and presents
   ``cfg_rdata`` with it. A write returns 0 on ``cfg_rdata``. Outside a port
   reset, ``cfg_rdata`` changes only at the edge at which ``cfg_ack`` rises.
3. The host lowers ``cfg_req``.
4. ``cfg_ack`` falls. The host may start the next request only after it has
   seen ``cfg_ack`` low.

Every register is 32 bits. Bits that are not listed read 0 and ignore writes.
An address that is not listed reads 0 and ignores writes, without an error.

.. list-table:: Registers
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``CONTROL``
     - RW
     - 0
     - bit 0 ``run``
   * - 0x001
     - ``STATUS``
     - RO
     - 0
     - bit 0 ``run``, bit 1 ``busy``
   * - 0x002
     - ``ERROR``
     - RW1C
     - 0
     - sticky bits, cleared by writing 1: bit 0 ``busy_write``, bit 1
       ``range``, bit 2 ``sol_extra``, bit 3 ``sol_missing``, bit 4
       ``read_busy``
   * - 0x003
     - ``PERIOD``
     - RW
     - 8
     - bits 6:0 ``P``, 8 to 64
   * - 0x004
     - ``LINES``
     - RW
     - 1
     - bits 15:0, lines in a swath, 1 to 65,535
   * - 0x005
     - ``POSITION``
     - RO
     - 0
     - bits 7:0 next group, bits 23:8 next line, to enter the window (a
       group that a stall holds in the input register is not yet counted),
       cleared at run set; after the last group, group 0 of line ``LINES``
   * - 0x006
     - ``LOSSES``
     - RO
     - 0
     - bits 15:0 falling locks in the current or last swath, saturating,
       cleared at run set
   * - 0x100 + 4r
     - ``RANGE[r]``
     - RW
     - 0
     - bits 7:0 ``first``, bits 15:8 ``last``, bit 16 ``enable``
   * - 0x101 + 4r
     - ``CARE[r]``
     - RW
     - all ones
     - bits LANES-1:0 care mask
   * - 0x102 + 4r
     - ``MATCH[r]``
     - RW
     - see below
     - bits 7:0 ``tol``, bits 12:8 ``need``, bits 19:16 ``enter``,
       bits 23:20 ``exit``
   * - 0x800 to 0xFFF
     - ``MAP``
     - RO
     - unknown
     - map readback, see below

Bits outside the listed fields read as 0, and writing them has no effect. No
register has a field above bit 23, so ``cfg_wdata`` bits 31 to 24 are never
used.

``r`` is the region entry, 0 to 15. ``MATCH[r]`` resets to ``tol`` 0,
``need`` LANES, ``enter`` 4 and ``exit`` 1. The ``RANGE`` fields of entry 0
are stored and read back but not used.

Access rules
~~~~~~~~~~~~

The block is busy while ``run`` is set or any group remains in the pipeline.

.. list-table::
   :header-rows: 1

   * - access
     - while idle
     - while busy
   * - write ``CONTROL`` with ``run`` = 1
     - starts a swath
     - refused, sets ``busy_write``
   * - write ``CONTROL`` with ``run`` = 0
     - no effect
     - aborts the swath if ``run`` is set, no effect in the tail after the
       hardware has cleared ``run``
   * - write ``PERIOD``, ``LINES``, ``RANGE``, ``CARE``, ``MATCH``
     - written, or refused with ``range`` if out of range
     - refused, sets ``busy_write``
   * - write ``STATUS``, ``POSITION``, ``LOSSES`` or ``MAP``
     - no effect
     - no effect
   * - read ``MAP``
     - returns the entry
     - returns 0, sets ``read_busy``
   * - any other read
     - returns the register
     - returns the register

A refused write leaves the register unchanged. ``PERIOD`` is out of range
outside 8 to 64, ``LINES`` at 0, and ``MATCH`` when ``need`` exceeds LANES.

When the host sets ``run`` in the cycle in which the hardware clears it at
the end of a swath, the block is still busy in that cycle, so the write is
refused and sets ``busy_write``. The host must wait for ``busy`` to fall.

A write to ``ERROR`` clears the bits written as 1. An error that the hardware
raises in the same cycle stays set.

Map readback
~~~~~~~~~~~~

While the block is idle, the maps hold the last two lines of the previous
swath. Address bit 10 selects the line (0 for the last line, 1 for the line
before it), bits 9:2 the group, and bits 1:0 the word, which holds lanes
``4w`` to ``4w + 3`` with lane ``4w + k`` in bits ``8k + 7`` to ``8k``. Words
beyond the lanes read 0. Each lane reads:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 7:6
     - mode, as the next line would use it
   * - 5:2
     - region
   * - 1:0
     - confidence class

After a reset, or when the swath had a single line, a map that no line of the
last swath wrote reads an unknown value, and after an abort until a swath ends
without one, the readback is not specified.

Resets
------

Each reset is asserted from outside at any time and reaches only a
synchronizer in its own domain. The synchronizers are scan flip-flops with
synchronous assertion, so both clocks must run during reset. Outside reset
either clock may stop and restart. A register access then waits until both
run.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
     - leaves
   * - ``rst_n``
     - low at 2 rising edges of ``clk``
     - the pipeline, counters, registers and region table (to their reset
       values), reference buffers and FIFO, ``pix_ready``, ``ref_ready``,
       ``out_valid``
     - the register port, SRAM contents
   * - ``cfg_rst_n``
     - low at 4 rising edges of ``cfg_clk`` and 2 of ``clk``
     - both halves of the register port, ``cfg_ack``
     - every core register, the pipeline, SRAM contents

The core reset passes a three-stage synchronizer. The ready outputs are
cleared from its second stage and the rest of the core from its third, so a
ready output is low at every edge at which the logic behind it is in reset.
If ``rst_n`` is first sampled low at edge ``e``, the ready outputs are low
after edge ``e + 2`` and the rest of the core is reset at edge ``e + 3``. If
it is first sampled high at edge ``f``, the core leaves reset at edge
``f + 3``. No transfer
takes place at the pixel or reference port while the core is in reset, and
the readies stay low after it until the host sets ``run``.

``cfg_rst_n`` passes a two-stage synchronizer in each domain. The core half
of the port (acknowledge and held read data) is reset
from the ``clk`` copy, and never by ``rst_n``. The port reset must be twice as
long as the core reset because ``cfg_ack`` falls only two edges after the
reset is sampled. A reset of two edges would end while an acknowledge from
before it is still visible, and a request raised right after it would take
that acknowledge for its own. After a reset, each half of the port waits
until it has seen the other half's request or acknowledge low before it acts
on a new one.

Register transfers across a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - event
     - outcome
   * - ``rst_n`` during a transfer
     - The core performs no access while in reset. A request pending across
       the reset is served once after it, on the reset register values, and
       acknowledged. An access already performed is not repeated.
   * - ``cfg_rst_n`` during a transfer
     - A request that the host lowers during the reset is lost. One that
       it still holds after the reset is served again as a new request, so
       a write can take effect twice. If ``cfg_rst_n`` is first sampled low at
       ``cfg_clk`` edge ``e``, ``cfg_ack`` is low after edge ``e + 2``. A
       lowered write may or may not have taken effect, and the host must
       write again. After the reset, a new request is accepted once the
       synchronized acknowledge is low.
   * - both together
     - As for ``cfg_rst_n``, and every core register holds its reset value.

A request raised in the first ``cfg_clk`` cycle after ``cfg_rst_n`` rises is
served normally. A pixel or reference group offered in the first cycle after
the core leaves reset is not taken, because the readies stay low until
``run`` is set.

Scan
----

Every flip-flop is a scan flip-flop. In shift mode both clocks run at
10 ns with ``scan_en`` held at 1. Chains 0 to 7 hold the ``clk`` domain and
chain 8 the ``cfg_clk`` domain. The SDFH scan cells have only an inverted
output, so a chain inverts its data.
