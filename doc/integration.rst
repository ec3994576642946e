.. ----------------------------------------------------------------------
.. integration.rst: Lunette-BSF placement and integration datasheet
.. ----------------------------------------------------------------------

==============================
Lunette-BSF integration
==============================

Lunette-BSF is one flat hard macro on ASAP7, clocked at 1.0 GHz and placed eight times on the die between the scalar fetch unit (north) and the bucket adder array (south). It takes 256-bit scalar beats on its north edge and sends sorted bucket entries south on two 40-bit lanes. This datasheet gives what the top level needs to place, route, power, clock and time the block. The port behaviour is specified in the Lunette-BSF interface document, and the design behind it in the Lunette-BSF plan.

Every figure below comes from run S1 unless its table names another source. S1 was built with ``make signoff`` in a clean clone of commit 35d56a6, which gives the clock tree one more level below its largest drivers, and its views are those that main carried from commit 800ff10 to commit cd8780e. From commit cd8780e main carried the views of the closure run T1, whose routing stage routes the upper clock nets first, from commit 4f5f59d those of the closure run U1, whose routing stage also reroutes the upper clock nets left off M5 to M7 after the detailed route, and since commit 79fdaa2 those of the closure run V2, on which every upper clock net lies on M5 to M7. T1's, U1's and V2's abstract and pin tables are byte-identical to S1's, but their timing models and per-mode SDC differ (the clock wires changed), and the timing figures of this document were not rebuilt from them. The outline, the pins and the abstract of S1 are byte-identical to those of the release build REL (commit 40cb90e). A figure marked *estimate* rests on the SRAMs' abstract or on their typical-only timing and power view, because the kit has no layout and no corner views of its memories.

The block passes sign-off on the build of the closure run T1: the release bars (``--release``) run from the project checkout on T1's build ended SIGNOFF PASS with 30 checks, the lock, rebuilt and record checks among them. T1's own sign-off, a ``make signoff`` in a clean clone of commit b82433b with the ECO and later stages rebuilt after the fix of commit 26a97ff, failed only its rebuilt check, because main still carried S1's views. Before it, the closure run S2 (commit 800ff10) ended SIGNOFF PASS with 28 checks, with every sign-off figure equal to S1's. Of the project's own checks, the clock-slew check passes on T1 at every corner, with 40.2 ps at worst at SS and 37.9 and 37.8 ps at TT and FF against its limit of 50 ps on every tree pin. The clock-layer check failed on T1 (29 of the 892 upper clock nets leave M5 to M7 away from pin access; S1 and S2: 76) and on U1 (12 nets, 39.7 um of wire), and passes on the closure run V2 (0 nets), a ``make signoff`` in a clean clone of commit b06519b, on which every own check passed. U1's and V2's own sign-offs failed only their rebuilt checks, since main still carried the views of the run before; their other sign-off figures are within 1 ps of T1's.

1. Outline and placement
========================

The block is a rectangle with its long edges north and south. Its outline, from the abstract of run S1, is given below.

==================================  ==========================================
Item                                Value
==================================  ==========================================
Outline (die)                       389.934 x 99.630 um, 38,849 um2
Core                                387.234 x 96.930 um, 1.35 um in from each edge
Orientation                         R0 only
Origin                              On a multiple of 0.192 um in x and in y
Pins                                North, south and west edges, none east
==================================  ==========================================

The north edge must face the scalar fetch unit and the south edge the adder array, so R180 and MX are excluded. MY is excluded as well, because for no origin do the mirrored M5 and M7 pins both land on the platform's tracks. With the origin on a multiple of 0.192 um (the common multiple of the 0.048 um and 0.064 um pitches) every signal pin lies on a track of its layer, with the platform's track offsets.

2. Pins
=======

2.1 Summary
-----------

All signal pins are 0.4 um deep from the outline. The vertical pins on the north and south edges alternate between M5 and M7, and the west pins are on M4 except ``clk``, which is on M6. The groups of run S1 are summarized below, with positions measured from the block's origin.

