.. ----------------------------------------------------------------------
.. integration.rst: Lunette-BSF placement and integration datasheet
.. ----------------------------------------------------------------------

==============================
Lunette-BSF integration
==============================

Lunette-BSF is one flat hard macro on ASAP7, clocked at 1.0 GHz and placed eight times on the die between the scalar fetch unit (north) and the bucket adder array (south). It takes 256-bit scalar beats on its north edge and sends sorted bucket entries south on two 40-bit lanes. This datasheet gives what the top level needs to place, route, power, clock and time the block. The port behaviour is specified in the Lunette-BSF interface document, and the design behind it in the Lunette-BSF plan.

Every figure below comes from run E3 (commit 908669b), the build whose hand-off views are committed, its sign-off and the project's own checks on it, unless the figure names another source. The figures that the views carry (sections 2.1, 3, 4, 5, 6.1 and 6.2) are printed from them by ``make datasheet_figures``. A figure marked *estimate* rests on the SRAMs' abstract or on their typical-only timing and power view, because the kit has no layout and no corner views of its memories.

1. Outline and placement
========================

The block is a rectangle with its long edges north and south. Its outline and placement rules are given below.

==================================  ==============================================
Item                                Value
==================================  ==============================================
Outline (die)                       394.200 x 98.550 um, 38,848 um2, 4:1
Core                                391.500 x 95.850 um, 1.35 um in from each edge
Orientation                         R0 only
Origin                              On a multiple of 0.192 um in x and in y
Pins                                North, south and west edges, none east
==================================  ==============================================

Release 1.3 moved the block from release 1.2's outline of 389.934 x 99.630 um to the 4:1 outline of the requirements, so the top's slot for each copy must follow the new outline, pins and supply straps. The north edge must face the scalar fetch unit and the south edge the adder array, so R180 and MX are excluded. MY is excluded as well, because for no origin do the mirrored M5 and M7 pins both land on the platform's tracks: the M5 pins lie 0.012 um and the M7 pins 0.016 um past a multiple of their pitch, so mirrored about the 394.2 um width the M5 pins need an origin on a multiple of 0.048 um and the M7 pins one 0.008 um past a multiple of 0.064 um. A multiple of 0.048 um is a multiple of 0.016 um and a number 0.008 um past a multiple of 0.064 um is not, so no origin meets both. The signal pins sit on the tracks of M4 and M5 (0.048 um pitch) and of M6 and M7 (0.064 um pitch). With the origin on a multiple of 0.192 um, the common multiple of the two pitches, every signal pin lies on a track of its layer, with the platform's track offsets.

2. Pins
=======

2.1 Summary
-----------

All signal pins are 0.4 um deep from the outline. The vertical pins on the north and south edges alternate between M5 and M7, and the west pins are on M4 except ``clk``, which is on M6. The groups are summarized below, with positions measured from the block's origin.

======================================================  =====  =====  ======  ====================
Group                                                   Pins   Edge   Layers  Position (um)
======================================================  =====  =====  ======  ====================
``s_axis_tuser``, ``s_axis_tvalid``, ``s_axis_tready``  3      north  M5, M7  x 110.268 to 112.284
``s_axis_tdata``                                        256    north  M5, M7  x 115.116 to 279.056
``m_axis0_tdata``, ``tlast``, ``tvalid``, ``tready``    43     south  M5, M7  x 188.220 to 197.004
``m_axis1_tdata``, ``tlast``, ``tvalid``, ``tready``    43     south  M5, M7  x 197.200 to 206.032
``rst_n``, ``scan_en``, ``scan_in``                     10     west   M4      y 37.836 to 47.724
``clk``                                                 1      west   M6      y 49.296
``scan_out``                                            8      west   M4      y 50.796 to 57.756
``VDD``, ``VSS``                                        18+18  top    M9      section 4
======================================================  =====  =====  ======  ====================

2.2 Pin tables
--------------

