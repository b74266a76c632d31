signoff-1: the first whole sign-off run
=======================================

Run signoff-1 is ``make signoff NUM_CORES=8 ECO_REPAIR=0 SIGNOFF_CORES=8
SIGNOFF_ARGS=--record`` on the database of run route-5 at commit ec5bcdc. The
ECO stage wrote the routed database as final, because its repair could not
be routed (run route-5). The sign-off command ran every check in 24 minutes
and recorded its figures in ``runs/signoff.csv``::

   SIGNOFF FAIL boundary_handler (not signed off): 24 passed; failed: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Misses
------

::

   fail hold/func/FF: -0.002184 ns (at most 0), u_pixel_window.gen_lane[7].history[67]$_DFF_P_/QN to u_pixel_window.gen_lane[8].history[60]$_DFF_P_/SI; 5 of 19337 endpoints miss, by 0.006832 ns in all
   fail slew/func/SS: 2 pins over; worst u_pixel_window.u_pair_gate.gen_gate[6].u_icg/ENA 0.328 ns (at most 0.32), _67357_/Y 0.3239 ns (at most 0.32)
   fail port_skew/func/SS/clk: 0.061273 ns (at most 0.05), u_reference_buffer.write_pointer[1]$_SDFFE_PP0P_/CLK at 0.3619, mean 0.3006; 1 of 599 port registers over
   fail slew/func/TT: 96.191 ps (at most 60), u_stall_control.gen_enable[4].enable_q$_DFF_P_/CLK; 98 of 9353 pins over
   fail drop/VDD: 18.854 % (at most 3), 132 mV at clkbuf_4_10_0_u_reference_buffer.u_input_gate.gclk[0] (3.834, 56.43)
   fail drop/VSS: 26.954 % (at most 3), 189 mV at clkbuf_4_14_0_u_reference_buffer.u_input_gate.gclk[0] (3.24, 52.38)

The hold and slew misses are those that the flow's own extraction read
before the ECO (-2.2 ps of hold, two slew misses), so the flow and sign-off
agree on this database. The ECO's 116 hold buffers and one slew buffer would
have closed them. The port skew and the clock slew come from the tree of run
route-5, whose two map SRAMs hang on an upper net. The drop has not been
analysed. The M7 straps that join M6 to M8 stand only at every eighth
reservation band, and both worst points lie at the west edge.

Own checks
----------

The scan shift and stalled-power steps of this run first stopped in their
gate-level builds, because the final netlist holds RVT and SLVT fillers that
the cell models lacked. Both scripts were run again on the same database
after commit ec5bcdc, and those runs give the figures below.

=====================  ======================================  =======
check                  figure                                  verdict
=====================  ======================================  =======
scan shift             9 chains flushed, 1418 cycles at 10 ns  pass
four-state             0 unknown in 6,500 samples              pass
stalled power (TT)     2.50 of 34.76 mW, 7.2%                  pass
SLVT share             8.5% of 46,887 cells                    pass
utilization            54.2% of the core                       pass
clock tree, SS         skew 125.3 ps, insertion 383.7 ps       fail
clock tree, FF         skew 94.9 ps, SRAM 31.1 ps from mean    fail
=====================  ======================================  =======

Not checked: the hold-buffer ECO on routed data, and antennas (the kit has
none). The DRC deck ran on 50 of the die's 247 windows, as sign-off draws
them, and 21,489 markers in 16 rules that stock blocks also break were not
judged.
