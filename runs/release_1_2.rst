.. ----------------------------------------------------------------------
.. release_1_2.rst: release 1.2 clock tree and hold recovery
.. ----------------------------------------------------------------------

==================================================
Release 1.2
==================================================

Release 1.2 keeps the RTL, the outline, the pins and the port budgets of release 1.1 and changes only how the clock tree is clustered and how the scan chains are ordered. Its first build is run Y1 in the runs table, one ``make signoff`` in a clean clone of commit f9982b9, which failed on two clock limits. Sections 7 and 8 trace those failures and fix them at the tree stage (commits 9b1b40e and 01c19f6). Section 9 gives the first full build of the fixed tree (run Z3), and section 10 the release build (run Z4, commit 94df43f).

1. Release 1.1 measured
=======================

``make measure`` reads a build's final database, its sign-off SPEF at SS, TT and FF and sign-off's per-instance power table, and writes the reports kept in runs/measure_x1 for run X1. Most of the hold cells were on scan links, and every one of them was bound by FF hold, as given below.

==============================  =====  ==========
Hold cells, run X1              Cells  Area (um2)
==============================  =====  ==========
Port inputs                     636    57.3
SRAM inputs                     176    17.9
Scan inputs                     4,469  453.5
Functional register inputs      375    38.1
Total                           5,656  566.8
==============================  =====  ==========

A scan link carries no logic, so its hold margin is the launch flop's clock-to-output against the clock path that its two ends do not share. The chains were stitched by placement, before the tree existed, and of X1's 10,177 links 2,392 had both ends under one leaf buffer, while 1,615 had nine or more tree levels that their two ends did not share. The uncommon path averaged 191.7 ps at SS, and 4,152 links carried hold cells, about 100 ps of delay on each.

The clock buffers took 13.1 mW of X1's 71.9 mW at TT on the workload, 8.7 mW of it in internal power. The hold cells took 0.19 mW, because most of them sit on scan links, which toggle only with their launch flop. Sign-off's total holds 27.0 mW of SRAM load on top of its instance table (44.9 mW).

2. Trials on X1's placement
===========================

Each change was tried at the clock tree stage on a copy of X1's placed database (4 threads), and the figures below are the stage's own summary at the placement estimate (insertion to every register, gate and SRAM clock pin at SS, setup at SS aged, hold cells by cause). G1 and G2 cut the chains in tree order on X1's tree, and T2 to T9 add a tree change to that. G1 is commit 8f11313 and G2 commit 261897e. T2 to T9 ran on copies of those scripts, with the trunk change (T2, T3) or the gate clustering flags (T3 to T9) edited in and the leaf clustering set through ``BSF_CTS_CLUSTER_SIZE`` and ``BSF_CTS_CLUSTER_DIAMETER``, and T9's settings were then committed as f9982b9.

========  ==========================================  =======  ==============  =======  =======  ========  ====  ====
Trial     Change                                      Clock    Insertion (ps)  Slew     Setup    Register  Port  SRAM
                                                      buffers                  (ps)     (ps)     hold      hold  hold
========  ==========================================  =======  ==============  =======  =======  ========  ====  ====
X1        Release 1.1                                 1,845    419.2 - 521.9   41.2     +3.6     4,831     537   8
G1        Chains in tree order, subtree by its        1,845    419.2 - 521.9   41.2     +4.0     1,098     527   2
          buffer
G2        G1, subtree by its nearest flop             1,845    419.2 - 521.9   41.2     +4.0     1,111     528   3
T2        G1, trunk repeaters to the farthest root    1,846    396.5 - 543.9   41.2     -7.2     1,660     461   2
T3        T2, gates by 8 within 80 um                 1,785    370.2 - 496.8   42.6     -4.5     1,475     367   2
T4        G2, gates by 8 within 80 um                 1,785    389.4 - 513.4   42.6     -4.4     1,467     403   3
T5        G2, gates by 16 within 120 um               1,763    381.1 - 484.5   67.2     -4.2     1,065     429   3
T6        G2, leaves of 20 within 40 um               1,589    419.6 - 511.9   53.4     -1.0     1,119     527   5
T7        T4, leaves of 20 within 40 um               1,526    390.0 - 504.8   53.4     +3.8     873       525   6
T8        T4, leaves of 16 within 30 um               1,630    389.7 - 504.0   42.6     -8.1     1,504     348   41
T9        T4, leaves of 20 within 30 um               1,531    390.0 - 504.8   46.1     +7.4     816       543   18
========  ==========================================  =======  ==============  =======  =======  ========  ====  ====

The new order took the register hold cells from 4,831 to about 1,100 at once, and left 1,376 of the links between leaves in G2. Its cost is scan wire. The links' distances add up to 27.7 mm in G2 against 21.6 mm in placement order, with 132 links over 20 um against 53, and the func repair's electrical step placed 1,359 buffers against 734, because a weak SDFH output no longer reaches a neighbour a few microns away. G2 enters each subtree at its flop nearest the walk, where G1 entered it at its buffer, which took 1.3 mm and 74 buffers off.