======================================================  =====  =====  ======  ====================
Group                                                   Pins   Edge   Layers  Position (um)
======================================================  =====  =====  ======  ====================
``s_axis_tuser``, ``s_axis_tvalid``, ``s_axis_tready``  3      north  M5, M7  x 108.156 to 110.172
``s_axis_tdata``                                        256    north  M5, M7  x 113.004 to 276.944
``m_axis0_tdata``, ``tlast``, ``tvalid``, ``tready``    43     south  M5, M7  x 186.108 to 194.844
``m_axis1_tdata``, ``tlast``, ``tvalid``, ``tready``    43     south  M5, M7  x 195.088 to 203.856
``rst_n``, ``scan_en``, ``scan_in``                     10     west   M4      y 38.364 to 48.252
``clk``                                                 1      west   M6      y 49.808
``scan_out``                                            8      west   M4      y 51.324 to 58.332
``VDD``, ``VSS``                                        18+18  top    M9      section 4
======================================================  =====  =====  ======  ====================

2.2 Pin tables
--------------

The tables below are generated from the final database of run S1 together with the abstract, and list the centre of each pin along its edge.

.. include:: ../views/bsf_pins.rst

3. Routing over the block
=========================

The abstract of run S1 blocks the layers as listed below. The block's own signal routing uses M2 to M7, and its supply grid reaches M9.

=======  ==============================================  ==========================================
Layer    Blocked                                         Free for the top
=======  ==============================================  ==========================================
M1-M7    Whole outline                                   Nothing
M8       Ten supply straps, 1.6 um wide, running east    The 17.6 um channels between strap pairs,
         and west from x 3.078 to 382.294 um             and the ends east and west of the straps
M9       The supply pins (section 4)                     The 17.6 um channels between pin pairs
=======  ==============================================  ==========================================

The M8 straps of ``VDD`` lie at y 6.950, 28.550, 50.150, 71.750 and 93.350 um, and those of ``VSS`` at y 4.550, 26.150, 47.750, 69.350 and 90.950 um (lower edges). The block was extracted with nothing above it, so the coupling of a top-level wire on M8 or M9 to the block's own wires is in none of its views.

4. Power
========

The block has one supply pair. Its supply pins are the M9 straps of its own grid, listed below from the abstract of run S1.

=======  ==================================  ==================================================
Pin      Shapes                              Position (um)
=======  ==================================  ==================================================
``VSS``  18 straps, 1.6 x 96.948 um, on M9   x 4.55 + 21.6 k (left edge), k = 0 to 17,
                                             y 1.341 to 98.289
``VDD``  18 straps, 1.6 x 96.948 um, on M9   x 6.95 + 21.6 k (left edge), k = 0 to 17,
                                             y 1.341 to 98.289
=======  ==================================  ==================================================

The top's grid must meet every strap. Within the block the supply runs from M9 through M8 and M7 straps to M5 and M6 and the M1 and M2 followpins, and the memories are joined from M5 and M6.

The static drop budget is 3% of the supply at the typical corner, per rail, shared between the top's grid and the block. With ideal supply at its M9 pins, the block itself uses the share given below, which leaves the rest to the top.

=======================================  ========================================  ===================================
Item                                     Value                                     Source
=======================================  ========================================  ===================================
Worst static drop inside the block, TT   7.0 mV, 1.01% of 0.7 V (estimate)         Sign-off of S1, commit 35d56a6
Share of the 3% budget                   about 34%, leaving 1.99% to the top        As above
Power, workload, TT                      71.9 mW, of which 46.9 mW in the SRAMs    Sign-off of S1, commit 35d56a6
                                         (estimate)
=======================================  ========================================  ===================================

The drop and the power are estimates because the SRAMs' share comes from their typical-only view and the plan's load of 5 mW per 2048x39 and 3 mW per 256x64 macro.

5. Clock
========