The tables below are generated from the final database together with the abstract, and list the centre of each pin along its edge.

.. include:: ../views/bsf_pins.rst

3. Routing over the block
=========================

The abstract blocks the layers as listed below. The block's own signal routing uses M2 to M7, and its supply grid reaches M9.

=======  ==============================================  ==========================================
Layer    Blocked                                         Free for the top
=======  ==============================================  ==========================================
M1-M7    Whole outline                                   Nothing
M8       Ten supply straps, 1.6 um wide, running east    The 17.6 um channels between strap pairs,
         and west, ``VDD`` from x 3.750 to 392.850 um    and the ends east and west of the straps
         and ``VSS`` from x 3.078 to 392.422 um
M9       The supply pins (section 4)                     The 17.6 um channels between pin pairs
=======  ==============================================  ==========================================

The M8 straps of ``VDD`` lie at y 6.950, 28.550, 50.150, 71.750 and 93.350 um, and those of ``VSS`` at y 4.550, 26.150, 47.750, 69.350 and 90.950 um (lower edges). The block was extracted with nothing above it, so the coupling of a top-level wire on M8 or M9 to the block's own wires is in none of its views.

4. Power
========

The block has one supply pair. Its supply pins are the M9 straps of its own grid, listed below from the abstract.

=======  ==================================  ==================================================
Pin      Shapes                              Position (um)
=======  ==================================  ==================================================
``VSS``  18 straps, 1.6 x 95.868 um, on M9   x 4.55 + 21.6 k (left edge), k = 0 to 17,
                                             y 1.341 to 97.209
``VDD``  18 straps, 1.6 x 95.868 um, on M9   x 6.95 + 21.6 k (left edge), k = 0 to 17,
                                             y 1.341 to 97.209
=======  ==================================  ==================================================

The top's grid must meet every strap. Within the block the supply runs from M9 through M8 and M7 straps to M5 and M6 and the M1 and M2 followpins, and the memories are joined from M5 and M6.

The static drop budget is 3% of the supply per rail at the typical corner, shared between the top's grid and the block (Lunette-BSF plan, section 7.2). With ideal supply at its M9 pins, the block itself uses the share given below, which leaves the rest to the top. The power is that of the sign-off workload in the functional mode at TT.

======================================  ===============================================
Item                                    Value
======================================  ===============================================
Worst static drop inside the block, TT  ``VDD`` 8.03 mV, 1.15% of 0.7 V (estimate)
                                        ``VSS`` 7.81 mV, 1.12% of 0.7 V (estimate)
Share of the 3% budget                  About 38% on ``VDD``, leaving 1.85% to the top
Power, workload, TT                     69.2 mW, of which 46.9 mW in the SRAMs
                                        (estimate)
======================================  ===============================================

The drop and the power are estimates because the SRAMs' share comes from their typical-only view and from the plan's load of 5 mW per 2048x39 and 3 mW per 256x64 macro (Lunette-BSF plan, section 7.2).

5. Clock
========

``clk`` enters on M6 at the middle of the west edge (y 49.296 um) and drives one tree with its own trunk, so the top sees one clock pin of 2.2 fF at SS and 2.5 fF at FF. The insertion delay from ``clk`` to the registers and SRAM clock pins is given below for the top's balancing. The minimum and maximum are the timing models' clock tree paths, taken with the early and the late derate of each corner. The mean is sign-off's mean arrival at the registers, which is the reference of the port budgets.

=====================  ============  ============  =========
Corner                 Minimum (ps)  Maximum (ps)  Mean (ps)
=====================  ============  ============  =========
SS 0.63 V 100 C, aged  352.7         565.7         447.9
TT 0.70 V 25 C         \-            \-            341.5
FF 0.77 V 0 C          237.5         363.0         291.7
=====================  ============  ============  =========