The trunk trial T2 placed its repeaters until the farthest root was within one step. The trunk net feeds both the gate tree's root and the delay chain of the register tree, so a repeater past the point where they part lengthened the register branch, and the spread grew to 147 ps. It was not kept. Clustering the gates by eight (T4) took one level off the gate tree, and leaves of 20 registers (T6) took 256 buffers out of the tree, but within 40 um one leaf net reached 53.4 ps. T9 combines the two with leaves held to 30 um and is what release 1.2 builds. Sixteen gates within 120 um (T5) broke the slew at the gates' leaf buffers.

3. Run Y1
=========

The clone was made from commit f9982b9 (T9's clustering with the new scan order, and ``make signoff`` running ``views_compare``) into a folder of its own, with its build link pointing to an empty folder, and ``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record`` ran there with an empty HOME, in one invocation. Its tree stage gave the same summary as T9. The global route needed less repair than X1's (setup -11.5 ps before repair against -39.0 ps, 104 hold buffers against 201), and the detailed route ended with no violation in 47 minutes.

Sign-off ended as given below, and ``make signoff`` exited non-zero.

.. code-block:: text

   FAIL  clocks       10 of 15 items passed
         fail port_skew/func/SS/core_clk: 0.052562 ns (at most 0.05), u_lane0.u_streamer.g_region[10].start[11]$_DFF_P_/CLK
              at 0.442, mean 0.3894; 1 of 373 port registers over
         fail slew/func/TT: 55.273 ps (at most 50), u_lane0.u_streamer.line_cursor[2][39]$_DFFE_PP_/CLK; 7 of 10185 pins over
   SIGNOFF FAIL bsf (not signed off): 26 passed; failed: clocks, rebuilt; not applicable: lock, frozen, antenna, levels,
   faults, record

The clocks check failed on the same two figures in func, shift and capture. Rebuilt failed because the committed views were still X1's, which a new tree must change. Of the project's own checks, the clock slew check failed with 8 pins over 50 ps at SS in every mode (worst 57.9 ps, the same leaf's registers and one leaf buffer's input at 50.7 ps), and the clock-layer check failed with 2 of 740 upper clock nets 0.7 um off M5 to M7 after the seventh fix pass. The reset simulations, the scan shift simulation (8 chains, 1,059 repeaters on the links against 4,883 in X1), the SLVT share (3.34%) and the cell report passed, and so did the scan rule on the final database, which was added after f9982b9 and was run on Y1's build afterwards.

The two clock limits that Y1 broke are the ones the review of the revised plan had raised (Lunette-BSF design review, section 4, Q1 and Q3). Both come from the larger clusters: a leaf of 20 registers spread over its 30 um, and a wider spread of arrivals at the port registers. The flow therefore returns to release 1.1's clustering and keeps the scan order (commit 93b08f2). Y1's views and sign-off record were not committed.

4. More clock fix passes
========================

After Y1's seventh pass two slot clock nets of the streamers were still off the clock layers. Passes 6 to 9 were run again on a copy of Y1's pass 5 database with the pass count at nine (trial Y1b), so that passes 6 and 7 route the remaining nets again among obstructions and 8 and 9 only repair. Pass 6 routed both nets back onto M5 to M7 in 11 minutes, and passes 7 to 9 found nothing to route or repair. The flow now runs nine passes (commit 4fa938c), and each pass's role joins its make stamp, so that changing the count redoes the passes whose role changes.

The final layout of run Y1 is in runs/y1_layout.png, written by the finish stage (flow/finish.tcl) of that build.

``make signoff`` ran ``views_compare`` on Y1's build after the checks. The early models' clock-to-output arcs were within 2.1 ps of flat timing at SS (``scan_out[0]`` and ``[7]``, optimistic) and within 1.5 ps at FF, inside the datasheet's 3 ps margin for output hold. ``make signoff`` exited 2 after 212 minutes.

5. Before and after
===================

The figures of the release 1.2 targets are given below for release 1.1 (run X1) and run Y1, from ``make measure`` on each build (runs/measure_x1 and runs/measure_y1) and from sign-off. Y1 met the three targets of the job, but it is not signed off, so none of its figures is a release figure.

=============================================  =================  =================  ==========================
Figure                                         X1 (release 1.1)   Y1                 Target
=============================================  =================  =================  ==========================
Hold cells between registers (scan and         4,844              639                at most 2,422, met in Y1
functional)
Hold cells on scan inputs                      4,469              177
Hold cells at port and SRAM inputs             636 and 176        547 and 296
Register clock insertion at SS, late           408.4 to 509.3     375.4 to 489.5     below 509.3 ps, met in Y1
Register skew at SS                            100.9              114.1
Power at TT on the workload (sign-off)         71.9 mW            68.4 mW            below 71.9 mW, met in Y1
Clock tree power at TT                         13.19 mW           9.68 mW
Leakage at TT                                  1.087 mW           1.073 mW
Cells without taps and fill                    62,240             58,232
Cell area without taps and fill                22,238 um2         21,758 um2
Standard-cell area (sign-off)                  9,267 um2          8,788 um2
Clock buffers and gates                        1,963 and 312      1,620 and 312
Clock wire, M5 to M7 and below                 13,654 and 17,362  12,087 and 16,828
Wire length (sign-off)                         418,696 um         418,632 um
Setup WNS, SS aged / hold WNS, FF              +5.5 / +9.6 ps     +11.8 / +8.7 ps
Clock slew, sign-off at TT / own check at SS   37.5 / 40.2 ps     55.3 / 57.9 ps     at most 50 ps, failed in Y1
Port registers against their mean, SS          32.6 ps            52.6 ps            within 50 ps, failed in Y1
=============================================  =================  =================  ==========================

The hold cells fell because a scan link in tree order has almost no uncommon clock path. Y1's SRAM-input hold cells rose from 176 to 296, and the cause was not traced. The power fell mostly in the clock buffers (internal power 8.71 to 5.70 mW), since 343 fewer buffers switch every cycle, and the hold cells' own share was small in both builds (0.19 and 0.10 mW).

6. Attempts and what is left
============================

Three tree changes were judged for the insertion and power targets. Moving the trunk repeaters (T2) lengthened the register branch and was dropped at the tree stage. Clustering the gates alone (T4, T5) lowered the latest arrival by 8.5 ps but widened the spread, and sixteen gates a leaf broke the slew. Larger leaves with the gates by eight (T9) met both targets in run Y1 but broke sign-off's clock slew and port register limits, so the head of main returns to release 1.1's clustering and keeps the new scan order. On release 1.1's tree, G2 leaves the insertion where it was, so the insertion target is expected to be missed by that build, at about 509 ps, limited by the gate tree's depth. Its power is expected within a few tenths of a milliwatt of 71.9 mW, since the hold cells drew only 0.19 mW.

The head of main was built by ``make grt NUM_THREADS=8`` in a clone of commit 566a45d whose build held copies of X1's databases through placement (trial G2M). Make redid only the clock tree and global route stages. The tree stage's summary equalled G2's, and the global route repaired setup from -30.7 ps to +10.3 ps with 74 hold buffers (X1: from -39.0 ps to +5.3 ps with 201), with no congested region. Its hold cells are given below.

.. code-block:: text

   setup WNS, func, SS aged            10.3 ps
   hold WNS, func, SS and FF           10.0 ps
   hold cells, port                      609
   hold cells, sram                        3
   hold cells, register                 1173

X1 had 636, 8 and 5,012 at the same step.

What was not run:

- The head of main has not been routed in detail or signed off, so its hold cells, power and insertion on the final database are not known.
- Release 1.2 needs a clean build of one commit whose committed views equal those that the build writes. As with runs V2 and V3, that takes a build to write the views and a second clean build of the commit that carries them.
- No change to the hold repair's cells or order was tried. The repair still uses RVT ``HB4xp67`` delay cells and ``BUFx2`` (1,229 and 252 of Y1's 1,482 hold cells).
- Y1's slew and port register failures were not repaired on its routed database, because the head of main no longer builds that tree.

