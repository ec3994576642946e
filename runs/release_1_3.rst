.. ----------------------------------------------------------------------
.. release_1_3.rst: release 1.3 on the 4:1 outline
.. ----------------------------------------------------------------------

==================================================
Release 1.3: the 4:1 outline
==================================================

Releases 1.1 and 1.2 were built on a die of 389.934 x 99.630 um, 3.91:1, because the core was drawn at 4:1 and the margins were added around it (design review N16). Release 1.3 draws the die itself at 4:1, 394.2 x 98.55 um, the largest such die on the site and row grid within the frozen area (plan section 6.1). The RTL is unchanged. The tree stage also takes the fixes for the causes that runs Z3 and Z4 left open (N1, N4, N10 and N17), and the finish stage keeps a margin on the data slew.

1. Outline and pin access
=========================

Trial O1 placed the block on the new outline with ``make place_report floorplan_check`` at 8 threads, on commit 3116898 with the new core size. The floorplan report gave the following figures.

.. code-block:: text

   core                           391.500 x 95.850 um
   die                            394.200 x 98.550 um
   utilization, scan cells          0.535
   middle band                     51.190 um
   south row with halos           359.200 um (core width 391.500 um)

Every floorplan rule passed, and the new ``outline`` rule read the die as 4.000:1, 38,848 um2. Its failing case, release 1.2's die drawn around the same core, failed it as ``3.914:1``.

The pin-access trial of plan section 6.2 was repeated on O1's placement with the router's ``pin_access``. No pin was left without an access point (no DRT-0073), but 79 pins of the digit buffer lay on no routing grid (DRT-0418), which release 1.2 did not show. The buffer sits flush north, and on the new core height its pins lay 10 nm above one M4 track and 38 nm below the next. The floorplan now moves a strip whose pins miss the M4 tracks into the core until their centres sit on one, 22 nm for the digit buffer, and the flush tolerance of the rule check is half an M4 pitch. On trial O3's placement ``make pin_access`` passed, with no DRT-0073 or DRT-0418. The 154 DRT-0419 warnings left (pin centres off the M4 tracks, on the two index lists) were also present on Z4, which had 233 with the digit buffer's.

The power grid's straps and M9 supply pins are built by pitch from the core's edge, so they follow the new width and height. ``pdn`` passed its grid and supply checks on O1 and O3. Run A1's abstract has 18 M9 straps of each supply, as Z4's, on the 394.2 x 98.55 um outline. ``tapcell`` placed 1,270 tap cells and 1,208 end caps on A1's rows (Z4: 1,300 and 884), and sign-off's well check passed on A1. The rows were not read for why the end caps rose. The static drop was not judged before routing, and run A1 found the fault that section 4 describes.

2. Tree stage trials
====================

The tree stage and global route ran on O1's placement as trial O2, and on the placement of trial O3 (with the M4 alignment) as trial O3, both at 8 threads. O3 ran the flow of commit 94a5d65 from synthesis. Z4's tree stage is given for comparison. The figures are the tree stage's own, at SS on the placement estimate, and the global route's after its repair.

==========================================  ===============  ===============  ===============
Figure                                      Z4               O2               O3
==========================================  ===============  ===============  ===============
Clock buffers                               1,591            1,579            1,587
Register insertion, min and max             391.1, 504.5 ps  418.9, 529.4 ps  421.6, 529.8 ps
Worst clock slew at the estimate            42.0 ps          38.2 ps          38.0 ps
Clock nets over their sizing target         50               21               24
Drivers centred, twins                      \-               12, 5            32, 7
Port registers, worst from the mean         33.0 ps          31.8 ps          40.9 ps
Hold cells, port, SRAM and register         555, 16, 861     470, 34, 1,188   459, 1, 1,154
Global route overflow                       0                0                0
Global route wire                           528,052 um       482,904 um       479,480 um
Setup WNS after the global route repair     -2.7 ps          +10.7 ps         +12.2 ps
Hold WNS at global route                    +10.0 ps         +9.4 ps          +10.0 ps
==========================================  ===============  ===============  ===============

The relief of clock nets at ``BUFx24`` (plan section 7.1, step 2) took the worst tree pin at the estimate from 42.0 to 38.0 ps and the nets over target from 50 to 24. Every net left over target is listed in ``cts_over_target.txt`` with its reason. On O3 all 24 are nets of clock cells at ``BUFx24`` that stayed over after the relief moves, and the worst (``net25010``, 38.0 ps) drives one buffer, so centring its driver on that load only moved the wire to the parent net and was undone.