``clk`` enters on M6 at the middle of the west edge (y 49.808 um) and drives one tree with its own trunk, so the top sees one clock pin of 2.2 fF at SS and 2.4 fF at FF. The insertion delay from ``clk`` to the registers and SRAM clock pins is given below for the top's balancing. The minimum and maximum are the timing models' clock tree paths, taken with the early and the late derate of each corner. The mean is sign-off's mean arrival at the registers, which is the reference of the port budgets. The models are those of S1, built at commit 35d56a6 and committed at 800ff10, and the sign-off ran on S1 at commit 35d56a6.

=====================  ============  ============  ==============  ================================
Corner                 Minimum (ps)  Maximum (ps)  Mean (ps)       Source
=====================  ============  ============  ==============  ================================
SS 0.63 V 100 C, aged  329.0         494.5         422.0           Models of S1, sign-off of S1
TT 0.70 V 25 C         \-            \-            319.9           Sign-off of S1
FF 0.77 V 0 C          223.2         309.1         271.8           Models of S1, sign-off of S1
=====================  ============  ============  ==============  ================================

The spread between minimum and maximum is the block's own skew (90.7 ps at SS between registers, sign-off of S1, commit 35d56a6) plus the derates. The SRAM clock pins' part of the tree is an estimate, because their 25 fF pin load comes from the typical-only view. Each timing model carries the clock tree path, so a top that reads the models balances against them directly. The tree meets the 50 ps clock slew limit, with 37.8 ps at worst at TT in the same sign-off and 40.7 ps at SS in the project's own clock-slew check.

6. Port timing
==============

6.1 Budgets
-----------

Each port path inside the block is closed against the budget given below, which the per-mode SDC of run S1 carries. Every delay is measured from the mean clock arrival at the block's registers (section 5), and each input is driven by a ``BUFx2_ASAP7_75t_R`` and each output loaded with 5 fF.

=========================================================  ======  =========  ===============  ===============
Ports                                                      Edge    Direction  Maximum (ps)     Minimum (ps)
=========================================================  ======  =========  ===============  ===============
``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tvalid``      north   in         400              0
``s_axis_tready``                                          north   out        400              0
``m_axis0_tready``, ``m_axis1_tready``                     south   in         450              0
``m_axisL_tdata``, ``m_axisL_tlast``, ``m_axisL_tvalid``   south   out        450              0
``rst_n``, ``scan_en``, ``scan_in``                        west    in         400              0
``scan_out``                                               west    out        400              0
=========================================================  ======  =========  ===============  ===============

An input budget of 400 ps means that the top delivers the input at most 400 ps after the mean arrival, and an output budget of 450 ps that the top needs 450 ps of the cycle after the block's output.

6.2 Hold assumption
-------------------

The block's hold repair assumes a minimum input delay of 0 ps: no input may change before the mean clock arrival at the block's registers. The top must keep every input stable until then, at every corner. In turn, no output of the block changes before the mean arrival. The timing models of run S1 carry these conditions against the ``clk`` pin, as below (worst of rise and fall, per group, ps).

=======================  ==================  ==================  ===================  ===================
Group                    Setup, SS aged      Hold, SS aged       Setup, FF            Hold, FF
=======================  ==================  ==================  ===================  ===================
``s_axis_tdata``         -202.0 to -15.1     208.4 to 321.0      -163.6 to -101.0     164.7 to 214.2
``s_axis_tvalid``        106.3               199.4               -46.4                162.1
``s_axis_tuser``         53.7                225.9               -67.1                171.2
``m_axis0_tready``       47.2                265.3               -51.6                186.5
``m_axis1_tready``       49.0                248.5               -40.4                179.7
``rst_n``                -27.3               304.6               -87.1                211.2
``scan_in``              -87.7 to -16.6      241.8 to 262.5      -123.1 to -99.1      178.6 to 191.7
``scan_en``              759.7               155.4               334.8                130.6
=======================  ==================  ==================  ===================  ===================