7. Run Y1's failures traced
===========================

``flow/clock_trace.tcl`` (new, run by hand) writes the clock path from the ``clk`` port to chosen registers, net by net, with each net's driver, loads, pin span, routed wire by layer and worst load slew, then every port register's clock arrival against their mean, and the SRAM input pins behind hold cells with the launch register of each pin's worst hold path. It ran on Y1's tree-stage database at the placement estimate (SS) and on its final database with sign-off's SPEF at SS, TT and FF, one session each. ``flow/clock_trace_gap.py`` compares the two by net and by register. Its output and the traces are in runs/y1_clock_trace.

**The leaf over the slew.** The seven pins over 50 ps at TT, and seven of the eight at SS, are loads of one leaf net, ``clknet_leaf_33_clk_regs``. Its driver is the tree builder's own ``BUFx16f`` (``clkbuf_leaf_33_clk_regs``), not a cell left by a repair step. The leaf holds 20 registers in two groups: 13 within 7 by 6 um around the buffer (x from 102 to 109 um), and 7 at x from 133 to 147 um, 24 to 38 um east of it. Its pins span 50.7 um (half perimeter). It routed 81.8 um, all on M2 to M4 (41.3 um on M2, 34.3 on M3, 6.2 on M4). The seven far registers saw 54.2 to 57.9 ps at SS, and the near ones 23.1 to 26.3 ps. The tree stage had estimated the net at 29.9 ps, under its 30 ps target, so no sizing step acted on it. The buffer's own input saw 12.9 ps, driven by ``clkbuf_level_6``, a ``BUFx16f`` of a level that the flow adds.

.. code-block:: text

   level 15 net clknet_leaf_33_clk_regs: driver clkbuf_leaf_33_clk_regs (BUFx16f_ASAP7_75t_SL), 20 loads, pins span 50.7 um,
            routed 81.8 um (M2 41.3, M3 34.3, M4 6.2), worst load slew 57.9 ps at u_lane0.u_streamer.line_cursor[2][39]$_DFFE_PP_/CLK

The eighth pin at SS, ``clkbuf_leaf_26_clk/A`` at 50.7 ps, is a load of ``delaynet_10_core_clk``. That net is driven by a ``BUFx12`` delay buffer that the builder placed to balance the gate tree, and it runs 82.8 um on M5 and M6 to two loads. The tree stage had estimated it at 28.5 ps.