The SRAM rule now aims each SRAM 5 ps before its earliest launch register. On O2, with the old rule, lane 1's index list was clocked 63 ps after its launch registers' mean and had no candidate net within 40 um, and 34 hold cells sat on SRAM inputs. On O3 six of the seven SRAMs moved, and one SRAM input hold cell was left.

Register insertion rose by about 25 ps against Z4 on both trials. On O3 the latest registers hang from the register tree, whose root ``clk_regs`` is reached at 244.9 ps through the tree builder's delay buffers and two small repeaters from ``repair_clock_nets`` (``BUFx6f`` and ``BUFx3``), which it added to balance the registers against the gates' tree. On Z4 the latest registers were on the gates' tree. The trunk stops at x = 92.9 um, 38.6 um west of Z4's last repeater. Trial O4 (commit 94a5d65 with one uncommitted change) tested whether those small repeaters set the insertion: on O3's placement at 4 threads, every clock driver outside the tree's sizes was moved to ``BUFx12`` whatever its slew. The latest register came at 530.9 ps against 529.8 ps, the register hold cells rose from 1,154 to 1,310, and the change was not kept. The insertion is set by the builder's balance of the register tree against the gates' tree, which the tree stage does not change. It was left as it is for release 1.3, and the insertion target is expected to be missed by about 13 ps on the routed block, since Z4 routed 7 ps below its estimate.

On O3 the port registers spread to 40.9 ps from their mean at the estimate, against the step's 35 ps, and none was moved: the late ones are lane 0's output registers, and no leaf of their own gate lay within reach. Z4's port registers moved by +2.9 ps from the estimate to sign-off, and Y1's by up to +5.8 ps, so about 47 ps is expected against the 50 ps limit.

3. Causes traced on Z4
======================

The SRAM clocks of N10 were traced on Z4's databases and sign-off parasitics. Each input's hold is set by its own launch register, often one of the earliest, while the rule held each SRAM near the mean of its launch registers. Lane 0's even bank passed the rule, 6.0 ps after that mean at the SS estimate, and still had all 74 inputs behind hold cells. The 16 SRAM input pins of N10 each sat behind two hold cells, one at the flip-flop output and one at the SRAM pin, and the tree stage's tally counted only the second. Judging at FF would have moved fewer SRAMs, since the FF lateness was 0.61 to 0.66 of the SS lateness, and the estimate-to-routed change was small. The cause is the rule's target, which now is the earliest launch register less 5 ps. The worst setup slack into any SRAM input at SS on Z4 was 293.9 ps, so clocking an SRAM earlier costs no setup.

Z4's worst data slew, 89.8 ps at SS, was on ``_67970_/C``, driven by ``place19486``, a ``BUFx2`` that timing-driven global placement inserted, over 46.2 um of routed wire. It was 71.7 ps at the placement estimate, inside the 72 ps that the 20% margin allows. No stage after routing resized it. The routed ECO stage runs ``repair_design`` only when setup or hold failed before it, which on Z4 they had not, and the finish stage swapped drivers to SLVT only above 90 ps. The finish stage now swaps from 95% of the limit (85.5 ps). On Z4's final database at SS, swapping the 9 drivers of the 11 pins over 85.5 ps took them to 61.7 to 76.9 ps. Hold at FF after such swaps is checked by the stage, which undoes a swap that takes hold below zero.

4. Run A1 (build A)
===================

Run A1 is one ``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record`` in a clean clone of commit 2cb823c with an empty HOME. It exited 2 after 152 minutes. Its tree stage and global route repeated trial O3's figures exactly. The clock route left 12 upper nets off M5 to M7 (4.9 um), against 22 (14.4 um) on Z4, and the clock fix passes brought them to none in three passes.

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 809 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF FAIL bsf (not signed off): 26 passed; failed: ir, rebuilt; not applicable: lock, frozen, antenna, levels, faults, record

   drop/VDD  pass  1.0739 % (at most 3), 7.52 mV at clkbuf_leaf_243_clk_regs (134.244, 41.58)
   drop/VSS  fail  11.216 % (at most 3), 78.5 mV at delaybuf_1_core_clk (184.95, 74.79)

