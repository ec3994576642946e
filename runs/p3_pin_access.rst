.. ----------------------------------------------------------------------
.. p3_pin_access.rst: pin access to the rotated strips
.. ----------------------------------------------------------------------

=============================================
Run P3: pin access to the rotated strips
=============================================

Run C1 stopped in global routing's pin access (DRT-0073) on the rotated 2048x39 strips. Trials on copies of the clock-tree database traced the cause, and run P3 placed the design again with the fix, on commit 30d5a1a with ``make place_report floorplan_check`` at 8 threads.

1. Cause
========

The failure is not one pin. With only one strip pin connected (``rd_out[10]``, ``wd_in[5]``, ``addr_in[3]`` or ``rd_out[20]`` in turn), that pin failed on all three strips. A block holding only the kit's views, the three strips and the platform's tracks gave the same result, so neither the power grid nor blockages nor neighbouring cells cause it. The same strip standing upright passes, and a 256x64 bank turned by 90 degrees fails in the same way.

Along a rotated strip's pin edge M4 runs parallel to the edge and only on its tracks, so a pin can be reached only by a via up to M5. That via's M4 pad lies along the edge, and it lands on the kit abstract's M4 obstruction, which covers the whole macro, and on the VDD and VSS rails, which start 24 nm behind the pins. The trials on edited copies of the abstract gave the following.

====================================================  ===================================
Abstract                                              Pin access
====================================================  ===================================
Kit abstract                                          No access point on any strip pin
M4 obstruction removed                                22 of 91 pins fail, each with a rail
                                                      behind it
Obstruction at 72 or 84 nm, rails unchanged           Every pin fails
Rails at 96 nm, obstruction at 0 or 24 nm             Every pin fails
Obstruction and rails both from 96 nm                 Every pin passes, in every orientation
====================================================  ===================================

With the abstract fixed, the first detailed-route iteration stopped on 31 strip pins with DRT-0255 (no path), because a pin centre off the M5 tracks gets a via but no wire that may leave it. The strips' pins sat 8, 20 and 12 nm short of an M5 track. The banks' pins sat 12 nm off the M4 tracks, which left them via access only (0 planar, 276 via access points), and at an origin on the 48 nm pitch all 276 get planar access.

2. Fix
======

The flow writes a run-time copy of the strip's abstract (flow/strip_lef.py) whose M4 obstruction and supply rails start 96 nm behind the pin edge. The signal pins, the size and the name are the kit's. The floorplan moves each strip east onto the M5 tracks (8, 20 and 12 nm) and snaps the banks' origin to the M4 pitch. Sign-off names the copy as the strips' abstract. On copies of the clock-tree database with these changes, pin access left no pin without an access point (556 planar at the banks, 233 via at the strips), global routing gave 0 overflow (534,482 um), and the first detailed-route iteration finished with no DRT-0255.

3. Result
=========

The placement with the fix is given below against run P2.

==========================  ============  ============
Item                        P2            P3
==========================  ============  ============
Setup WNS at SS aged        +9.7 ps       -43.5 ps
Setup TNS                   0             -1,422 ps
Hold WNS                    +26.3 ps      +25.2 ps
Placed standard cells       51,901        51,961
==========================  ============  ============

The worst 20 paths start at the input port ``s_axis_tuser``. The macro moves of 8 to 20 nm changed global placement enough to move setup by 53 ps, which is within the trial netlist's bound of -50 ps but no longer met. The floorplan rule check passed all 10 items, and ``signoff run --early`` passed.

4. Not checked
==============

The clock tree, routing and the later stages have not run on the new placement, and whether detailed routing converges is not known. The 96 nm band along each strip's pin edge is now open to M4 wires, which the real macro may not allow. No sign-off check has read the run-time abstract against a macro layout, since the kit has no GDS for these macros.
