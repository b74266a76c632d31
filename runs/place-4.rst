place-4: clean checkout after the reference buffer change
=========================================================

Run place-4 took commit 23622a0 from a fresh clone with an empty build
directory through ``make check-floorplan`` on 8 threads, as CI does. It
carries the reference buffer change that brings a line to 256 cycles, which
added one register (9,351 scan cells).

The floorplan check failed on one item::

   FAIL chain 4: 1157 registers on clk, chain breaks at net _00013_
   FAIL floorplan check: 1 of 51 items failed

The chain itself was whole. Its last register, ``u_register_port``'s
``access_data[5]``, drives both the scan-out buffer and a functional buffer
that repair inserted, and the check followed a buffer only where it was the
net's single load. The check now follows the buffer that leads on to a scan
input or to the port, and on the same database it passes all 51 items.

The early sign-off run on this database ended SIGNOFF PARTIAL with
placement, sdc, constrained and exceptions passed.

======================================  ============
Figure                                  place-4
======================================  ============
Synthesized cells                       41,683
Cells after detailed placement          41,009
Cell area after detailed placement      6,182 um2
Utilization after detailed placement    51.5%
SLVT share of cells, placed             7.5%
Setup WNS, func                         +89.6 ps
Setup WNS, shift                        +723.8 ps
Hold WNS, func                          +7.1 ps
Synthesis to detailed placement         7 minutes
======================================  ============

Timing uses ideal clocks and placement parasitics with a typical-only SRAM
view, so every slack is an estimate. Global and detailed routing, the fast
corner and IR drop were not run.