Rebuilt failed as expected, since the committed views are release 1.2's. The goals passed, with the die at 394.2 x 98.55 um. Every own check passed: the reset simulations on RTL and netlist, the scan shift of all 8 chains on the final netlist, the scan rule, the SLVT share (3.30%), clock slew at SS, TT and FF in every mode, and clock layers. ``views_compare`` ran, and the early and late arcs lay within 2.7 ps of flat timing at SS and FF.

The VSS drop was traced on A1's power grid database. The last row under the digit buffer (``ROW_271``, 74.52 to 74.79 um) had its top VSS followpin at 74.79 um, 58 nm below the digit buffer's halo at 74.848 um. The M5 VSS straps ended at the rail below it (74.273 um), since they stop at the halo and a via to that rail would cross it, so the rail ran 178.2 um along the digit buffer without a via, fed only from its ends. On Z4 the last rail lay 80 nm below the halo and every strap reached it. Two fixes went in (commit f95f020). Rows above and below a macro now stop half a row short of its halo, and the power grid stage stops on any M2 followpin that runs more than 10.8 um (two strap pitches of one net) between strap vias. On A1's grid the check reads 178.2 um, on Z4's 5.424 um, and on the new rows of trial O5 (``make pdn``) 5.430 um. Its failing case (tests/cases/pdn_rail_gap.tcl, in CI) removes the VSS straps between x 150 and 250 um and reads 102.6 um.

The other figures of A1 are given below against Z4. They are not those of a signed-off build, and the next build changes the rows beside the macros, so they will move.

=============================================  =================  =================
Figure                                         Z4                 A1
=============================================  =================  =================
Die                                            389.934 x 99.630   394.2 x 98.55
Setup WNS, SS aged, func and capture           +28.1 ps           +25.0 ps
Hold WNS, SS, TT and FF                        +18.6, +18.5,      +32.4, +18.3,
                                               +8.7 ps            +9.8 ps
Worst data slew, SS                            89.8 ps            85.0 ps
Clock slew, own check, SS, TT and FF           48.6, 47.0,        35.9, 33.1,
                                               48.1 ps            32.7 ps
Clock slew at TT, sign-off                     36.0 ps            26.7 ps
Port registers from their mean, SS, TT, FF     35.9, 27.8,        39.5, 30.0,
                                               24.2 ps            24.7 ps
Register insertion at SS (cell report)         381.0 to 497.3 ps  408.1 to 512.9 ps
Power, workload, TT                            69.14 mW           69.09 mW
Clock power                                    10.44 mW           10.61 mW
Cell area                                      8,810 um2          8,775 um2
Placed cells                                   58,250             57,878
Wire                                           418,039 um         371,284 um
SLVT share                                     3.40%              3.30%
Static drop, VDD and VSS                       0.98%, 1.03%       1.07%, 11.2%
=============================================  =================  =================

The own clock slew met the 47 ps aim at every corner and mode, with 14.1 ps of margin to the limit. The register insertion missed its target of 509.3 ps by 3.6 ps, for the cause given in section 2. ``make measure`` was not run on A1, so its hold cells between registers are not known. The views of A1 were not committed, since its sign-off failed on the drop.

The final layout picture of A1, written by flow/picture.tcl in the finish stage, is runs/a1_layout.png.

5. Runs A2 and A3
=================

Run A2, build A on commit f95f020, was still in its clock fix passes when its session ended, which ended the run, and none of its results was kept. Run A3 was build A again, a clean ``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record`` of commit bd8a6a2, which differs from f95f020 only in documents and ``signoff/pending``. Its tree stage summary showed the following.

.. code-block:: text

   insertion, min and max        415.3  552.1 ps
   port registers before, mean  461.9 ps,  440.2 to  516.9 ps, worst  55.1 ps from the mean
   port registers moved                   4
   port registers, sized after, mean  461.9 ps,  440.2 to  538.7 ps, worst  76.7 ps from the mean