A positive hold figure is the time after the clock edge at ``clk`` for which the input must stay stable. ``scan_en`` fans out through a three-level buffer tree to every scan flip-flop and clock gate and needs 0.76 ns of setup at SS, well within the 5.0 ns shift period. In functional operation it is held at 0.

Each model carries one clock-to-output table, taken with the late derate. A hold check at the top against a block output must instead use the earliest change of that output, which flat timing of run S1 gives as below, from the clock edge at ``clk`` with the early derate and the 5 fF load.

=======================  ================================  ==========================================
Corner                   Earliest output change (ps)       Model's clock-to-output, same outputs (ps)
=======================  ================================  ==========================================
SS 0.63 V 100 C, aged    476.7 (``scan_out[3]``)           about 109 to 130 later than flat
FF 0.77 V 0 C            302.1 (``scan_out[3]``)           about 42 to 49 later than flat
=======================  ================================  ==========================================

Among the functional outputs the earliest change is at ``m_axis1_tdata[36]``, 496.6 ps at SS and 314.5 ps at FF. The models also leave out the 5% net derates, so their input arcs lie up to 2.9 ps (3.5 ps on ``scan_en``) on the optimistic side of flat timing at FF. The top should therefore keep a hold margin of at least 5 ps at the block's inputs.

7. Reset
========

``rst_n`` is synchronous and active low, and is timed as a west input. It must be held at 0 for at least 2 consecutive rising edges of ``clk``. The first edge that samples it at 0 drives ``s_axis_tready`` and both ``m_axisL_tvalid`` to 0, and the second clears every other register, those behind clock gates included. After the release ``s_axis_tready`` rises within 300 cycles, once the count banks are cleared. Reset discards every entry that has not been sent.

8. Scan
=======

With ``scan_en`` at 1 the registers form eight chains from ``scan_in[k]`` to ``scan_out[k]``, shifted by ``clk`` at up to 200 MHz. The chains invert, because the scan flip-flops have only an inverted output, and the SRAMs are disabled while ``scan_en`` is 1. Capture is launch-off-capture at the functional rate with ``scan_en`` at 0. The chain lengths of run S1 are given below.

=======  ===============  ================  ===========
Chain    Input            Output            Flip-flops
=======  ===============  ================  ===========
0        ``scan_in[0]``   ``scan_out[0]``   1,274
1 to 7   ``scan_in[k]``   ``scan_out[k]``   1,273 each
Total                                       10,185
=======  ===============  ================  ===========

A full load or unload therefore takes 1,274 shift cycles, 6.4 us at 200 MHz. The chains are stitched by placement, so the lengths and the order change with the layout and are refreshed from each run.

9. Contract with the adder array
================================

The south lanes are AXI4-Stream, and the block keeps two entries of one bucket apart by counted cycles, as the interface specifies (Lunette-BSF interface, section 2.6). A counted cycle of lane L is every cycle except those in which ``m_axisL_tvalid`` is 1 and ``m_axisL_tready`` is 0. The rules are given below.

==========================================  ==================================================================
Rule                                        Requirement
==========================================  ==================================================================
Same-bucket spacing                         Two entries of one bucket on one lane, leaving at edges t1 < t2,
                                            have at least 48 counted cycles in t1 < t <= t2
Pass boundary                               The same 48 counted cycles lie between the last entry of a pass
                                            and the first of the next pass on that lane, whatever their buckets
Pipeline advance                            The adder array advances its pipeline by one stage in every counted
                                            cycle, including cycles with ``m_axisL_tvalid`` at 0
Receiver waiting for ``tvalid``             Allowed: the spacing expires through the cycles with ``tvalid`` at 0
``tlast``                                   1 on the last entry of each bucket that the lane sends in the pass
==========================================  ==================================================================

Without stalls the spacing gives t2 - t1 >= 48. The two lanes are independent, and the order of entries on a lane is otherwise free.