Over the whole tree, the routed slew at SS came to at most 1.25 times the estimate on nets whose pins span under 20 um. Leaves spanning 20 to 40 um reached 1.56 times the estimate, and upper nets of that span 1.43 times. Above 40 um the ratio reached 1.94 on the leaf above and 1.78 on ``delaynet_10_core_clk``. TT and FF were at most 0.954 times SS on every net, so SS binds the slew.

**The late port register.** ``u_lane0.u_streamer.g_region[10].start[11]`` hangs below its region's clock gate (``u_lane0.u_streamer.g_region[10].u_gate.u_cell``, ``ICGx2``). The gate tree reaches that gate at level 14, through three delay buffers. Below the gate, the builder built two more buffer levels for the gate's 14 registers, so the register is 17 nets from the ``clk`` port. It arrived at 485.0 ps at SS, against a mean of 431.9 ps for the 373 port registers: +53.1 ps, where sign-off read +52.6. It is not a lone outlier. The port registers spread from 387.7 to 485.0 ps. The earliest are ``u_ingress.scalar`` registers 13 nets deep, on ``clkbuf_leaf_7_u_ingress.scalar_clock`` (-44.3 ps). Others of the same clock gate sit 16 nets deep behind a repeater that ``repair_clock_nets`` added (``wire25864``, +43.4 ps). The tree stage had estimated the late register at +55.0 ps. From the estimate to the routed block, each port register's distance from the mean moved by -9.7 to +5.8 ps at SS. The worst distance was 37.9 ps at TT and 31.3 ps at FF. No step of the tree stage looked at the port registers.

**SRAM-input hold cells.** In Y1, hold cells drive 18 SRAM input pins, all on ``u_lane0.u_bank_odd`` (12 ``wd_in`` and 6 ``addr_in`` pins), with two cells each. In X1, 8 such pins were spread over four SRAMs. The bank's clock driver (``clkbuf_sram25870``) was hung on the parent net of its nearest leaf, the leaf above, and that parent was ``clknet_level_6``, a net of the added level. The bank was therefore one level deeper than the other SRAMs. At FF its clock pin arrived at 292.3 ps, against 252 to 276 ps at the other six, and its launching registers (``u_lane0.u_count.bank_write_data`` and ``bank_address``) at 264.6 to 269.4 ps. It was clocked 23 to 28 ps after them. In X1 the same bank was clocked at 298.7 ps, against 293.5 to 296.4 ps at its launching registers. These cells therefore come from the tree. The rest of Y1's 296 cells counted under SRAM input sit on nets that fan out to an SRAM pin and to logic: ``make measure`` counts a cell as SRAM input when its chain reaches an SRAM pin, and their worst endpoints are logic pins. Those were not traced further.

8. The tree fixed at the causes
===============================

Commit 9b1b40e returns to T9's clustering (leaves of 20 registers within 30 um, the clock gates by eight within 80 um) and adds four steps to the tree stage, derived in plan section 7.1 from the traces above.

- A leaf whose loads span over 40 um is cut at its widest gap, each part on a buffer of the leaf's size at the same depth.
- The sizing targets at the estimate are 28 ps, and 25 ps on nets whose pins span over 40 um, from Y1's worst ratios of routed to estimated slew (1.56 and 1.78) with 5 ps kept under the limit.
- Port registers further than 35 ps from their mean move to another leaf or gate output of their own clock gate, within 40 um, for up to three rounds. The 35 ps allow for Y1's -9.7 to +5.8 ps change from estimate to routed, with 5 ps kept.
- An SRAM clocked more than 10 ps after the registers that launch into it has its driver moved to an upper net of the register tree within 40 um, and back if that comes no nearer.

The trials ran the tree stage and, except Z2d, the global route on a copy of X1's placed database at 4 threads. Z2a to Z2c ran on earlier states of 9b1b40e's scripts, which differ as the table says. The figures below are the tree stage's own summary at the placement estimate, with the port registers' worst distance from their mean after the moves and sizing.

========  ==========================================  =======  ==============  =======  =======  ========  ====  ====  ========
Trial     Change                                      Clock    Insertion (ps)  Slew     Setup    Register  Port  SRAM  Port
                                                      buffers                  (ps)     (ps)     hold      hold  hold  window
