.. ----------------------------------------------------------------------
.. p2_place.rst: placement at RTL freeze
.. ----------------------------------------------------------------------

=====================================
Run P2: placement at RTL freeze
=====================================

Run P2 placed the RTL of commit a644877 with ``CURSORS`` = 48, after three rounds of RTL changes aimed at the paths of run P1. The flow was run with ``make place_report floorplan_check`` at 8 threads. The same RTL placed in a separate build folder gave the same figures to the last digit, so the flow repeats at a fixed thread count.

1. Changes since P1
===================

Each lane now keeps its own registered copy of pass start, parity, window, base and the digit stream, and reports its status to the ingress from registers. The count engine zeroes the other pass's fields as a word is loaded, so the parity bit no longer sits on the increment path. The prefix sums are split over two stages with carry-save for the upper half. The recoder's window selects are one-hot registers written a cycle after the configuration beat. The extra stall register costs about 18 cycles per pass, so ``pass_cycles`` moved from 5,967 to 5,982 (bench workload).

2. Result
=========

The figures at SS with the aged derate and ideal clocks are given below, before and after.

==========================  ============  ============
Item                        P1            P2
==========================  ============  ============
Setup WNS                   -299.6 ps     +9.7 ps
Setup TNS                   -8,237 ps     0
Hold WNS                    +22.5 ps      +26.3 ps
Placed standard cells       58,552        51,901
Scan flip-flops             11,110        10,082
Clock gates                 410           314
Standard cell area          8,861 um2     7,893 um2
==========================  ============  ============

All 20 worst paths now start at the input port ``s_axis_tvalid`` (400 ps budget) and end at the enables of the configuration registers (``u_ingress.base``). Every register-to-register path has at least 77 ps of slack at placement. The floorplan rule check passed all 10 items, with eight chains of 1,260 or 1,261 flip-flops.

3. Not checked
==============

No clock tree, routing or hold repair was run, and only the SS corner was timed. The figures rest on estimated wires and ideal clocks.