The spread between minimum and maximum is the block's own skew (131.3 ps at SS between registers, in sign-off) plus the derates. Against flat timing of the same database the models' clock tree paths differ by at most 3.1 ps. The project's cell report, which times the tree at SS with the late derates of the functional SDC, places the register clock pins at 440.4 to 582.1 ps and the seven SRAM clock pins at 465.0 to 509.2 ps. Release 1.3's target of below 509.3 ps at SS is missed by 72.8 ps, and 2,153 register clock pins lie at 509.3 ps or later. The latest are two registers of lane 1's prefix (``u_lane1.u_prefix.region_index[3]`` and ``[4]``, 582.1 ps), and the next lie at 549.6 ps. Their clock paths were not traced (Release 1.3: the 4:1 outline, section 9). The SRAM clock pins' part of the tree is an estimate, because their 25 fF pin load comes from the typical-only view. Each timing model carries the clock tree path, so a top that reads the models balances against them directly.

The tree meets the 50 ps clock slew limit at every corner. The project's clock-slew check, which covers every pin of the tree, finds 44.8 ps at worst at SS, 42.3 ps at TT and 42.1 ps at FF, and sign-off finds 42.3 ps at TT at the register clock pins. The worst pin at every corner is the clock pin of the register ``u_lane0.u_prefix.low[20]``.

6. Port timing
==============

6.1 Budgets
-----------

Each port path inside the block is closed against the budget given below, which the per-mode SDC carries. Every delay is measured from the mean clock arrival at the block's registers (section 5), and each input is driven by a ``BUFx2_ASAP7_75t_R`` and each output loaded with 5 fF.

=========================================================  ======  =========  ============  ============
Ports                                                      Edge    Direction  Maximum (ps)  Minimum (ps)
=========================================================  ======  =========  ============  ============
``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tvalid``      north   in         400           0
``s_axis_tready``                                          north   out        400           0
``m_axis0_tready``, ``m_axis1_tready``                     south   in         450           0
``m_axisL_tdata``, ``m_axisL_tlast``, ``m_axisL_tvalid``   south   out        450           0
``rst_n``, ``scan_en``, ``scan_in``                        west    in         400           0
``scan_out``                                               west    out        400           0
=========================================================  ======  =========  ============  ============

An input budget of 400 ps means that the top delivers the input at most 400 ps after the mean arrival, and an output budget of 450 ps that the top needs 450 ps of the cycle after the block's output. The committed SDC names the clock pin of ``u_lane0.u_prefix.low[2]$_DFFE_PP_`` as the reference, the register whose arrival at SS lies nearest the mean. The 373 port registers lie within 40.0 ps of the mean at SS, 31.2 ps at TT and 26.7 ps at FF, against sign-off's limit of 50 ps.

6.2 Hold assumption
-------------------

The block's hold repair assumes a minimum input delay of 0 ps. No input may change before the mean clock arrival at the block's registers, and the top must keep every input stable until then at every corner. In turn, no output of the block changes before the mean arrival. The timing models carry the input conditions as setup and hold arcs against the ``clk`` pin, as given below (worst of rise and fall, per group, ps).

=======================  ==================  ==================  ===================  ===================
Group                    Setup, SS aged      Hold, SS aged       Setup, FF            Hold, FF
=======================  ==================  ==================  ===================  ===================
``s_axis_tdata[254:0]``  -216.2 to -82.7     239.1 to 334.6      -174.2 to -114.6     172.5 to 227.4
``s_axis_tvalid``        2.1                 264.0               -83.7                199.2
``s_axis_tuser``         4.4                 253.2               -85.0                192.5
``m_axis0_tready``       -16.4               326.9               -70.7                221.8
``m_axis1_tready``       -52.0               304.6               -97.0                215.5
``rst_n``                -8.9                278.7               -79.8                202.4
``scan_in``              -195.8 to -86.5     228.9 to 319.0      -154.5 to -85.8      148.3 to 210.3
``scan_en``              685.4               261.3               288.6                191.3
=======================  ==================  ==================  ===================  ===================