========  ==========================================  =======  ==============  =======  =======  ========  ====  ====  ========
G2        Release 1.1's tree, chains in tree order    1,845    419.2 - 521.9   41.2     +4.0     1,111     528   3     \-
T9        Leaves of 20, gates by 8 (run Y1's tree)    1,531    390.0 - 504.8   46.1     +7.4     816       543   18    55.0
Z2a       T9, leaves cut by span, targets 28 and      1,591    387.5 - 502.2   42.0     +6.3     945       546   66    31.0
          25 ps, port registers and SRAMs moved
          either way, no sizing after the moves
Z2b       Z2a, SRAMs moved only when late, moved      1,591    391.1 - 516.6   42.0     +8.2     888       556   48    32.5
          nets sized again, at most 20 loads a net
Z2c       Z2b, SRAMs on the register tree only        1,591    391.1 - 510.2   42.0     +8.2     859       556   15    32.5
Z2d       Z2c, an SRAM move undone when no nearer     1,591    391.1 - 510.2   42.0     +8.2     859       556   16    32.5
          (commit 9b1b40e)
Z2e       Z2d, chains cut before the port step        1,591    391.1 - 504.5   42.0     +8.2     861       555   16    35.3
Z2f       Z2e, port step again after the last         1,591    391.1 - 504.5   42.0     +8.2     861       555   16    33.0
          sizing (commit 01c19f6)
========  ==========================================  =======  ==============  =======  =======  ========  ====  ====  ========

T9's port window is the traced estimate of Y1's tree stage (section 7). The moves left every port register within 32.5 ps of the mean at the estimate, against 49.1 ps before them. In Z2a, one SRAM moved later (``u_lane1.u_bank_odd``) took 18 hold cells, and in Z2b an SRAM driver hung on the gate tree slowed the gates' clock by 14 ps and left its bank late at FF, so both rules were changed. The cut leaves (34 buffers) and the lower targets (23 nets given one more level, with 54 buffers, against 10 nets and 28 buffers in T9) added 60 buffers to T9's tree and 5.4 ps at the latest pin.

Z2a to Z2d took the port registers before the scan chains were cut in tree order. The cut makes each chain's new first and last flip-flops port registers, on the ``scan_in`` and ``scan_out`` paths, and a review of plan section 7.1 found the fault (design review section 5, N7). Y1's late register, ``u_lane0.u_streamer.g_region[10].start[11]``, is the first flip-flop of chain 0 after the cut, and on Z2d's final tree-stage database it was still 49.4 ps from the mean of the 373 port registers at the estimate. Z2e cuts the chains first and took the port registers from 48.4 to 31.9 ps with 21 moves, but the sizing after the moves shifted the mean. Z2f holds them once more after that sizing, with no sizing after it, and ended within 33.0 ps. Z2e's 35.3 ps was read right after the sizing without a full timing update, and Z2f's step read the same state at 33.0 ps. A first start of run Z3 on commit 9b1b40e was stopped in its global route stage for this fix.

The global routes of Z2a, Z2c and Z2f are summarized below.

.. code-block:: text

                                      Z2a       Z2c       Z2f
   setup WNS before repair          -29.5     -32.9     -26.3 ps
   setup WNS, func, SS aged          -3.6      +1.9      -2.7 ps
   hold WNS, func, SS and FF        +10.0     +10.0     +10.0 ps
   hold cells, port                   604       562       561
   hold cells, sram                    68        15        16
   hold cells, register              1003       925       929
   congested regions, repaired          0         0         0

The worst setup path at each of these global routes runs from ``_48975_``, clocked at about 475 ps, to ``u_lane0.u_prefix.threshold[12]``, clocked at about 389 ps, with 86 ps of clock skew against it. Z2f left it at -2.7 ps, the only failing endpoint, for the ECO stage's setup repair on the routed database. Y1's global route ended at +5.6 ps with 917 register and 18 SRAM hold cells.

9. Builds of the fixed tree and of the fallback
===============================================

Two clean builds ran side by side at 8 threads, each ``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record`` with an empty HOME in a clone of its own. Run Z1 built commit 13fb955, release 1.1's clustering with the new scan order, as the fallback. Run Z3 built commit f6e9f24, the fixed tree of section 8. The machine's 47 GB hold one routing stage of each build at a time but not two (the clock fix passes reach 30 GB, the detailed route 24 GB), so a watcher script held Z3's process group (SIGSTOP) at the start of its clock route until Z1 had left its fix passes, from 00:51 to 01:47. Stage times of Z3 include that wait.

Z1 stopped in its ECO stage after 188 minutes. Its routed database had 2 hold misses at the extraction (-0.8 ps at worst), the first of the recent builds with any (U1, V3, X1 and Y1 had none), so the stage ran ``repair_design`` after the hold repair, and the resizer stopped reading a global route that the hold repair had changed.

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_46836_/Y' and net '_09183_' at grid (43605, 36765): found route to 1 pins, expected 2

Commit 0c6e2b8 has ``repair_design`` estimate from placement again before it runs, and on a copy of Z1's last fix pass the stage then passed ``repair_design`` and went on to its router. Z1's clone took that change as a local commit on top of 13fb955 (not on main) and ran the same command again, which redid only the ECO stage and what follows. Z3's clone was brought to 0c6e2b8 during its clock route, before its ECO stage, so Z3 is the build of commit 0c6e2b8's flow.

Run Z1 then ended as below, 89 minutes after the new start and 277 minutes after the first. Every own check passed, and ``views_compare`` passed on its views.

.. code-block:: text

   SIGNOFF FAIL bsf (not signed off): 27 passed; failed: rebuilt; not applicable: lock, frozen, antenna, levels, faults, record
   FAIL  rebuilt      2 of 9 items passed, 1 s
   make signoff exit 2 after 89 min

Rebuilt failed because the committed views are X1's (the four Liberty models and three SDC files differ, the LEF and pin tables match). Z1's ECO stage found 2 hold misses and 15 data slew misses, added 2 hold buffers and routed 17 nets again (23.3 minutes in the router, 25.2 GB). ``make measure`` on Z1 is in runs/measure_z1. Its figures against X1 are given below.

=============================================  =================  =================  ==========================
Figure                                         X1 (release 1.1)   Z1                 Target
=============================================  =================  =================  ==========================
Hold cells between registers (scan and         4,844              856                at most 2,422, met
functional)
Hold cells at port and SRAM inputs             636 and 176        609 and 321
Register clock insertion at SS, late           408.4 to 509.3     410.2 to 511.7     below 509.3 ps, missed
Power at TT on the workload (sign-off)         71.91 mW           71.93 mW           below 71.9 mW, missed
Clock tree power at TT                         13.19 mW           13.20 mW
Standard-cell area (sign-off)                  9,267 um2          8,916 um2
Wire length (sign-off)                         418,696 um         422,594 um
Setup WNS, SS aged / hold WNS, FF              +5.5 / +9.6 ps     +20.0 / +10.5 ps
Clock slew, sign-off at TT                     37.5 ps            40.0 ps            at most 50 ps
Port registers against their mean, SS          32.6 ps            32.2 ps            within 50 ps
=============================================  =================  =================  ==========================

The scan order alone took the hold cells between registers from 4,844 to 856, as G2 had shown at the tree stage. With release 1.1's tree the insertion and the power stayed where they were, as section 6 had expected. Z1's cells counted under SRAM input rose from 176 to 321 on release 1.1's tree, as Y1's had to 296, so most of that rise does not come from the clustering. Only Y1's 18 cells that drive SRAM pins directly were traced to its tree (section 7). Z1 is the fallback: its tree passes every check, and it meets the hold cell target but not the insertion and power targets. Its views were not committed.

Run Z3 ended as below, 279 minutes after its start, of which 56 were the watcher's hold. Every own check passed, ``views_compare`` passed (early clock-to-output arcs within 2.1 ps of flat timing at SS and 1.3 ps at FF), and the ECO stage found nothing to repair (setup +28.1 ps, hold +3.9 ps on entry). The clock fix passes left no upper net off M5 to M7 after pass 7 of 9.

.. code-block:: text

   SIGNOFF FAIL bsf (not signed off): 27 passed; failed: rebuilt; not applicable: lock, frozen, antenna, levels, faults, record
   PASS  clocks       15 of 15 items passed, 814 s
   port_skew/func/SS/core_clk 0.035859 ns (at most 0.05), u_ingress.scalar[14]$_DFF_P_/CLK at 0.4313, mean 0.3954; 0 of 373 port registers over
   slew/func/TT 35.971 ps (at most 50), u_lane1.u_streamer.entries[11]$_DFF_P_/CLK; 0 of 10185 pins over
   make signoff exit 2 after 279 min

Rebuilt failed only because the committed views were X1's, and Z3's views are committed on their own in commit 1d2af2f. The figures of the release 1.2 targets on Z3 are given below beside X1 and Y1. The hold cells and clock buffers are from ``make measure`` on each build (runs/measure_x1, runs/measure_y1 and runs/measure_z3), insertion is the project's cell report at SS, and the other figures are sign-off's.

=============================================  =================  =================  =================  ===================
Figure                                         X1 (release 1.1)   Y1                 Z3                 Target
=============================================  =================  =================  =================  ===================
Hold cells between registers (scan and         4,844              639                660                at most 2,422, met
functional)
Hold cells at port and SRAM inputs             636 and 176        547 and 296        561 and 285
Clock buffers and gates                        1,963 and 312      1,620 and 312      1,680 and 312
Register clock insertion at SS, late           408.4 to 509.3     375.4 to 489.5     381.0 to 497.3     below 509.3 ps, met
Register skew at SS                            100.9              114.1              116.3
Power at TT on the workload (sign-off)         71.91 mW           68.4 mW            69.14 mW           below 71.9 mW, met
Clock tree power at TT                         13.19 mW           9.68 mW            10.44 mW
Leakage at TT                                  1.087 mW           1.073 mW           1.077 mW
Placed cells (sign-off)                        62,233             58,225             58,250
Standard-cell area (sign-off)                  9,267 um2          8,788 um2          8,810 um2
Wire length (sign-off)                         418,696 um         418,632 um         418,039 um
Setup WNS, SS aged / hold WNS, FF              +5.5 / +9.6 ps     +11.8 / +8.7 ps    +28.1 / +8.7 ps
Clock slew, sign-off at TT                     37.5 ps            55.3 ps            36.0 ps            at most 50 ps, met
Clock slew, own check at SS / TT / FF          40.2 ps            57.9 ps            48.6 / 47.0 /      at most 50 ps, met
                                                                                     48.1 ps
Port registers against their mean, SS          32.6 ps            52.6 ps            35.9 ps            within 50 ps, met
=============================================  =================  =================  =================  ===================

The own clock slew check's worst pins are no longer register pins but the inputs of three gate-tree buffers (``clkbuf_leaf_9_clk/A`` at 48.6 ps at SS, ``clkbuf_leaf_8_clk/A`` at 48.5 ps and ``clkbuf_leaf_7_clk/A`` at 46.0 ps), within 1.4 ps of the limit. The net that drives them was among the 50 nets that the tree stage left over their sizing target (design review N1), so the margin that the targets were meant to keep is not there on these pins. Z3 is not a release build: it started from commit f6e9f24 and its clone was brought to 0c6e2b8 before the ECO stage, and it was held for 56 minutes. Release 1.2 needs the clean build of the commit that carries its views (build B).

``make measure`` stopped on Z3's first try, because one clock net of the tree had no wire. The port step had moved all 20 registers off the early leaf ``clknet_leaf_7_u_ingress.scalar_clock``, and its ``BUFx16f`` was left with no load (design review N17). ``flow/measure.tcl`` now lists such nets and leaves them out of the wire table, and runs/measure_z3 names the one net.

``flow/clock_trace.tcl`` on Z3's final database first wrote its port register tables at SS, TT and FF and then crashed in every corner (signal 11 in OpenSTA's path property lookup) in its SRAM section, before it wrote the clock net table. The cause was in the script: it read the worst hold path's slack after asking for the launch register's clock arrival, and the timing update behind that arrival frees the path that OpenSTA had returned. The script now reads every property of the path first. It then ran in full on Z3's final database, one session a corner (2 threads), and ``flow/clock_trace_gap.py`` compared its tables with the tree-stage tables of the same build. ``clock_trace_gap.py`` now names a net that drives no load at the tree stage and leaves it out of the ratios, where it had stopped on Z3's unloaded leaf (N17); it stops if such a net has loads on the routed block, as it did on a copy of Z3's TT table edited to give the net three loads. The outputs are in runs/z3_clock_trace, and the ratios are given below.

