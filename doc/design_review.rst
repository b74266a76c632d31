Design review
=============

The plan was reviewed against the requirements before design work, by
working concrete cases through it. A second set of cases (S1 to S4) came
from a later reading of the plan and the requirements. Each row gives the
failing case, its severity, the fix, and the bench run or flow run that
covers it. Bench runs are named by their ``+test`` plusarg.

Ordinary operation
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - A stall while a map word is in flight overwrites the captured word
       of the previous group, which then leaves with the next group's mode
       and die pixel.
     - serious
     - The capture register is gated with its stage, and a hold register
       per SRAM pair catches the word in flight at the first stalled edge.
     - ``stalls``
   * - O2
     - With both streams valid from swath start, the reader reaches line 0
       before the loader has finished it, so one single-port SRAM is asked
       to read and write in one cycle.
     - serious
     - Full flags, the reader takes only a full buffer, the loader writes
       only the other one, and a reference input FIFO.
     - ``workload``, ``stalls``
   * - O3
     - A per-group classifier makes a whole group one-sided where an array
       edge falls inside it, for any value of ``need``.
     - serious
     - Usable sides are decided per pixel from its own match bit and the
       lock. The group total only steps the count.
     - ``edges``
   * - O4
     - The rising lock removes the one-sided band at a left array edge.
     - moderate
     - Superseded by S1, which restores the band.
     - ``edges``
   * - O5
     - The look-ahead and flush assume 16 lanes. At 12 lanes with P = 64,
       lane 11's right neighbour lies six groups ahead.
     - minor
     - ``D = ceil(64 / LANES)`` sizes the window and the flush.
     - bench at LANES = 12, P = 64 (project script)
   * - O6
     - Nothing reads the confidence class or the stored region.
     - minor
     - Both are fields of the map readback.
     - ``registers``

Limits, errors and mode changes
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - Loader and reader meet on one reference buffer, and a stall can
       switch off the write that the stall waits for.
     - serious
     - As O2, with the loader's SRAM enable and clock gate driven by
       reference transfers alone.
     - ``stalls``, ``workload``
   * - L2
     - The ready outputs are open at the first edge at which the reset acts,
       so the source counts a transfer that the reset discards.
     - serious
     - Three-stage core reset synchronizer, ready registers reset from the
       second stage.
     - ``resets``
   * - L3
     - A core reset alone can complete a register read with wrong data, or
       serve a request twice.
     - serious
     - The core half of the port is reset by ``cfg_rst_n`` synchronized into
       ``clk``, and the core performs no access during ``rst_n``. The
       ``port_resets`` run then showed that a request or acknowledge raised
       before ``cfg_rst_n`` can outlast it in its synchronizer, so after a
       reset each half waits until it has seen the other's signal low. The
       same run showed that a port reset of two edges ends before
       ``cfg_ack`` has fallen, so its minimum length is four ``cfg_clk``
       edges.
     - ``port_resets``
   * - L4
     - ``pix_ready`` is open during the flush and between swaths.
     - serious
     - ``pix_ready`` is a register of its own, low during the flush and
       while no swath runs.
     - ``edges`` (back-to-back swaths)
   * - L5
     - No reset value of the enable copies serves both the clock gates and
       ``pix_ready``.
     - serious
     - The synchronized reset is ORed into each clock-gate enable. SRAM
       enables and ready outputs stay low in reset.
     - ``resets``
   * - L6
     - The window lag and the flush are four groups at any lane count.
     - moderate
     - As O5.
     - as O5
   * - L7
     - After ``run`` clears, the last groups still use ``P`` and write a
       map, so a write or a readback then corrupts them.
     - moderate
     - A busy bit. Writes and readback are refused while busy.
     - ``registers``
   * - L8
     - Nothing realigns the streams after a core reset alone.
     - moderate
     - Pixel groups are discarded until ``pix_sol`` at run set, and the
       reference source restarts at a line start.
     - ``resets``
   * - L9
     - ``P`` has no reset value or range check, and ``P = 0`` hides every
       defect.
     - minor
     - ``P`` resets to 8, and writes outside 8 to 64 are refused with a
       sticky bit.
     - ``registers``
   * - L10
     - The plan assumed an asynchronous reset cell, which ASAP7 has only
       without a scan input.
     - minor
     - Scan synchronizers with synchronous assertion, clocks running during
       reset, minimum lengths in clock edges.
     - ``resets``

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - The locked cell bar is twice the estimate.
     - moderate
     - None. The bar is a ceiling. The cell count is reported against
       48,000.
     - first synthesis run
   * - B2
     - North pins were on horizontal layers.
     - moderate
     - North pins on M5, west and east pins on M4 and M6.
     - floorplan check
   * - B3
     - The stage budgets were 25 to 50 ps optimistic.
     - minor
     - Budgets recomputed from the SS LVT scan flip-flop and ICG models.
       Every port register stands beside its pin.
     - placed timing
   * - B4
     - The SRAM orientation order was ambiguous.
     - minor
     - MY on the west and R0 on the east of each channel.
     - floorplan check

Second set of cases
-------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - P = 8, enter = 4, an array from pixel 1024 after background that does
       not repeat. The right lock sets at group 67, so pixels 1024 to 1031
       are die-to-die on every line.
     - serious
     - The map stores the match bits without the lock. Lock bits per group
       are kept in line-swapped banks, a rising lock also sets them back
       along the run of matching groups that raised it, and the mode is
       formed when the line is read.
     - ``edges``
   * - S2
     - Reference groups taken outside a swath shift every die reference of
       the next swath.
     - serious
     - ``ref_ready`` is low outside a swath. At run set the FIFO, flags and
       loader count are cleared before it rises, and exactly
       ``256 * LINES`` groups are taken.
     - an assertion in every run that no group is taken outside a swath,
       ``edges`` (back-to-back swaths)
   * - S3
     - With ``pix_valid`` held high across two swaths, the registered
       ``pix_ready`` falls one cycle late and the first group of the next
       swath is taken and dropped.
     - serious
     - The next value of ``pix_ready`` counts its own present high cycle
       as a transfer, so it falls at the edge after the last group.
     - ``edges`` (back-to-back swaths with ``pix_valid`` held high)
   * - S4
     - Clearing ``run`` while the pipeline is stalled cannot clear the
       gated valid bits, so ``busy`` stays set.
     - serious
     - An abort opens every stage clock gate for one cycle, as reset does,
       and clears the valid bits, the reference flags and the FIFO.
     - ``abort``