A positive hold figure is the time after the clock edge at ``clk`` for which the input must stay stable. ``s_axis_tdata[255]`` is not read (Lunette-BSF interface, section 2.3) and has no arc. ``scan_en`` reaches every scan flip-flop and clock gate through a tree of repeaters and needs 685.4 ps of setup at SS, well within the 5,000 ps shift period. In functional operation it is held at 0.

Each corner has two models. The late model (``bsf_ss_aged.lib``, ``bsf_ff.lib``) gives every output its late clock-to-output table, and the early model (``bsf_ss_aged_early.lib``, ``bsf_ff_early.lib``) is the same model with every clock-to-output table moved to the early arrival, taken with the early cell and net derates. The moves are 109.2 to 173.6 ps at SS and 42.8 to 63.5 ps at FF. The input arcs and clock tree paths of the two models are the same. The top must read the early model as the min library of the corner and the late model as the max library, so that its hold checks against the block's outputs use the early arrivals. In OpenSTA the four models are read as shown below, and other tools have an equivalent.

.. code-block:: tcl

   read_liberty -corner ss -max bsf_ss_aged.lib
   read_liberty -corner ss -min bsf_ss_aged_early.lib
   read_liberty -corner ff -max bsf_ff.lib
   read_liberty -corner ff -min bsf_ff_early.lib

The early models were compared with flat timing of the same database and parasitics (``make views_compare``), for seven outputs of the three groups, with the models' own constraints and a 5 fF load. The earliest change of each output is given below in ps from the clock edge at ``clk``. The difference is the model less flat timing, taken before rounding, and a positive difference is optimistic for hold.

=====================  ==========  =======  ==========  ==========  =======  ==========
Output                 SS model    SS flat  Difference  FF model    FF flat  Difference
=====================  ==========  =======  ==========  ==========  =======  ==========
``s_axis_tready``      632.5       632.7    -0.2        391.4       392.3    -0.9
``m_axis0_tdata[0]``   536.8       535.5    1.3         339.4       339.5    -0.1
``m_axis0_tvalid``     590.7       589.2    1.5         368.7       368.7    -0.0
``m_axis1_tdata[39]``  533.2       531.6    1.6         335.7       335.5    0.2
``m_axis1_tlast``      567.4       566.0    1.4         352.2       352.4    -0.1
``scan_out[0]``        640.1       638.1    2.0         398.8       398.7    0.1
``scan_out[7]``        754.9       753.0    1.9         450.9       450.8    0.1
=====================  ==========  =======  ==========  ==========  =======  ==========

The models leave out the net derates of the functional SDC (0.95 early, 1.05 late) on the input arcs and on the late clock-to-output arcs. In the same comparison, which also covers eleven inputs of every group, the input arcs lie up to 3.2 ps on the optimistic side at FF (``rst_n`` and ``scan_en`` hold, ``scan_en`` setup) and up to 2.2 ps at SS (``scan_in[0]``), and the late clock-to-output arcs up to 4.2 ps at FF and 3.1 ps at SS, both on ``s_axis_tready``. Ports outside the comparison were not checked against flat timing. The margins that the top should keep against the differences of both comparisons are given below.

==============================  =========================================  ===========
Check at the top                Largest optimistic difference              Margin (ps)
==============================  =========================================  ===========
Hold, block output to the top   2.0 ps at SS, ``scan_out[0]``              3
Hold, top to block input        3.2 ps at FF, ``rst_n``                    4
Setup, top to block input       3.2 ps at FF, ``scan_en``                  4
Setup, block output to the top  4.2 ps at FF, ``s_axis_tready``            5
==============================  =========================================  ===========

7. Reset
========