.. code-block:: text

   nets with no load, left out: 1 (clknet_leaf_7_u_ingress.scalar_clock)
   leaf: 1220 nets, TT/SS at most 0.926, FF/SS at most 0.921
     span        0-20 um:  1102 nets, ratio at most 1.23, routed at most 21.7 ps
     span       20-40 um:   102 nets, ratio at most 1.80 (15.7 ps estimated, 28.3 ps routed), routed at most 39.0 ps
     span       40-60 um:    15 nets, ratio at most 1.11, routed at most 37.0 ps
     span       60-80 um:     1 nets, ratio at most 0.60, routed at most 24.6 ps
   upper: 772 nets, TT/SS at most 0.968, FF/SS at most 0.991
     span        0-20 um:   570 nets, ratio at most 1.09, routed at most 25.6 ps
     span       20-40 um:   125 nets, ratio at most 1.47, routed at most 35.4 ps
     span       40-60 um:    59 nets, ratio at most 1.46, routed at most 48.6 ps
     span       60-80 um:    17 nets, ratio at most 1.58 (delaynet_10_core_clk: 24.9 ps estimated, 39.2 ps routed)
     span 80 um and over:     1 nets, ratio at most 0.83, routed at most 24.8 ps

The 1,942 loaded nets that the tree stage left at or under their targets (28 ps, or 25 ps above a 40 um span) routed at most 39.2 ps at any of the three corners (``delaynet_10_core_clk``, a ``BUFx16f`` with two loads 61.5 um apart). The 50 nets left over their targets, all at ``BUFx24``, routed at most 48.6 ps. The worst of them is ``net25845``, a trunk net whose ``BUFx24`` drives the four gate-tree leaf buffers of the own check's worst pins over a span of 59.2 um. It was estimated at 42.0 ps and routed to 48.6 ps at SS (ratio 1.16). So the targets held with 10.8 ps of margin where they were met. Z3's thin margin comes from the nets that the stage could not bring to their target with its largest buffer (design review N1 and N4). The ratio of 1.80 on a short leaf is larger than Y1's 1.56, but on a net estimated at 15.7 ps. At 28 ps the same ratio would give 50.4 ps, so the 28 ps target rests on Y1's ratio, which the spread of Z3's short leaves does not support in general. On the 77 nets of 40 um or less that were estimated at 23 to 28 ps, the ratio was at most 1.40 (``clknet_level_29``, 23.0 ps estimated, 32.2 ps routed). Port registers moved by -8.7 to +7.8 ps from the estimate at SS, and the worst was 34.5 ps from the mean at SS, 26.3 ps at TT and 23.0 ps at FF. At FF, 16 SRAM input pins are driven directly by hold cells (18 in Y1). Each SRAM is clocked 10.6 to 28.3 ps after the launch register of its pin's worst hold path: ``u_lane0.u_bank_odd`` at 300.0 ps against launches at 271.7 to 288.3 ps, ``u_lane0.u_bank_even`` at 280.8 ps against 266.3 to 270.2 ps, and ``u_lane1.u_index_list`` at 278.3 ps against 261.9 ps. At SS the same pins are 14.4 to 44.5 ps late. The SRAM step compares each SRAM with the mean of all its launching registers at the estimate and moves its driver when the SRAM is more than 10 ps late, so a late SRAM against a few early launch registers stays (design review N10). The trace does not give that mean, so it does not show whether the step left these SRAMs over its own threshold.

