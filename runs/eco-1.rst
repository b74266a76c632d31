eco-1: the ECO stage on the routed database of run route-5
==========================================================

Run eco-1 ran the ECO stage of commit 6af3acc, with repair on, on the routed
database and SPEF of run route-5, at 6 threads in a scratch build folder. It
was run to see the stage work on real data, since the first ECO of route-5
had stopped with DRT-1231 and the retry on that error had not been run.

Repair
------

The stage read the same misses as the sign-off run::

   eco: extracted setup 28.4 ps, hold -2.2 ps, 2 slew and 0 capacitance misses
   [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
   [INFO RSZ-0046] Found 113 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 116 hold buffers.
   eco: 113 nets rerouted

Detailed route
--------------

Pin access passed this time. The incremental detailed route then worked over
the whole die, not only the 113 nets, at 35 to 43 minutes a pass and a peak of
20.6 GB::

   [INFO DRT-0199]   Number of violations = 640.
   [INFO DRT-0267] cpu time = 04:06:00, elapsed time = 00:42:40, memory = 18518.04 (MB), peak = 20030.04 (MB)
   [INFO DRT-0199]   Number of violations = 470.
   [INFO DRT-0267] cpu time = 03:24:46, elapsed time = 00:35:04, memory = 18840.54 (MB), peak = 20572.11 (MB)

In the third pass the router stopped on a pin of an untouched register::

   [ERROR DRT-1231] Pin u_reference_select.gen_lane\[11\].pixel\[5\]$_DFF_P_/SE does not have access point
   Error: eco.tcl, 84 eco: detailed route failed (DRT-1231)

The retry did not start. The error's own message is only ``DRT-1231``, and the
stage looked for the pin's name in its log and found none, although the line
is in the log after the exit: the log had not been flushed when it was read.

Changes that followed
---------------------

- The ECO stage copies the router's messages to a file of its own for each
  attempt (``utl::teeFileBegin``), closes it, and reads the pin from there.
  The mechanism was seen to work on an error raised by hand: the file held
  the DRT-1231 line and the caught message was ``DRT-1231``. The retry
  itself on the router has not run yet.
- Since an ECO route costs about 40 minutes a pass, global route repair now
  leaves margins for the detailed route: hold to 15 ps, and slew and
  capacitance to 10% inside their limits.