The two late registers were ``u_lane1.u_prefix.buffer_offset[0][40]`` and ``[43]``, the end of chain 3 and the start of chain 4 after the cut in tree order, on leaf ``clknet_leaf_156_clk_regs`` at x 361 um. The rows that f95f020 cut half a row short beside the macros had moved the placement, so the chains were cut at other registers than on A1. The port step moves a register only to a net of fewer than 20 loads, while every full leaf holds 20, so only split leaves were candidates, and those within reach were as late. A probe on A3's tree database found 19 full leaves within 40 um of the two registers, with spans within 40 um, whose estimate lay 12.8 to 22.1 ps from the mean. The step now lets a port register join a net of up to 22 loads (commit 7105240, design review O15). A3 was stopped in its clock route, since sign-off's port register check could not pass at 76.7 ps. Its global route had read setup +6.1 ps and hold +10.0 ps with no overflow.

On the same placement the new rule moved 8 port registers, and the worst came to 32.7 ps from the mean at the estimate (run A4's tree stage). The register insertion reached 552.1 ps on both runs, 22 ps above trial O3's 529.8 ps. The latest registers sit at the east end of the register tree. From the tree's root ``clk_regs``, reached at 244.9 ps at x 188 um, their clock passes ten buffer levels to x 361 um, among them two levels that the tree stage adds and one repeater of ``repair_clock_nets``.

6. Run A4 (build A)
===================

Run A4 is build A on commit 7105240: one ``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record`` in a clean clone with an empty HOME. It exited 0 after 177 minutes. Its tree stage read as follows at SS on the placement estimate.

.. code-block:: text

   insertion, min and max        415.3  552.1 ps
   worst clock slew, SS                34.4 ps
   unloaded buffers removed               0
   clock nets over their target          18, worst 34.4 ps
   port registers moved                   8
   port registers, sized after, mean  461.3 ps,  440.2 to  494.0 ps, worst  32.7 ps from the mean
   hold cells, port                      447
   hold cells, sram                        1
   hold cells, register                 1321

Global route had no overflow, 481,739 um of wire, and setup +11.7 ps and hold +10.0 ps after its repair. The clock route left 13 upper nets off M5 to M7 (11.3 um), and the clock fix passes brought them to none in six passes. The routed ECO stage timed setup +28.9 ps and hold +1.4 ps and changed nothing, and the finish stage moved 5 drivers to SLVT for data slew. Sign-off ended as follows.

.. code-block:: text

   OPEN  rebuilt      0 of 9 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF OPEN bsf (not signed off): 27 passed; open: rebuilt; not applicable: lock, frozen, antenna, levels, faults, record

Rebuilt was open, as ``signoff/pending`` listed it: the committed views were release 1.2's, and all nine differed from A4's. Every other check passed, and so did every own check: the reset simulations on RTL and netlist, the scan shift of all 8 chains on the final netlist, the scan rule, the SLVT share (3.31%), the clock slew at SS, TT and FF in every mode (32.6, 30.0 and 29.7 ps at worst), and the clock layers (0 of 766 upper nets off). ``views_compare`` ran, and the models lay within 3.9 ps of flat timing. Sign-off's static drop read 1.28% on VDD and 1.46% on VSS, against A1's 11.2% on VSS, so the row fix of section 4 holds. The port registers lay 42.1 ps from their mean at SS, 31.2 ps at TT and 25.3 ps at FF, against 76.7 ps at the estimate on run A3. The nine views of A4 were copied with ``make views_commit`` and committed in 55e0ed8, with A4's recorded figures in runs/signoff.csv, and ``signoff/pending`` was emptied.

``make measure`` ran on A4's build (runs/measure_a4), and ``flow/clock_trace.tcl`` on its final database at SS and FF (runs/a4_clock_trace). Their findings on the release 1.3 targets are given below.

- No clock net of the tree is left without a load (N17).
- 189 hold cells lie on paths into SRAM inputs, against 285 on Z4, and one SRAM input pin is driven by a hold cell (a pin of lane 0's even bank), against 16 on Z4 (N10).
- The hold cells between registers number 1,205 (185 on scan links and 1,020 at register inputs), against the target of at most 800 and Z4's 660 (179 and 481). The register inputs' cells lie mostly in the two streamers (591 of the 1,020, by the capture register's name). The register skew rose from 116.3 to 151.4 ps at SS and from 75.4 to 94.6 ps at FF against Z4. The hold paths were not traced one by one, so the skew is the likely cause but not a shown one.
- Register clock insertion at SS is 394.0 to 545.4 ps, against the target of below 509.3 ps, a miss of 36.1 ps, and 478 register clock pins lie at 509.3 ps or later. The latest are lane 0's streamer slot registers (``u_lane0.u_streamer.g_slot[1].entry[28]`` at 545.4 ps), 20 nets from ``clk``. Their path passes the three trunk repeaters, five repeaters that ``repair_clock_nets`` added for wire length (``max_length25125``, ``wire25124``, ``wire25126``, ``max_length25121`` and ``wire25119``), three of the builder's delay buffers, the slot's clock gate and two buffer levels below it. The latest register of the register tree, ``u_lane1.u_prefix.fifo_offset[0][69]`` at 533.6 ps, 19 nets deep, passes two delay buffers and the two small repeaters of section 2 before ``clk_regs``, then ten buffer levels, among them two added levels and the repeater ``wire25128``. The trace was not compared with Z4's latest registers, whose paths were not traced, so which of these cells are new against Z4 is not known. No fix is in release 1.3.

7. Trial O6: fewer clock repeaters
==================================

Section 6 found five repeaters of ``repair_clock_nets`` on the path to the latest registers. The tree stage runs it with a maximum wire length of 60 um after the builder has balanced the tree, so each repeater that it adds delays only the branch below it. On A4 it found 11 long wires and added 15 buffers. Trial O6 ran the tree stage and global route of commit dcb57f5 on A4's placement (a copy of A4's build up to ``3_3_place.odb``) at 8 threads, with ``BSF_CTS_MAX_WIRE=100``, and otherwise the flow of A4. The repair then found 1 long wire and added 1 buffer. The figures are the tree stage's own at the SS estimate and the global route's after its repair.

==========================================  ===============  ===============
Figure                                      A4               O6
==========================================  ===============  ===============
Repeaters from ``repair_clock_nets``        15 in 11 nets    1 in 1 net
Register insertion, min and max             415.3, 552.1 ps  401.1, 501.2 ps
Worst clock slew at the estimate            34.4 ps          43.4 ps
Clock nets over their sizing target         18               26
Port registers, worst from the mean         32.7 ps          29.2 ps
Hold cells, port, SRAM and register         447, 1, 1,321    469, 2, 985
Global route overflow                       0                0
Global route wire                           481,739 um       481,011 um
Setup WNS after the global route repair     +11.7 ps         +10.9 ps
Hold WNS at global route                    +10.0 ps         +10.0 ps
==========================================  ===============  ===============

The insertion fell by 50.9 ps at the estimate, below the 509.3 ps target, and the register hold cells of the tree stage by 336, towards Z4's 861. The worst clock net rose to 43.4 ps: ``delaynet_73_core_clk``, a builder's delay buffer at ``BUFx24`` whose loads the repeater had split on A4. The relief gave 4 of its 7 loads to a twin (51.1 to 44.3 ps), and its 3 left stayed at 43.4 ps. On Z3 a net estimated at 42.0 ps routed at 48.6 ps at SS, so this net would put the 47 ps aim and perhaps the 50 ps limit at risk. O6 was not routed, and the change was not taken into release 1.3, whose build B had already started. It is the candidate for the next build, with a remedy for such a net.

8. Scan-test checks and run B2
==============================

Run B1, build B on commit 55e0ed8, was lost with its machine before it finished, and nothing of it was kept. The next change was to the RTL's assertions, which fired in an RTL simulation of a scan test and are now held off from the first edge with ``scan_en`` at 1 until the next reset, through a flag in each module that has assertions (commit 44452ea). Synthesis removes the assertions and the flag, but ABC then maps a differently ordered network, and ``1_synth.v`` changed against A4's (AND2x2 cells 358 to 436, for example). A one-off Yosys proof, whose script was not kept in the project, showed the new netlist equal to A4's at all 15,431 points (10,185 flip-flops matched, 27 of them by function because their names are generated). The logic is the same, but A4's layout could not stand, so the change went through new runs at 8 threads from a clean clone with an empty HOME. Their tree stages read as follows at the SS estimate.

.. code-block:: text

   run B2, commit 44452ea        insertion 452.4 to 594.2 ps, worst clock slew 42.5 ps, 23 nets over target
                                 hold cells: port 406, SRAM 0, register 1,627
   run D1, commit 127cfa2        insertion 439.9 to 545.8 ps, worst clock slew 59.3 ps, 28 nets over target
   (B2 with trial O6's repair
   at 100 um)

D1 was stopped after its tree stage, because its worst clock net was far over the 50 ps limit at the estimate, and its insertion was no better than A4's. So trial O6's change does not cure the insertion on another placement. A second form of the RTL change (commit e6fa47e) hid the flag and its enable term from synthesis with ``ifdef SYNTHESIS``, and its ``1_synth.v`` matched A4's byte for byte. Run B3 rebuilt A4's layout from it and reproduced A4's tree stage exactly, but CI's sign-off design check failed on that form: the RTL may switch on a tool only around assertions, and the flag is not one (10 places). B3 was stopped in its clock route, and the RTL returned to the first form (commit 4a51fb3), whose netlist is B2's.

Run B2 did not finish. Its global route had no overflow and 485,966 um of wire, with setup +3.6 ps and hold +10.0 ps after its repair (setup -69.3 ps before it), against A4's +11.7 ps and +10.0 ps. Its tree stage's register hold cells (1,678 after global route) and its insertion estimate (up to 594.2 ps) are both worse than A4's (1,321 and 552.1 ps). The detailed route (82 minutes) ended with no router or antenna violation. The clock route left 18 upper nets off M5 to M7 (10.6 um), and the clock fix passes brought them to 9, 5, 3, 1 and 1 net (3.4 um, with no router violation left) in their first five passes. B2 was in its sixth pass when its machine was replaced, and nothing of it was kept.

The cell report check now fails when a register clock pin reaches 509.3 ps or later at SS. Its case, a copy of the database with the three trunk repeaters swapped to ``HB1xp67`` and the limit set 1 ps above the input's own latest pin, failed as expected on B2's tree-stage database (807.7 ps against 595.2 ps), and the check also failed on that database at its own figure (594.2 ps). ``make measure`` now fails when the hold cells between registers exceed 2,422. Its case, which adds register-input hold cells to the tables of a ``make measure`` run, ran on run E3 (section 9).

The RTL scan test (``make check_scan_test``) passed at the head in both CURSORS builds, and it failed on the RTL of commit 7d62d98, where 29,297 assertion messages came from the streamer and the prefix in the 48-cursor build. Its case, the head's RTL with the checks made live in scan again, failed as expected. CI (``.ci/run`` in a clean clone of commit 4a51fb3 with an empty HOME) ended ``ci: 8 passed, 0 failed``. Sign-off's coverage of the head's RTL reads 97.95% of lines and 97.82% of branches against A4's 99.4% and 99.3%, because the bench never sets the scan-test flags, and the mutants caught 29 of 30 and 19 of 20 as on A4.

The following was not run or not checked.

- Sign-off, the own checks on a routed database and ``make measure`` did not run on B2. They ran on E3 (section 9).
- The O6 change was routed on no build, and it stays off the flow.
- The hold paths between registers were not traced one by one.

9. Runs E1 to E3
================

Runs E1, E2 and E3 are ``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record`` of commit 908669b, whose design and flow the later commits leave as they are, in a clean clone with an empty HOME, with B2's netlist. E1 reproduced B2 exactly as far as B2 had come: the same tree stage, global route and detailed route figures, and the same count of upper clock nets off after each clock fix pass. Its passes then went on as follows, with the time of each pass.

.. code-block:: text

   pass                  1     2     3     4     5     6     7     8     9
   upper nets off        9     5     3     1     1     1     1     1     1
   time (s)           1584   850  1187  1172   944   908   855    17    19

The net left over is ``clknet_level_17``, with 3.36 um on M4, of 788 upper clock nets. The routed ECO stage timed setup +26.8 ps and hold +2.8 ps and changed nothing. E1 was lost with its machine after it had written the GDS, as its sign-off started, and E2 was lost with its machine after it had reached its detailed route.

Run E3 repeated E1 to the GDS on the next machine, with the same synthesized netlist (md5 4fe1456b...), tree stage, global route, clock fix counts and ECO-stage timing. Its stage times in seconds were synthesis 113, global placement 251, tree 1,877, global route 785, clock route 2,272, detailed route 4,178 and the nine clock fix passes 2,030, 976, 831, 863, 831, 899, 1,045, 15 and 17, and ``make signoff`` exited after 363 minutes, failing on two own checks. The clock fix summaries read as follows.

.. code-block:: text

   pass 4: 71495 obstructions, 14.1 min, 4 violations, 1 nets off (3.4 um), 0 without wire
   pass 7: 32411 obstructions, 17.1 min, 0 violations, 1 nets off (3.4 um), 0 without wire
       still off: clknet_level_17

The net's wire in ``5_2_fix_4.odb`` was read with a one-off OpenROAD script that was not kept in the project. Its load ``clkbuf_6_36_0_clk_regs`` has its input at x 317.4 um, y 72.4 to 72.6 um, under the M6 supply straps (``VSS`` at y 71.92 to 72.21 um, ``VDD`` at 72.30 to 72.59 um). The route leaves M5 at x 320.748 um, just east of the M5 strap pair at x 320.19 to 320.50 um and above the corner of lane 1's even count bank (top edge at y 70.08 um), and runs on M4 at y 70.86 um to x 317.388 um before it rises to the pin. Passes 5 to 7 routed the net again and left the same 3.36 um. Why the router takes no M6 path at y 70.86 um was not found.

Sign-off ran twice on E3's build. E3's own run compared the build with release 1.3's earlier views (A4's) and ended as follows.

.. code-block:: text

   OPEN  rebuilt      2 of 9 items passed, 1 s
   SIGNOFF OPEN bsf (not signed off): 27 passed; open: rebuilt; not applicable: lock, frozen, antenna, levels, faults, record

E3's nine views were then committed (commit fa0b3c1) with the rebuilt row taken out of ``signoff/pending``, and ``signoff run signoff/bsf.toml -D build=<E3's build> -j 6`` from a clean clone of that commit, with an empty HOME, ended as follows.

.. code-block:: text

   PASS  rebuilt      9 of 9 items passed, 1 s
   SIGNOFF PASS bsf: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The main figures of E3's sign-off are given below against A4's.

==============================================  ==================  ==================
Figure                                          A4                  E3
==============================================  ==================  ==================
Setup WNS, SS aged                              +7.6 ps             +26.8 ps
Hold WNS, SS, TT and FF                         +26.4, +18.9,       +32.2, +17.6,
                                                +8.0 ps             +9.4 ps
Data slew, worst                                85.4 ps             84.7 ps
Clock slew at the register pins, TT             27.5 ps             42.3 ps
Port registers from the mean, SS                42.1 ps             40.0 ps
Register skew, SS (sign-off)                    138.4 ps            131.3 ps
Static drop, VDD and VSS                        1.28%, 1.46%        1.15%, 1.12%
Power, workload, TT                             68.9 mW             69.2 mW
Cells, routed                                   58,186              58,621
==============================================  ==================  ==================

The own checks on E3 gave the following. The reset simulations on RTL and netlist, the RTL scan test (both CURSORS builds, 3 seeds), the scan shift of all 8 chains on the final netlist, the scan rule, the SLVT share (3.31%) and the clock slew at SS, TT and FF in every mode (44.8, 42.3 and 42.1 ps at worst) passed. The cell report failed at 582.1 ps of register insertion at SS, with 2,153 register clock pins at 509.3 ps or later, against A4's 545.4 ps. The latest are ``u_lane1.u_prefix.region_index[3]`` and ``[4]``, and their clock paths were not traced. The clock layer check failed on ``clknet_level_17`` (1 of 788 upper nets). ``make views_compare`` ran, and the models lay within 4.2 ps of flat timing.

``make measure MEASURE_RUN=e3 MEASURE_THREADS=4`` ran on E3's build (runs/measure_e3) and passed, with 1,472 hold cells between registers (191 scan, 1,281 register input) against the limit of 2,422, and 206 cells on paths into SRAM inputs. ``make case_measure_hold_over`` then added 2,423 register-input hold cells to each session's table of that run and ended ``measure: 1473 hold cells between registers over the limit``, ``FAIL``, as the case expects.

The following was not run or not checked on E3.

- The release bars (``signoff run --release``) were not run, because the two own misses stand.
- ``flow/clock_trace.tcl`` did not run on E3, so the clock paths of the latest registers were not traced.
- The hold paths between registers were not traced one by one.


10. Causes of E3's two misses and run H1
========================================

Register insertion. Tree-stage trials on the head's placement (``make cts NUM_THREADS=4`` in clones of a3dab03, stopped after the tree's own moves, SS at the placement estimate; scripts and outputs in runs/tree_trials) gave the following.