``rst_n`` is synchronous and active low, and is timed as a west input. It must be held at 0 for at least 2 consecutive rising edges of ``clk`` (Lunette-BSF interface, section 4). The first edge that samples it at 0 drives ``s_axis_tready`` and both ``m_axisL_tvalid`` to 0, and the second clears every other register, those behind clock gates included. After the release ``s_axis_tready`` rises within 300 cycles, once the count banks are cleared. Reset discards every entry that has not been sent.

8. Scan
=======

With ``scan_en`` at 1 the registers form eight chains from ``scan_in[k]`` to ``scan_out[k]``, shifted by ``clk`` at up to 200 MHz (Lunette-BSF interface, section 6). The SRAMs are disabled while ``scan_en`` is 1. Capture is launch-off-capture at the functional rate with ``scan_en`` at 0 (Lunette-BSF plan, section 1). Every scan flip-flop inverts, because it has only an inverted output, and no inverter lies on the scan links. Chain 0, with an even number of flip-flops, therefore passes data through uninverted, and the other chains invert. The chains of the final netlist are given below.

=======  ===============  ================  ===========  ===========
Chain    Input            Output            Flip-flops   Inverts
=======  ===============  ================  ===========  ===========
0        ``scan_in[0]``   ``scan_out[0]``   1,274        no
1 to 7   ``scan_in[k]``   ``scan_out[k]``   1,273 each   yes
Total                                       10,185
=======  ===============  ================  ===========  ===========

A full load or unload therefore takes 1,274 shift cycles, 6.4 us at 200 MHz.

The chains are stitched twice. Placement stitches each chain along a horizontal stripe of the core, and the clock tree stage cuts them again in clock tree order once the tree stands, before any hold repair. A walk from ``clk`` takes the registers and subtrees of each clock net nearest first, so that the registers of one leaf follow each other and a step between leaves climbs as few levels of the tree as it can. The walk's sequence is cut into eight pieces of the lengths above, each between the port buffers of its ``scan_in`` and ``scan_out`` pins. Consecutive flip-flops thus share most of their clock path, and few scan links need hold cells. Only chain 0 starts near the west edge, and the first and last links of the other chains run from the west pins to registers that can lie anywhere in the core, buffered like any long net. The order of the flip-flops belongs to this layout and its clock tree, so test patterns must take it from the final netlist.

The project's scan shift simulation runs on the final netlist (``6_final.v``), with the clock tree, the hold cells on the scan links and the ECO stage's changes, and shifts every chain. The project's scan rule check holds the chains of the routed database to the lengths above and to their pins.

9. Contract with the adder array
================================

The south lanes are AXI4-Stream, and the block keeps two entries of one bucket apart by counted cycles, as the interface specifies (Lunette-BSF interface, section 2.6). A counted cycle of lane L is every cycle except those in which ``m_axisL_tvalid`` is 1 and ``m_axisL_tready`` is 0. The rules are given below.

==========================================  ====================================================================
Rule                                        Requirement
==========================================  ====================================================================
Same-bucket spacing                         Two entries of one bucket on one lane, leaving at edges t1 < t2,
                                            have at least 48 counted cycles in t1 < t <= t2
Pass boundary                               The same 48 counted cycles lie between the last entry of a pass
                                            and the first of the next pass on that lane, whatever their buckets
Pipeline advance                            The adder array advances its pipeline by one stage in every counted
                                            cycle, including cycles with ``m_axisL_tvalid`` at 0
Receiver waiting for ``tvalid``             Allowed, and the spacing expires through the cycles with
                                            ``tvalid`` at 0
``tlast``                                   1 on the last entry of each bucket that the lane sends in the pass
==========================================  ====================================================================

Without stalls the spacing gives t2 - t1 >= 48. The two lanes are independent, and the order of entries on a lane is otherwise free.

10. Throughput
==============