10. Release build, run Z4
=========================

Run Z4 is the release build. A clean clone of commit 94df43f, which carries Z3's views, was made into a folder of its own with its build link pointing to an empty folder, and ``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record`` ran there with an empty HOME in one invocation. Beside it ran only the traces of section 9 (2 threads, one corner at a time). It ended as below.

.. code-block:: text

   PASS  rebuilt      9 of 9 items passed, 0 s
   PASS  clocks       15 of 15 items passed, 743 s
   SIGNOFF PASS bsf: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   make signoff exit 0 after 173 min

Every own check passed: the reset simulations on RTL and netlist, the scan shift simulation of all eight chains on the final netlist, the scan rule on the routed database, the SLVT share (3.40%), the cell report, the clock slew check at SS, TT and FF in each mode and the clock-layer check (0 of 766 upper nets off). ``views_compare`` passed with the same figures as Z3. Z4's final database is byte-identical to Z3's, and so are the nine views that sign-off compares, its layout picture (now runs/layout.png, which replaces Z3's copy) and every figure of its sign-off report. Its global-route and clock-route databases differ from Z3's in a few bytes with the same logs, as X1's did from V3's. ``make measure`` on Z4 (runs/measure_z4) equals runs/measure_z3 apart from the run's name. Z4 took 173 minutes against Z3's 279, of which 56 were the watcher's hold.

runs/signoff.csv is the file that Z4 wrote with ``--record``. The release bars then ran from the project checkout on Z4's build (``signoff run signoff/bsf.toml -D build=<Z4's build>/bsf -j 8 --release``), and ended as below.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      9 of 9 items passed, 1 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bsf: 30 passed; not applicable: frozen, antenna, levels, faults