.. code-block:: text

   max wire   register insertion   pins >= 509.3 ps   worst clock slew   repeaters
   60 um      452.4 to 594.2 ps    2,756              42.5 ps            17 in 13 nets  (E3's tree)
   80 um      439.9 to 543.4 ps    1,190              44.5 ps             7 in 5 nets
   100 um     439.9 to 545.8 ps      838              59.3 ps             2 in 1 net

The 60 um trial reproduced B2's tree, and so E3's. ``flow/clock_trace.tcl`` on it found E3's latest registers, ``u_lane1.u_prefix.region_index[3]`` and ``[4]`` at 594.2 ps, behind two repeaters that ``repair_clock_nets`` put on a leaf net 35.0 and 33.5 um from the leaf; the next (lane 1 prefix FIFO, 563.0 ps) lie behind two added levels and one repeater. The repair runs after the builder has balanced the tree, so each repeater delays only its branch. At 80 um the latest register, ``u_lane1.u_streamer.g_cursor[38].bottom[7]`` at 543.4 ps, lies behind two repeaters on the path from the trunk to the gate tree's root, five of the builder's delay buffers and one added level; below the gate tree the registers' median was 491.4 ps, below ``clk_regs`` 470.3 ps. Removing the builder's delay buffers where every pin below them lay at 500 ps or later (12 buffers) left 533.3 ps, set by the register tree's own latest register, so that trial does not reach 509.3 ps either. At 80 um one leaf, ``clknet_3_3__leaf_u_lane0.u_streamer.record_clock``, stood at 44.5 ps, because its driver lay far from its 4 registers. Commit 54c09f8 sets the limit to 80 um and lets the relief moves centre a leaf's driver on its registers.

Clock layers. In the clock fix passes the fill of M2 to M4 left open each memory grown by 1 um. Lane 1's even count bank spans x 303.426 to 320.146 um and y 28.08 to 70.08 um and has all its pins on its west edge, so E3's jog of ``clknet_level_17`` (M4 at y 70.86 um, x 317.388 to 320.748 um) lay wholly in that opening. Commit 51af3e3 keeps the memories' pin shapes instead.

Run H1 (called F1 in the message of commit 0e755ff; the runs table already holds an F1) is ``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record`` of commit 54c09f8 in a clean clone with an empty HOME, started from a copy of the head's placement (the same synthesized netlist, md5 4fe1456b...). Its tree stage (1,952 s) read insertion 439.9 to 543.4 ps, worst clock slew 42.5 ps, 21 nets over their target, port registers within 23.3 ps of their mean, and 454 port, 2 SRAM and 1,205 register hold cells; the leaf above went from 44.4 to 17.2 ps. Global route (788 s) had no congestion left and read setup +5.4 ps and hold +9.6 ps after its repair. The clock route (2,322 s) left 17 of 780 upper nets off (10.8 um), and the detailed route took 4,226 s. The first clock fix pass, routing 13 nets again among 209,342 fill obstructions, stopped at 90% of the router's first iteration with ``[ERROR DRT-1231] Pin u_lane1.u_streamer.g_cursor[15].bottom[6]$_DFF_P_/D does not have access point``. The same pass with a3dab03's fill on H1's routed database stopped at the same pin, so the stop is not due to 51af3e3. The scan flip-flop has D, SE and SI on M2, with its one preferred access point on M2, and the fill was cut only round nets' wires. Commit 0e755ff keeps every instance's pin shapes on M2 to M4 out of the fill. H1 was continued from its routed database on 0e755ff, and its first clock fix pass stopped again at 90% of the first iteration on the same pin with the same error, so the cause is not that fill over the pin shape; how the access point is lost was not found. H1 has no clock layer figure, no routed insertion and no sign-off.

11. What is left
================

- The last finished layout is E3 (commit 908669b, views fa0b3c1), with both own misses. The head's flow stops in its first clock fix pass on H1 (DRT-1231 at ``u_lane1.u_streamer.g_cursor[15].bottom[6]$_DFF_P_/D``), with and without 0e755ff; that stop must be traced and fixed, and a layout of the head must then finish, with sign-off, the cell report and the clock layer check on it.
- The register insertion target (below 509.3 ps) is missed at the estimate on the head's tree (543.4 ps). Neither a longer wire limit nor removing late delay buffers reached it in the trials; the register tree's own spread sets the rest.
- The aim of at most 800 hold cells between registers is missed on E3 (1,472), within the README's limit of 2,422.