One pass sorts two windows of up to 2,048 scalars, and a batch needs 11 passes, with the window pairs (0, 1) to (20, 21). Window 21 holds only scalar bits 254 to 252 plus a carry, so its entries fall in 8 buckets, and at one transfer per bucket every 48 cycles its drain takes over 13,000 cycles (Lunette-BSF interface, section 5). The next scatter into that lane waits for the drain, so the interval after the window 20/21 pass is about three times a normal one. The figures of the sign-off bench are given below in cycles, for 2,048 random scalars a pass with both lanes always ready. The requirement is that of the Lunette-BSF interface, section 5.

========================================  ============  ==========
Item                                      Requirement   Value
========================================  ============  ==========
Longest normal pass interval              none          5,138
Interval after the window 20/21 pass      none          15,509
``pass_cycles``, mean of 11 intervals     6,200         6,006
========================================  ============  ==========

A top that stalls the south lanes lengthens every figure, and the window 21 drain binds whenever a batch uses all 22 windows.

11. Memory abstract
===================

The three 2048x39 SRAMs lie rotated along the north and south edges, with their pins on M4. In the kit's abstract the M4 obstruction covers the pin edge and the supply rails start 24 nm behind the pins, so the router found no access to them. The layout was therefore placed and routed with a run-time copy of the abstract whose M4 obstruction and supply rails start 96 nm behind the signal-pin edge (``flow/strip_lef.py``). The layout thus assumes that the memory has no M4 shape other than its pins within 96 nm of that edge. DRC and LVS saw the SRAMs only as their abstract pins, so sign-off does not cover this assumption, and it must be confirmed against the memory's real layout.

12. Views
=========

The flow builds every view from the final routed database with ``make views``, which ``make signoff`` runs. The views are listed below. The committed views are those of the release build. Sign-off's rebuilt check compares nine of them with the ones just built (``bsf.lef``, ``bsf_pins.rst``, the four Liberty models and the three SDC files), and the others are built only.

===================  ====================================  ====================================================  =========
View                 File                                  Corner and content                                    Committed
===================  ====================================  ====================================================  =========
Layout               ``build/bsf/6_final.gds``             Final layout, merged with the kit's cells             no
Abstract             ``views/bsf.lef``                     Outline, signal pins, M9 supply pins, obstructions    yes
                                                           of section 3
Pin tables           ``views/bsf_pins.rst``                Section 2.2                                           yes
Timing model, SS     ``views/bsf_ss_aged.lib``             SS 0.63 V 100 C, extracted parasitics, late cell      yes
                                                           derate 1.124 (SRAMs 1.177), early 0.95 (SRAMs 0.90)
Early model, SS      ``views/bsf_ss_aged_early.lib``       The SS model with the early clock-to-output tables    yes
                                                           of section 6.2
Timing model, FF     ``views/bsf_ff.lib``                  FF 0.77 V 0 C, extracted parasitics, no aging, late   yes
                                                           cell derate 1.05 (SRAMs 1.10), early 0.95 (0.90)
Early model, FF      ``views/bsf_ff_early.lib``            The FF model with the early clock-to-output tables    yes
                                                           of section 6.2
Netlist              ``build/bsf/6_final.v``               Final Verilog, without fill and tap cells             no
Parasitics           ``build/bsf/views/bsf_ss.spef``,      One extraction for each corner                        no
                     ``bsf_ff.spef``
Constraints          ``views/bsf_func.sdc``,               Each mode's constraints at SS with the aged derates,  yes
                     ``bsf_shift.sdc``,                    plain values and the port budgets' reference
                     ``bsf_capture.sdc``                   register named
Clock-layer report   ``build/bsf/views/clock_layers.txt``  The project's clock-layer check on the final          no
                                                           database
===================  ====================================  ====================================================  =========

Each timing model is written in a session with one corner loaded, from the functional constraints without driving cells or output loads and with ``scan_en`` free, so that it carries the shift arcs too. Because the model writer sets the constraints' derates aside, each model is timed on copies of its corner's Liberty whose scale factors carry the same cell derates. The early model is written in the same session, from the early and late arrival at each output. The SRAMs' timing in every model is an estimate, derated from their typical-only view.