The release 1.2 figures against release 1.1 and run Y1 are given below. Hold cells, cells, cell area and clock wire are from ``make measure`` on each build (runs/measure_x1, runs/measure_y1 and runs/measure_z4), insertion is the project's cell report at SS, and the other figures are sign-off's.

=============================================  =================  =================  =================  ===================
Figure                                         X1 (release 1.1)   Y1                 Z4 (release 1.2)   Target
=============================================  =================  =================  =================  ===================
Hold cells between registers (scan and         4,844              639                660                at most 2,422, met
functional)
Hold cells on scan inputs                      4,469              177                179
Hold cells at port and SRAM inputs             636 and 176        547 and 296        561 and 285
Register clock insertion at SS, late           408.4 to 509.3     375.4 to 489.5     381.0 to 497.3     below 509.3 ps, met
Register skew at SS                            100.9              114.1              116.3
Power at TT on the workload (sign-off)         71.91 mW           68.4 mW            69.14 mW           below 71.9 mW, met
Clock tree power at TT                         13.19 mW           9.68 mW            10.44 mW
Leakage at TT                                  1.087 mW           1.073 mW           1.077 mW
Cells without taps and fill                    62,240             58,232             58,257
Cell area without taps and fill                22,238 um2         21,758 um2         21,780 um2
Standard-cell area (sign-off)                  9,267 um2          8,788 um2          8,810 um2
Clock buffers and gates                        1,963 and 312      1,620 and 312      1,680 and 312
Clock wire, M5 to M7 and below                 13,654 and 17,362  12,087 and 16,828  12,413 and 16,403
Wire length (sign-off)                         418,696 um         418,632 um         418,039 um
Setup WNS, SS aged / hold WNS, FF              +5.5 / +9.6 ps     +11.8 / +8.7 ps    +28.1 / +8.7 ps
Clock slew, sign-off at TT                     37.5 ps            55.3 ps            36.0 ps            at most 50 ps, met
Clock slew, own check at SS / TT / FF          40.2 ps            57.9 ps            48.6 / 47.0 /      at most 50 ps, met
                                                                                     48.1 ps
Port registers against their mean, SS          32.6 ps            52.6 ps            35.9 ps            within 50 ps, met
=============================================  =================  =================  =================  ===================

Every target of the release is met, and every target of release 1.1 is met as before. What the release leaves open, and what was not checked:

- The own clock slew check has 1.4 ps of margin, at three gate-tree buffer inputs below the trunk net ``net25845``, which the tree stage left 17 ps over its target at ``BUFx24`` (section 9, design review N1 and N4).
- One leaf buffer drives no load (design review N17), and three SRAMs are clocked 10.6 to 28.3 ps after their pins' launch registers at FF, with 16 SRAM input pins behind hold cells (section 9, design review N10).
- The die is 3.91:1 against the requirements' 4:1 outline (design review N16). No own check holds the ratio. It stands in ``signoff/pending`` as a row of the project's own, added after the release bars above, which ran with the list empty. The release bars ran once more on Z4's build from a clone with the row, and ended ``SIGNOFF PASS bsf: 29 passed`` (lock not applicable, since the clone had no locked files beside it), so the row does not change sign-off's verdict.
- The tree stage's port step reads the port registers at SS only, and TT and FF were read on the routed blocks of Z3 and Z4 by sign-off and ``flow/clock_trace.tcl``.
- DRC ran on 78 of the die's 390 windows, as sign-off draws them, and the deck saw the SRAMs only as their abstract.
