.. ----------------------------------------------------------------------
.. closure.rst: runs from R5 toward sign-off closure
.. ----------------------------------------------------------------------

==================================================
Closure runs after R5
==================================================

Run R5 missed setup at SS by 44.6 ps on 89 port paths, the clock slew (117.7 ps at SS), the port register skew (52.4 ps) and the data slew (146 pins over 90 ps at SS). This record follows the runs that worked those classes down, in the order ports, clock tree, data slew, then the routed ECO. Each section gives the tool's own lines, the cause, the fix and the figures before and after.

1. Registered port boundary
===========================

In R5 the worst path ran from ``m_axis0_tready`` through an 84 ps hold cell and four buffers into the hold timeline's shift enable, which loads about 370 registers in each lane, and the next group ran from ``s_axis_tvalid`` into the configuration registers. With about 500 ps of insertion, the derates put the capture clocks about 85 ps ahead of the port reference, so every port path lost that before its logic started.

The RTL now has a registered boundary (commit 9fd6504, rows in the plan, section 6.1). Each lane keeps registered copies of the last edge's handshake and output cursor, and the hold timeline, the pass gap and the drain status work from them one cycle behind the port. A spare register beside the output register takes the head while the output waits, so the head, queue and occupancy logic see only registers. The ingress sequencer takes each north beat from a registered copy one cycle after its transfer, and the configuration fields load from the scalar register, which still holds the beat. AXI4-Stream's same-edge handshake keeps the live ``tready`` on each lane's output register, and the live ``s_axis_tvalid`` on ``s_axis_tready``'s next value.

The fan-out of each port, counted through logic to register inputs on the synthesized netlists, is given below.

====================  ===========  ===========
Port                  R5           Commit 9fd6504
====================  ===========  ===========
``m_axis0_tready``    417          50
``m_axis1_tready``    417          50
``s_axis_tvalid``     76           2
``s_axis_tuser``      62           2
====================  ===========  ===========

The bench passes unchanged (15 tests, and 84 further seeds), and coverage and mutants pass with the same four survivors as before the change. The timeline's one-edge lag lets a repeat in one bucket leave 49 cycles apart rather than 48 when the lane is always ready, so ``pass_cycles`` rose from 5,982 to 6,006 and the interval after the window 20/21 pass from 15,239 to 15,509. Synthesis gave 44,930 cells (44,556 before).

The worst setup at placement is given below (SS aged, placement estimates). After the change no port path is among the worst 20 at placement, so slack by port group was not tabulated.

