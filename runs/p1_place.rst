.. ----------------------------------------------------------------------
.. p1_place.rst: first full-size placement
.. ----------------------------------------------------------------------

=====================================
Run P1: first full-size placement
=====================================

The first synthesis of the full design at ``CURSORS`` = 64 gave 48,274 cells, of which 11,110 flip-flops became scan flip-flops one for one and 410 are clock gates. The outline came out at a core of 394.47 x 98.82 um (die 397.17 x 101.52 um) from 53% starting utilization. Placement added repair buffers up to 58,552 standard cells (8,861 um2) and 3,950 taps, a placed utilization of 56.3%. The floorplan rule check passed all 10 items. The flow was run with ``make -f Makefile.flow flow flow_tests`` at 8 threads in about 7 minutes.

1. Result
=========

The figures at SS with the aged derate and ideal clocks are given below.

==========================  =============
Item                        Value
==========================  =============
Setup WNS                   -299.6 ps
Setup TNS                   -8,237 ps
Hold WNS                    +22.5 ps
Unconstrained endpoints     0
Slew violations             8, each 6.5 ps or less
==========================  =============

The worst 20 paths all start at the pass-parity register in the ingress and end in the partial sums of lane 1's prefix step. The worst one reads as follows (excerpt).

::

  u_ingress.parity$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)     68.9    68.9
  place27250/Y (BUFx6f_ASAP7_75t_R)                       45.0   167.9
  ... five more BUFx6f repeaters ...
  place27244/Y (BUFx6f_ASAP7_75t_R)                       49.1   446.7
  _64364_/Y (XOR2x2_ASAP7_75t_L)                          37.3   484.0
  _64591_/Y (MAJx2_ASAP7_75t_L)                           40.2   694.4
  ... five more MAJx2 carry cells ...
  u_lane1.u_prefix.partial[95]$_DFFE_PP_/D                      1245.7
  slack (VIOLATED)                                             -299.6

2. Cause and fix
================

Two causes add up. The parity bit crosses about 150 um from the centre to lane 1 through seven repeaters (about 330 ps), because every count and prefix engine reads it directly. The partial-sum adder of the prefix step then ripples its carry through a chain of MAJ cells, about 700 ps on its own. The fix is in the RTL: each lane keeps its own registered copy of every configuration and control signal from the ingress, and the partial sums take a faster form. An earlier trial with the north pins spread over the whole north edge missed by about 200 ps more in the recoder, so the pins now sit over the digit buffer's width only.

3. Not checked
==============

No clock tree, routing or hold repair was run. Only the SS corner was timed. All logic is LVT from synthesis, so the SLVT share is 0.
