.. ----------------------------------------------------------------------
.. c1_cts.rst: first clock tree and the global-route stop
.. ----------------------------------------------------------------------

===================================================
Run C1: first clock tree and the global-route stop
===================================================

Run C1 took the frozen design of run P2 through the clock tree and into global routing, with ``make gds`` at 8 threads on commit e8c92fb. The clock tree took 218 s and its shift-mode hold step 52 s. Global routing stopped in its pin-access step, so no routed database, GDS or post-route timing exists yet.

1. Clock tree
=============

The figures after the tree, with placement estimates at SS aged for setup and at SS and FF for hold, are given below.

================================  =================
Item                              Value
================================  =================
Clock buffers                     1,305 (BUFx12, LVT)
Trunk repeaters                   3
Insertion delay, min and max      460.8 and 558.3 ps
Worst clock slew at SS            113.6 ps
Hold buffers, func mode           5,237
Hold buffers, shift mode          127
Setup WNS and TNS, func           -3.1 ps and -3.1 ps
Hold WNS, func                    +4.1 ps
Setup and hold WNS, shift         +80.1 ps and +5.8 ps
================================  =================

The worst clock slew misses the 50 ps limit by far. Its largest share comes from upper tree levels that drive up to 25 leaf buffers across about 80 um. The skew report also shows the clock gates about 250 ps earlier than the registers they feed (``u_ingress.u_scalar_gate`` at 253 ps against 519 ps at the reset register), which takes about that much from every path into a clock gate's enable. Data slew misses remain on clock-gate enables and on a few hold buffers (worst 125.5 ps against 90 ps at ``u_recoder.u_stage1_gate.u_cell/ENA``).

2. Pin access
=============

Global routing stopped as follows (log excerpt).

::

  [INFO DRT-0165] Start pin access.
  [INFO DRT-0076]   Complete 1000 pins.
  [ERROR DRT-0073] No access point for u_digit_buffer.u_macro/rd_out[1] (fakeram7_2048x39).
  [ERROR DRT-0073] No access point for u_lane0.u_index_list.u_macro/rd_out[1] (fakeram7_2048x39).
  [ERROR DRT-0073] No access point for u_lane1.u_index_list.u_macro/rd_out[1] (fakeram7_2048x39).
  Error: route.tcl, 78 DRT-0073

The first run stopped the same way on ``rd_out[0]``. That pin is now left unused by the SRAM wrapper, and the floorplan disconnects macro outputs that nothing reads, but the failure moved to the next pin. Separate pin-access runs on copies of the clock-tree database showed the same behaviour when ``rd_out[1]`` was disconnected as well (``rd_out[2]`` then failed), with the strips shifted by 8, 24, 48 or -40 nm, with signal layers M1 to M7 and with ``-min_access_points 1``. Allowing vias in M4 and M5 pins made the upright banks' ``rd_out[0]`` fail too. The first connected read pin of each rotated strip, which is also the one nearest its east end, failed each time, because pin access stops at the first failing pin of an instance. Run P3 gives the cause and the fix.

3. Not checked
==============

Nothing after the pin-access step ran: no routing, extraction, post-route timing, GDS, DRC, LVS, power or IR drop, and no full sign-off run.