10. Throughput
==============

One pass sorts two windows of up to 2,048 scalars, and a batch needs 11 passes, with the window pairs (0, 1) to (20, 21). Window 21 holds only scalar bits 254 to 252 plus a carry, so its entries fall in 8 buckets, and at one transfer per bucket every 48 cycles its drain takes over 13,000 cycles. The next scatter into that lane waits for the drain, so the interval after the window 20/21 pass is about three times a normal one (Lunette-BSF interface, section 5). The figures are given below, with both lanes always ready.

========================================  ============  ================  =====================================
Item                                      Requirement   Value             Source
========================================  ============  ================  =====================================
Normal pass interval                      none          5,138             Sign-off bench of S1, commit 35d56a6
Interval after the window 20/21 pass      none          15,509            Sign-off bench of S1, commit 35d56a6
``pass_cycles``, mean of 11 intervals     6,200         6,006             Sign-off bench of S1, commit 35d56a6
========================================  ============  ================  =====================================

A top that stalls the south lanes lengthens every figure, and the window 21 drain binds whenever a batch uses all 22 windows.

11. Memory abstract
===================

The three 2048x39 SRAMs lie rotated along the north and south edges, with their pins on M4. In the kit's abstract the M4 obstruction covers the pin edge and the supply rails start 24 nm behind the pins, so the router found no access to them. The layout was therefore placed and routed with a run-time copy of the abstract whose M4 obstruction and supply rails start 96 nm behind the signal-pin edge (``flow/strip_lef.py``). The layout thus assumes that the memory has no M4 shape other than its pins within 96 nm of that edge. DRC and LVS saw the SRAMs only as their abstract pins, so sign-off does not cover this assumption, and it must be confirmed against the memory's real layout.

12. Views
=========

The flow builds every view from the final routed database with ``make views``, which ``make signoff`` runs. The views are listed below, and the committed ones are those of run T1 (commit cd8780e). Sign-off's rebuilt check compares them with the ones just built (7 of 7 items passed in the release-bar run on T1's build), and the others are built only.

==================  ====================================  ====================================================  =========
View                File                                  Corner and content                                    Committed
==================  ====================================  ====================================================  =========
Layout              ``build/bsf/6_final.gds``             Final layout, merged with the kit's cells             no
Abstract            ``views/bsf.lef``                     Outline, signal pins, M9 supply pins, obstructions    yes
                                                          of section 3
Pin tables          ``views/bsf_pins.rst``                Section 2.2                                           yes
Timing model, SS    ``views/bsf_ss_aged.lib``             SS 0.63 V 100 C, extracted parasitics, late cell      yes
                                                          derate 1.124 (SRAMs 1.177), early 0.95 (SRAMs 0.90)
Timing model, FF    ``views/bsf_ff.lib``                  FF 0.77 V 0 C, extracted parasitics, no aging, late   yes
                                                          cell derate 1.05 (SRAMs 1.10), early 0.95 (0.90)
Netlist             ``build/bsf/6_final.v``               Final Verilog, without fill and tap cells             no
Parasitics          ``build/bsf/views/bsf_ss.spef``,      One extraction for each corner                        no
                    ``bsf_ff.spef``
Constraints         ``views/bsf_func.sdc``,               Each mode's constraints at SS with the aged derates,  yes
                    ``bsf_shift.sdc``,                    plain values and the port budgets' reference
                    ``bsf_capture.sdc``                   register named
Clock-layer report  ``build/bsf/views/clock_layers.txt``  The project's clock-layer check on the final          no
                                                          database
==================  ====================================  ====================================================  =========

Each timing model is written in a session with one corner loaded, from the functional constraints without driving cells or output loads and with ``scan_en`` free, so that it carries the shift arcs too. Because the model writer sets the constraints' derates aside, each model is timed on copies of its corner's Liberty whose scale factors carry the same cell derates. The SRAMs' timing in both models is an estimate, derated from their typical-only view.
