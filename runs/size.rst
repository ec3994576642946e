.. ----------------------------------------------------------------------
.. size.rst: instance counts and the choice of CURSORS
.. ----------------------------------------------------------------------

==========================================
Size: instance counts and CURSORS
==========================================

The plan sets ``CURSORS`` at the first synthesis within 48 to 96, to come nearest to 50,000 instances on the scan-stitched netlist before the clock tree, without taps, fill or decap. Both counts below come from the project's Yosys script (flow synthesis, SS Liberty, LVT). The 64-cursor column is the synthesis of run P1 (commit 352d582). The 48-cursor column is a synthesis of the RTL of the working tree at commit 82c0694 with the top parameter set to 48, which already carried the first lane-local control registers of the timing work, so the lanes and count engines differ slightly between the columns.

The counts by module are given below (cells, clock gates and SRAM wrappers left out of the module rows).

===========================  ==============  ==============
Module                       CURSORS = 64    CURSORS = 48
===========================  ==============  ==============
``u_ingress``                981             998
``u_recoder``                1,402           1,000
``u_lane0.u_count``          4,897           5,212
``u_lane0.u_prefix``         5,104           5,046
``u_lane0.u_scatter``        157             157
``u_lane0.u_streamer``       12,163          9,753
``u_lane1.u_count``          4,897           5,212
``u_lane1.u_prefix``         5,176           5,027
``u_lane1.u_scatter``        157             157
``u_lane1.u_streamer``       12,197          9,695
Whole block, synthesized     48,274          43,500
Placed, before clock tree    58,552          not run yet
===========================  ==============  ==============

Placement of the 64-cursor design added about 10,300 repair buffers (run P1), so the placed count at 64 cursors is 58,552, and each cursor costs about 150 cells in each lane. With 48 cursors the placed count is expected near 53,000, the nearest to 50,000 within the allowed range, so ``CURSORS`` is 48. The streamer's drain of a random 2,048-entry pass at 48 cursors takes 2,066 to 2,238 cycles, inside the count and prefix phases that it overlaps, and the bench gives ``pass_cycles`` 5,967 at 48 cursors (commit 82c0694), so throughput is unchanged.