=================================  ==================  ==============
Figure                             P3 (R5's RTL)       R7
=================================  ==================  ==============
Worst setup, whole block           -43.5 ps            +75.7 ps
Worst path starts at               ``s_axis_tuser``    a register
=================================  ==================  ==============

2. Clock tree
=============

R5's tree was LVT ``BUFx12`` throughout, 17 levels deep, with 475 to 582 ps of insertion. Clusters were left to the builder, which hung registers up to 150 um from their leaf buffer, and H-tree leaves drove up to 25 buffers over 37 x 72 um (91 ps of slew at SS, extracted). The tree is now built in SLVT (``BUFx12``, ``BUFx16f``, with ``BUFx24`` for upsizing), with leaf clusters of at most 12 sinks within 30 um, and a driver-sizing pass after the tree moves any buffer whose loads see more than 35 ps at the placement estimate up one size. Trials ctsA and ctsB ran the clock-tree and global-route stages on R5's placement (old RTL) at 4 threads.

======================================  ============  ============  ============
Figure (placement estimate, SS)         R5 (tree)     ctsA          ctsB
======================================  ============  ============  ============
H-tree leaf limit                       15            15            8
Insertion, min to max                   484 to 592    393 to 500    453 to 537
Worst clock slew                        225.4         71.7          62.6
Setup after the tree's repair           -0.8          +4.6          -3.8
Hold cells, tree stage                  5,345         5,120         5,348
Setup at global route, after hold       -56.0         stopped       -18.6
======================================  ============  ============  ============

Trial ctsA stopped in the hold repair at global route with GRT-0228 (edge usage 65535) after setup repair had removed 12 buffers and cloned one gate inside the incremental router. Setup repair there now skips buffer removal and cloning. The leaf limit of 8 won: its register arrivals spread over 84 ps against 107 ps, and the scalar register's gate, a port register group, sat within 25 ps of the mean (458 to 503 ps against a mean of 482 ps), where ctsA clocked it up to 53 ps early.

Hold cells are now counted by cause. On ctsA's tree, 4,660 of 5,120 sat between registers, 432 at port inputs and 28 at SRAM inputs. Between registers the cost comes from the derates on the uncommon part of the tree: with the aged late derate on the capture clock, an uncommon 400 ps carries about 70 ps of hold pessimism (plan, section 8).

3. Run R7
=========

Run R7 is the registered-boundary RTL (commit 9fd6504) with the tree above (commit f07d550), at 8 threads from synthesis. Its figures by stage are given below.

=====================================  ============
Stage and figure                       R7
=====================================  ============
Placement, setup WNS                   +75.7 ps
Placement, hold WNS                    +25.2 ps
Tree, insertion min to max             417.7 to 515.2 ps
Tree, worst clock slew (estimate)      55.9 ps (level 15)
Tree, drivers upsized                  34
Tree, setup and hold after repair      -1.9 ps, +4.4 ps
Tree, hold cells (port, SRAM, reg)     504, 16, 4,720
Global route, setup before repair      -32.1 ps
Global route, setup and TNS            -12.7 ps, -24.2 ps
Global route, hold                     -4.3 ps
Global route, overflow                 0 congested regions
=====================================  ============

At global route the four failing endpoints run from the count banks' words into the prefix unit's running sums (``u_lane0.u_count.bank_word[53]`` to ``u_lane0.u_prefix.high[47]``), internal paths. No port path is among the worst 20.

The detailed route converged to 0 violations in 35 minutes (30 minutes 45 seconds of router time at 8 threads, peak 23.7 GB), with 417,215 um of wire and no unrouted net. The flow's own extraction and timing of the final database (views stage) gave the figures below against R5.

=====================================  ===================  ===================
Figure (flow's extraction)             R5                   R7
=====================================  ===================  ===================
Setup WNS, func and capture, SS aged   -44.6 ps             +2.1 ps
Setup WNS, shift, SS                   +55.7 ps             -27.0 ps
Hold WNS, SS and FF                    +9.5 ps              +24.1 ps (SS), +2.4 ps (FF)
Clock insertion at SS                  475.2 to 581.9 ps    405.6 to 507.8 ps
Worst clock tree slew, SS              117.7 ps             54.2 ps
Pins over the slew limits, SS          146                  19
Upper clock nets off M5 to M7          69                   61
=====================================  ===================  ===================

Shift mode now misses, on paths from ``scan_en``. The report shows why::

  400.0  863.6 v input external delay
   84.7  951.1 v hold32106/Y (HB4xp67_ASAP7_75t_L)
   ...
   49.2 1151.2 v wire25886/Y (BUFx12f_ASAP7_75t_R)
   48.5 1199.7 v load_slew25878/Y (BUFx12f_ASAP7_75t_R)
   47.5 1247.1 v load_slew25876/Y (BUFx12f_ASAP7_75t_R)
   ... (about 90 buffers in one chain)

Left to repair_design at scan stitching, the scan enable's 10,000 loads became one chain of slew buffers about 5 ns long. The scan stitch stage now builds the scan enable as a three-level tree (commit c0026f5): 214 leaf, 23 middle and 2 top buffers, each at the centre of its loads. On R7's global placement the longest path from ``scan_en`` fell from 5.4 ns to 1.47 ns at the placement estimate.

4. Sign-off of run R7
=====================

``signoff run signoff/bsf.toml -D build=build/bsf -j 8`` ran on R7's build in its own checkout (commit b952c7a, which adds the hand-off views and changes no stage before them), and ended SIGNOFF FAIL with 25 checks passed. The items that failed are given below. Every other failure was a pending row of R5 that R7 had closed (setup in func and capture, port skew, clock slew at TT, data slew at TT and FF), which the sign-off asks to remove, and the record check, whose figures had moved from R5's.

=================  ============================================================================
Item               R7
=================  ============================================================================
setup/shift/SS     -27.0 ps, ``scan_en`` to the scan enables, 50 of 31,588 endpoints
slew, SS           15 data pins over 90 ps, worst 110.9 ps at ``_67997_/A1``
port skew          passed (R5: 52.4 ps against 50 ps)
clock slew, TT     passed (R5: 110.9 ps against 50 ps)
hold               +2.4 ps at FF, the worst over all modes and corners
goals              passed (die 38,849 um2 against at most 38,850)
=================  ============================================================================

The project's own checks on R7 passed the reset simulations, the scan shift (8 chains of 1,273 or 1,274 flip-flops), the SLVT share (3.43% of 62,536 cells) and the cell report (insertion 405.6 to 464.1 to 507.8 ps, skew 102.3 ps at SS). The clock-layer report failed with 61 of 869 upper clock nets off M5 to M7, and the clock-slew script failed at SS and FF on a few pins (54.2 ps worst at SS).

The 15 slew pins lie on six nets, each driven by a ``BUFx2`` or ``INVx2`` over 25 to 36 um of routed wire, which global route's estimate had passed. The finish stage now times the routed database with its own extraction and moves every driver of a pin over the limit to its SLVT twin, which has the same footprint and pins, so no wire changes. A swap that would take hold below zero (or lower still, where it is already below zero) is undone. On R7's routed database this moved 6 drivers and left no data pin over 90 ps (4 clock pins at 50.2 to 50.7 ps remained), in 2 minutes (commit 0a12528). The clock driver sizing target went from 35 to 30 ps for the clock pins (commit ac5cacf).

5. Release build
================

The release build (run REL) is R7's flow with the scan enable tree, the clock driver target of 30 ps and the routed threshold swap, built by ``make signoff NUM_THREADS=8`` in a clean clone with an empty HOME. Its stage figures are given below.

=====================================  ======================
Stage and figure                       REL
=====================================  ======================
Tree, insertion min to max (estimate)  412.7 to 510.1 ps
Tree, worst clock slew (estimate)      55.0 ps
Tree, drivers upsized                  66
Tree, hold cells (port, SRAM, reg)     503, 7, 4,968
Global route, setup and hold           -8.8 ps, +10.0 ps
Detailed route                         0 violations, 36 min
Threshold swap at finish               7 drivers, none undone
Sign-off setup, SS aged                +10.8 ps
Sign-off hold, worst (FF)              +9.0 ps
Sign-off clock slew at TT              37.9 ps
Sign-off port skew, SS                 33.1 ps
Wire                                   419,489 um
=====================================  ======================

The worst tree slew at the estimate stays on ``clknet_7_41__leaf_clk_regs``, an H-tree leaf net that a ``BUFx24`` already drives to five cluster buffers over 30.7 x 64.3 um, so upsizing cannot reach it. Splitting that branch or adding a repeater is the fix in view.

5.1 Clock-slew trial after the release
--------------------------------------

The own clock-slew script's misses on the release build sit below drivers that are already ``BUFx24``, so upsizing cannot reach them. A trial on the release build's placement (clock-tree stage only, not in the flow, 8 threads) gave each ``BUFx24`` whose loads still saw more than 30 ps a twin on the same input net, which took the half of the loads farther along the net's longer side, and then ran the upsizing again. It split 23 drivers and upsized one more. At the placement estimate the worst load slew fell at tree levels 14 to 16 (from 47.8, 55.0 and 40.7 ps to 44.3, 46.0 and 30.9 ps), but the twins loaded their parents, and level 13 rose from 34.3 to 64.0 ps, so the worst tree slew went from 55.0 to 64.0 ps. Setup after the tree's repair was +1.0 ps and hold +5.4 ps. The trial was not adopted. Splitting again until no net is over its target, or bounding the fan-out of each gated root net when the tree is built, is the next step.

6. Routed ECO stage
===================

The ECO stage (flow/eco.tcl, ``make eco``) was reworked on R5's routed database at 4 threads. In R5e its detailed route had restarted the whole block with 705,306 violations. Counting wires at each step showed that the clean-up removed the wires of only 508 nets. The cause was the extraction that ran earlier in the same session: it re-encodes every routed wire, and the detailed router then misread them. With the same 260 cell changes, the first pass of the router found 718,172 violations by 60% of the pass with that extraction in the session, and 1,353 for the whole pass without it. The stage now extracts in a session of its own, locks the untouched cells around legalization, keeps guides only on the nets that lost their wires, and runs the router's first pass and then only its repair passes. Its result on R5 is given below.

==================================  ============  ============
Figure                              Before        After
==================================  ============  ============
Setup WNS, SS aged                  -30.0 ps      -0.2 ps
Setup TNS, SS aged                  -612.1 ps     -0.3 ps
Hold WNS, SS and FF                 +0.005 ps     +6.6 ps
Data pins over 90 ps                144           11
Cells new, resized or moved         \-            260
Nets routed again                   \-            511
Router violations                   \-            4 (M2 shorts)
Router time, peak memory            \-            50.7 min, 24.0 GB
==================================  ============  ============

Of the 60,720 nets outside the clean-up, 60,719 kept a wire of the same encoded size. The 4 shorts and the time, most of it pin access and two passes over the whole block, keep the stage outside the chain. The same extraction effect broke the first release build's GDS (runs/release.rst), where the finish stage extracted and saved in one session.

7. Clock tree levels (run S1)
=============================

On the release build the own clock-slew script's 9 misses at SS were of two kinds. Seven were the inputs of the 16 ``BUFx16f`` below lane 0's second count bank word gate, whose root net a ``BUFx24`` drove over 32 x 28 um with 83 um of wire (62.6 ps). The other two were the inputs behind two ``BUFx4f`` repeaters that ``repair_clock_nets`` had put on the trunk and on one gate's branch (50.3 and 50.7 ps). The driver sizing skipped those repeaters, since they were not among its sizes.

Commit 35d56a6 brings any other buffer on the tree to the smallest tree size before it sizes up. A net whose driver is already ``BUFx24`` and whose loads, all buffers, still see more than 30 ps at the placement estimate gets one more level. Its loads are halved along the longer side until each group has at most 4, a ``BUFx12`` is placed at the centre of each group, and the sizing runs again on the new nets. On the release placement this gave 9 nets a level with 26 buffers. A clean build of that commit (run S1, ``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record`` in a clean clone, empty HOME) gave the figures below against the release build.

=======================================  ==================  ==================
Figure                                   REL                 S1
=======================================  ==================  ==================
Tree, worst load slew (estimate, SS)     55.0 ps             41.2 ps
Tree, insertion min to max (estimate)    412.7 to 510.1 ps   419.2 to 521.9 ps
Tree, hold cells (port, SRAM, reg)       503, 7, 4,968       537, 8, 4,831
Global route, setup and hold             -8.8 ps, +10.0 ps   +5.3 ps, +8.7 ps
Detailed route                           0 violations        0 violations, 38 min
Threshold swap at finish                 7 drivers           6 drivers, none undone
Own clock slew, worst SS / TT / FF       62.6 / 58.9 / 60.0  40.7 / 38.2 / 38.2 ps
Own clock slew, pins over 50 ps          9 / 4 / 4           0 / 0 / 0
Sign-off setup, SS aged                  +10.8 ps            +4.4 ps
Sign-off hold, worst (FF)                +9.0 ps             +8.7 ps
Sign-off clock slew at TT                37.9 ps             37.8 ps
Sign-off port skew, func, SS             33.1 ps             32.6 ps
Register skew at SS (own cell report)    100.1 ps            99.8 ps
Cells, SLVT share                        62,209, 3.44%       62,233, 3.49%
Wire                                     419,489 um          419,749 um
=======================================  ==================  ==================

The tree change cost setup margin (+10.8 to +4.4 ps). The worst sign-off paths are port paths again: ``s_axis_tvalid`` to ``u_ingress.accepted`` at +4.4 ps, then ``m_axis1_tready`` to lane 1's output cursor at +13.1 ps. The five worst endpoints in the sign-off report are all port paths. The added levels sit on gated branches and move their arrivals against the ungated ones and against the mean arrival that the port budgets follow; which registers moved was not traced. S1's sign-off failed only its rebuilt check, since the committed views were the release build's. Its views were committed (commit 800ff10) for the clean rebuild in section 9.

8. Clock layers
===============

On S1 the own clock-layer script found 76 of 892 upper clock nets partly off M5 to M7 away from pin access (214.9 um in all). Reading the routes showed two causes. The global router gives some of these nets guides on M4 away from their pins (27 of 866 nets on the release build, up to 18 um each), although the clock layer range is set. On the others the guides lie on M5 to M7 apart from the pins' gcells, and the detailed router still routes parts of them on M2 to M4. Five trials were run on S1's databases, none in the flow.

==========================================================  ==============  ============  ================
Trial (S1's database, 8 or 4 threads)                       Upper nets off  Wire off      Router
==========================================================  ==============  ============  ================
S1 as routed                                                76              214.9 um      0 violations
ECO stage: off nets rerouted on guides lifted to M5/M6      66              184.0 um      1 M2 short
Clock network routed alone on lifted guides                 77              167.1 um      0 violations
As above, lifted guides widened by one gcell                63              117.8 um      0 violations
Clock network routed alone with the layers set to M5 to M7  \-              \-            114 DRT-0255, stop
Upper nets alone, layers M5 to M7, via access from M5       \-              \-            DRT-0255, stop
==========================================================  ==============  ============  ================

The ECO trial (commit 596d53c, ``make eco`` on S1's routed database) lifted every M1 to M4 guide gcell more than 1 um from a pin onto M5 and M6, and gave each pin's gcells a stack up to M6. It also added 5 slew and 110 hold buffers, routed 305 nets again in 26.2 minutes, and took setup from +17.3 to +18.3 ps and hold from +1.9 to +8.3 ps in the flow's own timing. It left one M2 short, so the stage failed and stays outside the chain. The trials that routed only the clock network, with every other net's guides removed, show that congestion is not the cause. With no other signal wire in the block, 77 nets still left the range, with runs such as 30 um of M4 in ``clknet_3_4_1_clk_regs`` where its guides were on M5 and M6 only. Widening the lifted guides, so that an M6 strap pair (0.672 um, more than a gcell) could not close a row, saved 14 nets. Restricting the detailed router to M5 to M7 left it no way down to the M1 pins (DRT-0255), also with only the upper nets routed and via access set to M5 (``-via_access_layer``).

A fifth run of the widened trial wrote the router's guide coverage per net and layer (``-output_guide_coverage``). In ``clknet_3_4_1_clk_regs`` 3.1% of its M4 wire lies inside its M4 guides, and in ``clknet_2_2__leaf_u_ingress.scalar_clock`` 7.1%, against 100% on M5 and M6. The router therefore routes outside its guides on the lower layers, and the guides do not hold a net to its layers. Two ways remain that were not tried: a pre-route of the upper clock nets whose pins are reached through via stacks only, and a repair of the routed wire that moves each M2 to M4 run away from a pin onto M5 or M6 and then lets the router clear what that breaks.

9. Clean rebuild (run S2)
=========================

Run S2 is ``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record`` in a clean clone of commit 800ff10 with an empty HOME, in one invocation. Commit 800ff10 is S1's flow with S1's views committed, so the rebuild could be compared with them. Every stage was built (synthesis 65 s, global placement 234 s, clock tree 368 s and 75 s, global route 635 s, detailed route 2,022 s, finish 90 s), and its results equal S1's: the synthesized netlist is byte-identical, the tree, global-route and route summaries are the same, and the router reports 419,748 um of wire, as on S1. The whole invocation took 99 minutes. The sign-off's last line was::

    SIGNOFF PASS bsf: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The rebuilt check passed 7 of 7 items. The lock check was not applicable in the clone, because the locked limits cannot be found from its folder, and the record check wrote its 15 figures into the clone's runs/signoff.csv without comparing them. The project now carries that file. ``signoff run signoff/bsf.toml -D build=build/s2 -j 8 --release`` from the project checkout on S2's build then gave the line below, with the lock check and the record check (17 of 17 figures) passed::

    SIGNOFF PASS bsf: 30 passed; not applicable: frozen, antenna, levels, faults

The project's own checks, which S2's ``make signoff`` ran after its sign-off, are given below.

==================================  ============================================================
Own check on S2                     Result
==================================  ============================================================
Reset simulation, RTL and netlist   passed
Scan shift, 8 chains                passed (1,273 or 1,274 flip-flops each)
SLVT share                          passed, 3.49% of 62,233 cells
Cell report, func and shift         passed; register insertion 409.8 to 509.5 ps, skew 99.8 ps
Clock slew, every tree pin          passed at SS, TT and FF in every mode (40.7, 38.2, 38.2 ps)
Clock layers                        failed, 76 of 892 upper clock nets partly off M5 to M7
==================================  ============================================================

``make signoff`` therefore ended with ``make: *** [Makefile:47: signoff] Error 1``, and the clock-layer row stays in signoff/pending.

10. Upper clock nets routed first (trials K1 to K7, runs T0 and T1)
===================================================================

Section 8 showed that the detailed router leaves its guides on the lower layers. The clock step of the routing stage (commits 0ec69ce and b82433b) therefore routes the 892 upper clock nets before any other net and alone, with routing obstructions on M2 to M4 everywhere but in windows around their pins, so that from a pin the router can only climb. The other nets' global-route guides wait in a file, and the detailed step routes them around the clock wires. The trials ran on S2's global route (the flow's own, unchanged by these commits), at 8 threads unless the table says otherwise. K1 to K4 and K7 ran from session scripts that are not in the repository, with the clock-net procedures of commit c7abc5e and the settings that the table gives; K5 and K6 ran the clock step of branch trial-k5, which is not merged.

=====  =====================================================================  ==============  =========  =============================
Trial  What                                                                   Upper nets off  Wire off   Router
=====  =====================================================================  ==============  =========  =============================
S2     As routed (section 9)                                                  76              214.9 um   0 violations
K1     Upper nets alone; M2 to M4 open only within 0.7 um of their pins       44              41.5 um    0 violations, 10.3 min
K2     K1, then the detailed route of every other net                         44              41.5 um    0 violations, 33.5 min
K3     Repair pass on K1 (new session): off nets' windows only, kept wire     \-              \-         5,820 violations at 60 % of
       under the obstructions                                                                            the first pass, stopped
K4     Repair passes on K1 (new session, 6 threads): kept nets' lower wire    22, then 21     15.9 um,   0 violations, 12.7 and
       open with a 0.15 um halo; 0.5 um windows                                               15.5 um    12.0 min
T0a    Flow, stepped router schedule (commit 0ec69ce), pass 1                 59              68.8 um    0 violations, 11.9 min;
                                                                                                         stopped in pass 2
T0     Flow (commit b82433b): 0.3 um windows on M4, pass 1                    29              19.8 um    4 violations, 26.6 min
T0     Pass 2 of the same session                                             27              18.2 um    8 violations, 23.9 min
K5     T0 with openings per layer and the router stopped at 16 iterations     28, 26, 26      18.7,      4 to 12 violations,
       (branch trial-k5, e0e83be), passes 1 to 3 in one session                               17.1 um    14.2 to 13.2 min a pass
K6     Repair pass on K5 (new session): 32 nm beside and 45 nm beyond kept    \-              \-         2,577 violations (M4
       wire, obstructions as minimum-width wire (fe76864, 7 threads)                                     spacing 1,949), stopped
K7     Repair pass on K5 (new session, 7 threads): K4's openings, 0.3 um      17              7.1 um     2 violations, 20.8 min
       windows on M4
=====  =====================================================================  ==============  =========  =============================

K1 and K2 show that the approach holds: alone and with every lower layer closed away from the pins, the router left 44 nets off, and the detailed route of every other net kept the clock wires as they were and ended with 0 violations in 33.5 minutes, as long as S2's. The wire left off is short pieces. In K1, 58 M4 segments and 79 M4-to-M5 vias lay more than 1 um from their own net's pins: steps of 96 nm between M5 tracks on M4 inside another net's window, up to 8.8 um from the net's own pins, and runs along M4 of up to 3.4 um from a pin through the windows of neighbouring nets, mostly among the clock gates of the streamer's slots and cursors, whose pins lie close together. Narrowing the M4 windows to 0.3 um (T0) took the first pass from 44 to 29 nets and from 41.5 to 19.8 um. The router's own schedule did better than the ECO's stepped one (T0a, 59 nets).

The repair passes did not work in the flow's session. A net still off lost its wire and was routed again with new obstructions, but the second and third router calls of one session gave the same wire at the same places (K5: 26 and 26 nets, 17.1 um both times; T0: 29 to 27). In K5, the off segments that were left lie outside every window and every opening of the last pass, where an obstruction stood, and no violation was reported there. This points to the router's later calls in a session working from what its first call read, without the changed wires and obstructions; the router's source was not read to confirm it. A repair pass in a session of its own does route again (K4: 44 to 22 nets), but it needs openings that clear the kept nets' wire: with the kept wire under the obstructions (K3) or with tight openings (K6), the kept pin-access wire ran into the obstructions by the thousand. With K4's openings and the 0.3 um M4 windows, one repair pass in a session of its own (K7) took K5's 26 nets to 17 and 17.1 to 7.1 um. So the flow's passes 2 and 3 change little, and each session of the clock step should hold one pass.

What K7 leaves is eight steps of 96 nm between M5 tracks on M4, each 1.2 to 8.8 um from its own net's pins, most of them at the same places since K1. Two of them were traced in K5's last pass. One lies beside another net's pin-access via on M4 (``clknet_5_9_0_clk_regs`` at x 69.036, y 58.812 um): the opening for that via is a square of 0.19 um around its centre, and the obstructions are cut in bands of 0.135 um, with a kept box opening every band that it touches, so the opening reaches up to 0.135 um past the box, which leaves room for a wire on the next M4 track. The other (``clknet_3_4_1_clk_regs`` at x 245.532, y 36.060 um) lies under an obstruction of K5's last pass, whose router call was the session's third; where it lies against K7's openings was not traced. Openings that follow the kept wire and its vias exactly, with the vias' real pads rather than a fixed square, and bands no taller than a quarter of the M4 pitch, were not tried.

11. Run T1
==========

Run T1 is ``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record`` in a clean clone of commit b82433b with an empty HOME. It built every stage (synthesis 50 s, global place 144 s, global route 572 s, clock step 4,679 s, detailed route 2,155 s) and stopped in the ECO stage after 137 minutes, with the tool's line::

    eco: nothing to route again, the router is not run
    [ERROR DRT-0002] Detailed routing has not been run yet.

The ECO found nothing to repair in its own timing (setup +18.3 ps, hold +2.1 ps), so it changed no cell, but it then asked the router, which it had not run, for a violation count. Commit 26a97ff counts none in that case. The clone was updated to 26a97ff and the same command ran again; it kept every stage up to the detailed route, whose inputs had not changed, and rebuilt the ECO, finish, GDS and views (2 to 3 minutes each). The clock step's summary is::

    pass 1:  892 nets,  10926 obstructions,  28.8 min,   4 violations,   29 nets off (19.8 um), 0 without wire
    pass 2:   29 nets,  19796 obstructions,  25.6 min,   8 violations,   27 nets off (18.2 um), 0 without wire
    pass 3:   27 nets,  19813 obstructions,  23.4 min,  12 violations,   27 nets off (18.2 um), 0 without wire

These equal run T0's pass 1 and 2 lines in all but the minutes. The detailed route of every other net ended with 0 violations, and on the final database the own clock-layer script finds 29 of 892 upper nets off M5 to M7, with 13.7 um of wire away from pin access (S2: 76 nets, 214.9 um). The sign-off's last line was::

    SIGNOFF FAIL bsf (not signed off): 27 passed; failed: rebuilt; not applicable: lock, frozen, antenna, levels, faults, record

The rebuilt check failed on the two timing models and the three per-mode SDC files, which follow the routed clock (the SDC names the register whose arrival sits nearest the mean as each port's reference); the LEF abstract and the pin tables came out unchanged. Commit cd8780e commits T1's views and commit 0e67b56 T1's runs/signoff.csv. ``signoff run signoff/bsf.toml -D build=build/t1 -j 8 --release`` from the project checkout on T1's build then gave::

    SIGNOFF PASS bsf: 30 passed; not applicable: frozen, antenna, levels, faults

with the lock, rebuilt (7 of 7) and record (17 of 17 figures) checks passed and the release bars on.

The worst items of that run's report, copied from its report.json, are::

    slack      setup/func/SS                0.005302 ns (at least 0), s_axis_tvalid to u_ingress.accepted$_SDFF_PP0_/D
    slack      hold/func/SS                 0.027305 ns (at least 0), u_lane1.u_streamer.g_region[15].start[4]$_DFF_P_/QN to u_lane1.u_streamer.g_region[12].start[11]$_DFF_P_/SI
    slack      hold/func/FF                 0.009646 ns (at least 0), u_lane0.u_count.g_bank[0].queue[13][17]$_DFFE_PP_/QN to u_lane0.u_count.g_bank[0].queue[13][6]$_DFFE_PP_/SI
    slack      setup/shift/SS               3.3542 ns (at least 0), scan_en to u_lane1.u_streamer.g_region[27].u_gate.u_cell/SE
    slack      setup/capture/SS             0.005302 ns (at least 0), s_axis_tvalid to u_ingress.accepted$_SDFF_PP0_/D
    electrical slew/func/SS                 0 pins over; worst _74149_/A2 0.08911 ns (at most 0.09)
    electrical slew/func/FF                 0 pins over; worst u_lane1.u_streamer.g_slot[6].u_gate.u_cell/SE 0.0781 ns (at most 0.09)
    clocks     port_skew/func/SS/core_clk   0.032411 ns (at most 0.05), u_lane0.u_streamer.g_cursor[10].bottom[9]$_DFF_P_/CLK at 0.4538, mean 0.4214; 0 of 375 port registers over
    clocks     slew/func/TT                 37.53 ps (at most 50), u_lane1.u_streamer.g_cursor[14].bottom[2]$_DFF_P_/CLK; 0 of 10185 pins over

The own checks of T1's ``make signoff`` are given below; the clock-layer check failed, so ``make signoff`` ended with an error.

==================================  ============================================================
Own check on T1                     Result
==================================  ============================================================
Reset simulation, RTL and netlist   passed
Scan shift, 8 chains                passed
SLVT share                          passed, 3.49% (2,171 cells)
Cell report, func and shift         passed; register insertion 409.2 to 509.5 ps, skew 100.3 ps
Clock slew, every tree pin          passed at SS, TT and FF in every mode (40.2, 37.9, 37.8 ps)
Clock layers                        failed, 29 of 892 upper clock nets partly off M5 to M7
==================================  ============================================================

Against S2, setup at SS moved from +4.4 to +5.3 ps (still ``s_axis_tvalid`` to ``u_ingress.accepted``), hold at FF from +8.7 to +9.6 ps, the wire from 419,749 to 418,695 um, and the DRC deck's stock markers from 50,275 to 49,672. The cells are the same 62,233, since the clock step adds none.

12. Findings and where they stand
=================================

The findings of the closure plan are given below with their outcome on run T1 (section 11), or on S2 (section 9) where T1 did not change it.

==  ==========================================  ===================================================================
#   Finding                                     Outcome
==  ==========================================  ===================================================================
1   Port paths carry logic and fan-out          Registered boundary (section 1). Setup at SS +5.3 ps on T1
                                                (S2 +4.4 ps), on a port path (``s_axis_tvalid`` to
                                                ``u_ingress.accepted``). ``pass_cycles`` 6,006.
2   SLVT is not used                            SLVT tree and SLVT in setup repair from the tree on; plan
                                                section 7.1 gives the plan. Share 3.49% of 62,233 cells.
3   Tree not built for 50 ps at SS              SLVT, clusters of 12 within 30 um, leaf limit 8, driver sizing,
                                                one more level below full-size drivers (section 7). Own script
                                                on T1: worst 40.2 ps at SS, 37.9 at TT, 37.8 at FF; sign-off
                                                37.5 ps.
4   Port registers drift from the mean          32.4 ps at SS on T1 against 50 ps, 375 port registers (S2 32.6
                                                ps, release build 33.1 ps, R5 52.4 ps).
5   Hold cells                                  Counted by cause at the tree stage (537 port, 8 SRAM, 4,831
                                                register on S1). Data slew passes at every corner. The register
                                                count follows the skew (99.8 ps at SS) under the aged hold
                                                derate, and was not reduced.
6   scan_en                                     Three-level tree at scan stitching; shift setup +3,367 ps at SS.
7   Clock layers                                Open: 12 of 892 upper nets partly off M5 to M7 on U1 (39.7 um;
                                                T1 29 nets, 13.7 um; S2 76 nets). The upper nets are routed
                                                first with M2 to M4 closed outside pin windows (section 10),
                                                and the fix step reroutes those left off with the tracks
                                                filled around them (section 13); best trial 4 nets, 3.7 um.
8   The routed ECO stage does not work          In the chain from commit 0ec69ce: it repairs setup and hold
                                                only where its extraction shows a violation, and reroutes only
                                                the nets of changed cells. On T1 it found none (setup +18.3,
                                                hold +2.1 ps) and ran no router. Earlier repairs left 4 shorts
                                                (R5) and 1 (S1); a routed repair has not run in the chain.
9   Hold at SS carries the aging derate         Kept as conservative; plan section 8 gives the cost (about
                                                33 ps at the input port registers).
10  The strips' run-time abstract               Band derived and trialled (48 to 96 nm); 96 nm is the least
                                                that passes; plan section 6.2 states the assumption.
11  No clean rebuild                            S2: one ``make signoff`` in a clean clone at 8 threads
                                                (section 9). T1 and U1: the same, each rebuilt from one
                                                stage on after a fix (sections 11 and 14).
==  ==========================================  ===================================================================

13. The fix step after the detailed route
=========================================

Run T1 left 29 upper clock nets off M5 to M7 (section 11), and the detailed route of the other nets may rip up and reroute clock wires. The fix step (flow/clock_fix.tcl and flow/clock_fill.tcl, commits 3c4263f and cb189ad) works on the routed database, one pass a session. A pass routes the upper clock nets still off again, with every other net's wire kept, on guides lifted to the clock layers, with the lower layers closed around them by routing obstructions. The trials below ran on T1's routed database (5_2_route) at 8 threads, the repair variants of pass 3 at 6. The checks of a closed database ran the router's own checker (``drt::check_drc``) around one net's guides before any routing.

=====  ======================================================================  ============  ===============================
Trial  What                                                                    Nets off      Router
=====  ======================================================================  ============  ===============================
F1     Areas closed outside openings (exact polygon cuts, per layer, 32 nm     \-            25,047 violations at 60 % of
       beside and 50 nm beyond kept wire), every net's guides kept                           the first pass, stopped
F2     As F1 with only the rerouted nets' guides kept, as in the ECO stage     \-            31,841 at 80 %, stopped; check:
                                                                                             556 in one box (490 M4 spacing)
F3     As F2 with 72 nm beside and 80 nm beyond kept M4 wire and the           18 (24.7 um)  222 after the first pass; then
       router's patches opened (first pass only for the count)                               58, stalled, killed (memory)
F4     Minimum-width obstructions on every free track stretch, the next        6 (1.5 um)    212 after the first pass
       tracks cut around kept wire ends; first pass only
F5     F4 with 56 nm cuts on M4 and wrong-way stubs cleared; repair passes     4 (1.4 um)    53 (49 against the
       until one makes no progress (pass 1)                                                  obstructions), 15.7 min
F6     Pass 2 on F5: the 2 of the 4 nets whose pins lie 3 um from the          3 (0.7 um)    17 (7 against the
       other's                                                                               obstructions), 8.3 min
F7a    Pass 3 on F6, repair without obstructions, wires kept, stopped at the   3             7 left, stalled
       first pass without progress
F7b    As F7a with the clock nets in violations routed again from their        5 (41.9 um)   0, 7.5 min
       global-route guides
F7c    As F7b on lifted guides                                                 5 (28.0 um)   0, 10.0 min
F7d    As F7a with the router's whole repair schedule                          4 (3.7 um)    0, 9.5 min
=====  ======================================================================  ============  ===============================

F1's track assignment took all 289,470 vertical wires again, since every net kept its guides; with only the rerouted nets' guides (F2) it took 458, but the violations stayed. F2's check shows why tight openings fail (trial K6 of section 10 too): the router counts a wide obstruction as wide metal, and the spacing table of M4 asks 72 nm between wide and minimum metal, so kept M4 wire 32 nm from an obstruction is a violation. With 72 nm beside kept M4 wire the check found 10 violations, and none once the router's patches ("RECT" in DEF, its minimum-area fills, which the wire path iterator skips) were opened too: one such patch reached 61 nm past a via under an obstruction. But F3 still left 18 nets off: at x 53.5, y 83.58 um a rerouted net ran on the M4 track between two kept wires two tracks apart, whose openings together left that track open. Its repair passes stalled at 58 violations, and the router's stubborn-tile pass that followed grew to 49 GB and was killed by the kernel.

F4 closes each free stretch of every track with an obstruction of the layer's minimum width, on the track, like a wire, so that no opening is wider than the kept wire's own track, and a wire on the next track lies at the minimum spacing from the fill. Without the cuts around kept wire ends, the check found 44 convex-corner violations between fill ends and kept wire corners on the next track; with cuts of 20 nm (M2, M3) and 40 nm (M4) it found none. F5 widens the M4 cuts to 56 nm, for the end-of-line keep-out, and clears wrong-way stubs by the along clearance; its check found none in the box, and it took 29 nets to 4. Of its 53 violations, 49 end-of-line keep-outs on M2 lie between kept wire and the fill, and go with the fill; 4 shorts were real: between the lane-0 slot clock nets ``g_slot[0]`` and ``g_slot[2]``, whose nine pins each lie close together, ``g_slot[0]`` against a VDD strap on M6, and the ingress scalar clock against a data net on M4. F6 routed only nets whose pins lie 3 um from every other chosen net's pins. The repair pass without obstructions (F7) settled the real violations: with the wires kept and the whole repair schedule (F7d) it left 0 violations and 4 nets off with 3.7 um, against 28.0 and 41.9 um when the clock nets were routed again. F7a stopped at its first pass without progress, a rule that F3 showed is needed among the obstructions but not without them.

The fix step of commit cb189ad runs four passes. A pass that finds violations between nets left by the pass before (not against its obstructions) repairs them without obstructions, with the wires kept the first time and the clock nets among them routed again on lifted guides after a repair or in the last pass; a pass without such violations routes the nets still off again among the obstructions; the last pass only repairs. A trial of the same fill in the clock step's own session, on T1's clock-step database (28 nets off), took them to 5 in its first pass (3.9 min, 151 violations) and was not pursued, since the detailed route that follows changes clock wires again.

On run U1 (section 14), pass 3 of commit cb189ad left 6 upper clock nets without any wire: they had waited in pass 1 for a later pass, pass 1 had dropped the guides of every net that it did not route and saved the database so, and pass 3 destroyed their wires and had no guides to route them by. Commit 925f066 starts every pass from the global route's guides, routes any upper clock net without wire in a repair pass, and stops the stage if one is left after the last pass.

14. Run U1
==========

Run U1 is ``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record`` in a clean clone of commit 3c4263f with an empty HOME. During its detailed route the clone was updated to commit cb189ad, which changes only the fix step's scripts and its make rules (the running make kept the rules of 3c4263f). Its fourth fix pass was stopped by hand once pass 3 was found to have left 6 upper clock nets without wire (section 13); after commit 925f066 the same command ran again in the clone, kept every stage up to the detailed route and rebuilt the fix passes and everything after them. Stage times: global route 464 s, clock step 1,623 s, detailed route 2,101 s, fix passes 882, 462, 910 and 471 s. The clock step's line and the fix step's summaries::

    pass 1:  892 nets,  10926 obstructions,  26.9 min,   4 violations,   30 nets off (14.4 um), 0 without wire
    pass 1:  892 upper clock nets,  31 off and 0 router violations on entry
    pass 1: 196652 obstructions,  14.5 min,  48 violations,   13 nets off (7.3 um), 0 without wire
    pass 2:      0 obstructions,   7.5 min,   0 violations,   16 nets off (10.0 um), 0 without wire
    pass 3: 172417 obstructions,  14.9 min,  60 violations,    8 nets off (5.0 um), 0 without wire
    pass 4:      0 obstructions,   7.7 min,   0 violations,   12 nets off (39.9 um), 0 without wire

Pass 1 routed 18 of the 31 nets and left 13 to a later pass (their pins lie within 3 um of a chosen net's), pass 3 routed 9 of 16. Pass 4, the last, routed the six clock nets among its 60 violations again without obstructions, which cleared them and took the off wire from 5.0 to 39.9 um; pass 2 had cleared 48 with the wires kept. A last pass that repairs with the wires kept first, and more passes for the nets that wait, were not tried. The ECO stage found no violation in its own timing and ran no router. The sign-off's last line was::

    SIGNOFF FAIL bsf (not signed off): 27 passed; failed: rebuilt; not applicable: lock, frozen, antenna, levels, faults, record

The rebuilt check failed on the SS timing model and the three per-mode SDC files; the FF model, the LEF abstract and the pin tables equalled T1's. Against T1: setup at SS +5.2 ps (+5.3), at TT +198.4 ps (+198.5), at FF +270.7 ps, shift +3,355.1 ps (+3,354.2); hold +27.3, +18.3 and +9.6 ps at SS, TT and FF; data slew at most 89.05 ps at SS; port skew 32.4 ps at SS; sign-off clock slew 37.5 ps at TT; IR drop 1.01% and 0.93%; power 71.9 mW; 418,686 um of wire (418,695); 0 router violations, 0 opens and shorts; 49,670 stock DRC markers (49,672). Commit 4f5f59d commits U1's views. ``signoff run signoff/bsf.toml -D build=build/u1 -j 8 --release`` from the project checkout at commit 237ea00 then gave::

    SIGNOFF PASS bsf: 30 passed; not applicable: frozen, antenna, levels, faults

with the lock, rebuilt (7 of 7) and record (17 of 17 figures) checks passed. The own checks: reset simulations, scan shift, SLVT share (3.49%), cell report (register insertion 409.2 to 509.4 ps, skew 100.2 ps) and clock slew (40.2 ps at SS) passed; the clock-layer check failed with 12 of 892 upper nets and 39.7 um off M5 to M7.
