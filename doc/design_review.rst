.. ----------------------------------------------------------------------
.. design_review.rst: review findings against the plan
.. ----------------------------------------------------------------------

==============================
Lunette-BSF design review
==============================

The plan was reviewed before design work by reviewers who had only the requirements and the plan. They worked concrete cases through it and reported only faults that they could show. A second reading of the plan and the requirements raised three more cases (S1 to S3). The table below lists each finding with its fix and the bench run or check that covers it. Run names are those of the top-level testbench (``+test=NAME``).

1. Findings
===========

The findings are listed below in the order they were raised.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Window 21 has digits 0 to 8, so about 1,920 entries fall in buckets 0 to 7. With regions of 8 buckets they share one cursor and the drain takes about 95,000 cycles.
     - High
     - Regions are formed by entry count at bucket granularity and never split a bucket, so those buckets get a cursor each. The drain is then bounded by 48 times the largest bucket. The remaining miss after the window 20/21 pass is a conflict between the throughput requirement and the spacing rule, recorded in the plan, section 3.6.
     - ``workload`` (``FIGURE pass_cycles`` over a full batch, and ``max_pass_cycles``)
   * - R2
     - With one eligible cursor, two entries of one bucket are picked on consecutive cycles before the first one's flag is known.
     - High
     - A cursor is ineligible from its pick until its flag is read, then released if the flag is set or held for 48 counted cycles after the transfer.
     - Spacing check in every run, ``buckets`` (one-bucket pass), ``backpressure``
   * - R3
     - Configuration N+1 is accepted as drain N starts, and prefix N+1 rewrites the region table that drain N still reads.
     - High
     - Each lane latches its pass record and every cursor loads both bounds when its drain starts.
     - ``stall`` (drain N spans count and prefix of N+1, and a length-1 pass after a full one)
   * - R4
     - A hold that counts every cycle lets a bucket re-enter a frozen adder pipeline early.
     - Medium
     - The hold counts only counted cycles (section 3.5 of the plan, as amended by S1).
     - Spacing check under ``backpressure`` and ``stall``
   * - R5
     - When the stall is raised, four accepted scalars are already in flight and reach a full queue, so digits are lost.
     - High
     - Each bank queue holds 8 entries plus the digits in flight, and the stall is raised at 8.
     - Queue-overflow assertion in the RTL, ``buckets`` (every digit on one bank parity)
   * - R6
     - Clock-gated registers miss the synchronous reset, so a cursor can start active with a random pointer.
     - High
     - The registered reset is ORed into every clock gate's enable.
     - ``reset`` from a random start, the four-state reset simulation
   * - R7
     - With the reset registered once, ``s_axis_tready`` and ``m_axisL_tvalid`` stay live one edge into reset.
     - Medium
     - The handshake registers are cleared by ``rst_n`` directly.
     - ``reset`` (no transfer after the first reset edge, and an access in the first cycle after reset)
   * - R8
     - ``scan_en`` held constant in every mode fails the constrained check, and in shift every clock gate passes no edge, so 4,000 gated flops go untimed.
     - High
     - ``scan_en`` is free in ``shift`` with the west-edge budget and held at 0 only in ``func`` and ``capture``.
     - Sign-off timing in all three modes, the scan shift simulation
   * - R9
     - Two index lists plus a 50 um output gap need 383 um, which may not fit the frozen outline.
     - Medium
     - The output gap is 20 to 25 um, and the floorplan check holds the core width against the row plus halos.
     - Floorplan rule check in CI, outline derivation at RTL freeze
   * - R10
     - A 25 fF SRAM clock pin on a shared leaf breaks the 50 ps clock slew.
     - Medium
     - Each SRAM clock pin has its own driver at the pin, balanced as a sink.
     - The project's clock slew check at every tree pin, each corner and mode
   * - S1
     - A receiver that keeps ``tready`` low until it sees ``tvalid`` never gives a hold that counts only ``tready``-high cycles any cycle to count, so a lane whose last two entries share a bucket hangs, and the whole block with it.
     - High
     - A counted cycle is any cycle without ``tvalid`` at 1 and ``tready`` at 0. The interface document states that the adder array advances in every counted cycle.
     - ``protocol`` (receiver that waits for ``tvalid``), spacing check
   * - S2
     - After a long window-21 drain, a short next pass can finish scatter before the drain ends. The next configuration is then accepted before that pass's drain latches its record, so its entries leave with the following pass's window and base.
     - High
     - Each lane latches its pass record and cursor bounds when its scatter finishes, before the next configuration can be accepted. The 48-cycle wait delays only the first pick.
     - ``buckets`` (window-21 pass followed by an 8-point pass)
   * - S3
     - Each lane's scatter waited only for its own drain, so with one lane back-pressured the two lanes would reread the one-port digit buffer at different points and one would lose points.
     - High
     - Both scatters start together once both lanes have finished prefix and both drains have finished, with one shared reread that stalls for either lane.
     - ``stall`` (lane 1 back-pressured so its drain ends long after lane 0's)

2. Checked and found sound
==========================

The reviewers found the following parts of the plan sound: the recoding rule, including scalars 0 and 2^255 - 1 and windows of 22 or more; the bank map, the field widths, and the pass-parity and first-write flags across passes; the phase order on the single-port memories; the one-cycle paths (same-bucket forward about 760 ps, cursor pick about 650 ps at 96 cursors, prefix step about 680 ps); the port budgets with registered ports; the pin pitch on every edge, the 47 um middle band and the derate arithmetic.

3. Mutant survivors
===================

The mutant draw at commit 5aca4ef, and again in the sign-off of run X1 at the release commit 8868ec4, caught 29 of 30 mutants over all modules and 19 of 20 in control logic, against bars of 26 and 14, and every run of the bench passes with no mutant in 8.2 s of simulation. The draw of the same RTL with the bench before that commit caught 27 and 19 and left four survivors. The table below gives each one with the bench run that now catches it or the reason that no input can make it change an output.

.. list-table::
   :header-rows: 1
   :widths: 6 22 24 48

   * - No.
     - Place
     - Change
     - Answer
   * - 20
     - ``rtl/bsf_streamer.sv`` line 294, ``u_lane0.u_streamer.g_cursor[0].waiting``
     - The value kept when cursor 0 is neither loaded, picked nor released is stuck at 0, so the register takes ``picked[0]`` whenever its gate opens.
     - Cannot change an output. The status gate opens only on a load, a pick, a release or reset (``scan_en`` is 0 in function). On the first three the mutant loads the same value as the design, so only a reset edge that finds the cursor on hold differs. That edge also clears ``nonempty``, which stays 0 until the next load, and the load clears ``waiting`` in both. Until then the cursor is ineligible either way. It stays a survivor, because the draw's proof did not finish.
   * - 28
     - ``rtl/bsf_streamer.sv`` line 336, ``u_lane0.u_streamer``
     - ``g_tree[7].any[46]`` is stuck at 0 as an input of ``g_tree[6].any[23]``.
     - Caught by ``cursors`` (seed 13). Level 7 holds the 96 leaves, and leaf 46 is cursor 46 in the half above the last pick, so the node reaches a cursor that exists. With cursor 47 empty, the pick after cursor 45 wraps past cursor 46. The round-robin check on passes of single entries fails with "m_axis0: entry {window 4, sign 0, bucket 14, point 4266339} of pass 49 from cursor 0 after cursor 45, expected cursor 46".
   * - 31
     - ``rtl/bsf_streamer.sv`` line 464, ``u_lane1.u_streamer.head_held``
     - The compare ``line_cursor[i] == head.cursor`` of stage 36 is inverted.
     - Caught by ``cursors`` (seed 13). The head now waits a cycle whenever a held entry of another cursor is at stage 36, which doubles the drain when every cursor is on hold. With all 48 cursors holding a bucket of 32 and the lane always ready, the lane must finish within 49 counted cycles per repeat plus two rounds of the cursors (1,615). It fails with "m_axis1: buckets of 32 in pass 51 sent over 3021 counted cycles, above 1615", against 1,566 without the mutant.
   * - 93
     - ``rtl/bsf_prefix.sv`` line 350, ``u_lane1.u_prefix.region_write``
     - The write strobe of the region table is inverted as the table's 48 gate enables read it.
     - Cannot change an output. The entry named by ``region_index`` is then written in every cycle except the one after a start or update, so each start reaches the table one cycle late and is rewritten with the same value afterwards. The cursors read the table only in the cycle after ``drain_load``. After the last update of a pass, ``done`` rises two cycles later at the earliest, and the lane passes through ready, scatter flush and idle before ``drain_load``, so the load follows the late write by four cycles or more. The next prefix starts only after that load, and reset opens every gate of the table in both versions. It stays a survivor, because the draw's proof did not finish.

The reasons for 20 and 93 were also checked by simulation outside the bench, which may not reach inside the design. Over the twelve runs the last table write of a pass came at least 26 cycles before the load, the two ``reset`` runs met 14 and 13 reset edges with cursor 0 on hold, and with either mutant on, a hash of every output over every cycle of every run matched the one without the mutant.

4. Clock tree and scan order
============================

The plan's clock and test sections were revised for the tree with larger clusters and for the scan chains cut in tree order. A review that had only the requirements and the revised sections worked cases through them on the tree pins' slew at every corner, the port-register arrival, the clock-layer rule, the chain lengths and pins, shift-mode hold and the routing cost of the new order. The findings are listed below with the fix and the run or check that covers each. Run Y1 built the larger clusters in full, and two of the faults that the review raised (Q1 and Q3) appeared there, so those clusters were dropped and release 1.1's clustering stays with the new scan order.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q1
     - Trial T9's worst tree slew at the placement estimate is 46.1 ps, so a leaf of 20 registers on a ``BUFx24`` misses the 30 ps sizing target by 16 ps and leaves 3.9 ps against the 50 ps limit.
     - High
     - Run Y1 broke the limit on one leaf (55.3 ps at TT in sign-off, 57.9 ps at SS in the project's check), whose registers lay in two groups 24 um apart. The tree stage now cuts a leaf whose loads span more than 40 um at its widest gap, and sizes every buffer-driven clock net to 28 ps at the estimate, or 25 ps above a 40 um span, from Y1's ratios of routed to estimated slew (plan, section 7.1). Run Z3 met the limit, with 36.0 ps at TT in sign-off and 48.6 ps at SS in the project's check, on a gate-tree buffer input below a trunk net that stayed over its target (N1).
     - ``check_clock_slew`` (SS, TT and FF in func, shift and capture) and sign-off's clock checks. Failed on run Y1, passed on run Z3 and on the release build, run Z4.
   * - Q2
     - The revised sections build and repair the tree at SS only and name no reading of the slew at TT and FF or in the shift and capture modes.
     - Medium
     - The plan names the clock slew check at every corner and mode, and section 9 lists it.
     - ``check_clock_slew``, which read every corner and mode on run Y1
   * - Q3
     - The arrivals spread over 115 ps at the estimate, more than twice the 50 ps window that the ports allow, and the plan gives no way to meet the window or a fallback.
     - High
     - The window is defined in section 7.1 as sign-off holds it (registers on port paths within 5% of the period of their mean, at every corner). Run Y1 put one port register 52.6 ps after the mean at SS, the first flip-flop of chain 0, 17 nets deep below its clock gate. The tree stage now moves each port register that lies more than 35 ps from the mean to the leaf or gate output of its own clock gate that brings it nearest the mean, after the scan chains are cut and again after the last sizing (plan, section 7.1). Run Z3 held the 373 port registers within 35.9 ps of their mean at SS, 27.8 ps at TT and 24.2 ps at FF.
     - Sign-off's clock checks (port skew). Failed on run Y1, passed on run Z3 and on the release build, run Z4.
   * - Q4
     - The obstructions of the routing stage close only M2 to M4, so an upper clock net could be routed on M1, and the new tree adds upper nets where a leaf gets one more level.
     - Medium
     - Section 7.1 now states that the router is given M2 to M7 for every net, so no net is routed on M1. The added level's nets are upper nets like any other and get the same routing step.
     - ``check_clock_layers``. On run Y1, 2 of 740 upper nets stayed 0.7 um off on M2 to M4 after the seventh fix pass, and two more passes on a copy of that build routed both back onto M5 to M7, so the flow now runs nine.
   * - Q5
     - The scan rule check runs in CI on the placement order only, so the chains as cut in the tree stage are never held to their lengths and pins, and the bound of about 300 um on their end links has no derivation.
     - Medium
     - The scan rule now runs on the routed database too, in ``make signoff``'s checks, with a failing case (``case_scan_rules_broken``). The end-link bound is derived from the core, up to about 490 um.
     - ``check_scan_rules`` (run on Y1's final database after the build) and ``check_scan_shift`` on run Y1. Both passed.
   * - Q6
     - The new order adds 6.1 mm of scan wire and 604 repair buffers on release 1.1's placement, and no budget or fallback bounds them.
     - Medium
     - The plan states the flow's bars that bound them: no overflow in the global route, the data slew and every sign-off check.
     - Global route summary (no congested region), sign-off's routing and electrical checks on run Y1. All passed.
   * - Q7
     - Section 7.2 gives 60 mW and 86 mA, against 71.9 mW measured at TT in release 1.1.
     - Medium
     - Section 7.2 gives the measured figure with its 27 mW of SRAM load. The review's sum of 97 mW counted the SRAM load twice, since 71.9 mW already holds it.
     - Sign-off's power and drop checks on run Y1 (68.4 mW, drop within limits)
   * - Q8
     - The aging derate stays in SS hold, which the requirements do not ask for, and it raises the hold cost of the port inputs and of every uncommon clock path.
     - Low
     - No change. Section 8 keeps it as a conservative choice, because OpenSTA's derates do not separate setup from hold.
     - Sign-off's hold checks on run Y1 (passed, least slack 8.7 ps at FF)
   * - Q9
     - The release 1.1 hold rows (5,376 after the tree stage) do not match the 5,656 of the text, the routed insertion mixes the latest pin with the latest register, and trial figures were headed as planned.
     - Low
     - The text names the final database for 5,656, separates the two insertion figures, and the tables are headed with trial T9.
     - This document

5. The tree fixed at the causes
===============================

Plan sections 7.1 to 7.3 were revised for the tree as built in commit 9b1b40e, with Y1's clusters and the four steps of section 7.1. A second review had only the requirements and the revised sections, and worked cases through the clock slew at every tree pin, corner and mode, the port register window, the SRAM clock pins and the clock-layer rule. Its findings are listed below with the fix and the run or check that covers each. N7 was a fault in the flow as committed: the port registers were found before the scan chains were cut, and on trial Z2d's tree the first flip-flop of chain 0 (Y1's late register) was left 49.4 ps from the mean at the estimate. The fix moved the cut ahead of the port step, before the build of run Z3.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - A net that misses its target at a ``BUFx24`` with loads that are not all buffers is kept. On Y1's worst ratio, a 28 ps net estimated at 33 ps would route to 51.5 ps, and Y1's own leaf might fall under the 40 um cut.
     - High
     - Y1's leaf is cut (its loads spanned 45.0 by 5.7 um). The stage now counts the nets left over their target (50 in trial Z2f, worst 42.0 ps). In Y1 the 19 nets that were estimated over 30 ps at a ``BUFx24`` routed at most 42.6 ps (a leaf estimated at 31.3 ps), since the load more than the wire set their slew. The stage does not stop on them. In run Z3 the 50 nets over their targets routed at most 48.6 ps at SS. The worst is the trunk net ``net25845``, whose ``BUFx24`` drives four gate-tree leaf buffers over 59.2 um. It was estimated at 42.0 ps, and its loads are the own check's worst pins. Fixed for release 1.3. The tree stage centres the driver of a net over its target at ``BUFx24`` on its loads, or shares the loads with a twin on the parent net, and lists every net left over with its reason (plan section 7.1, step 2). On run A4 18 nets were left over, worst 34.4 ps at the estimate, and the own check read 32.6 ps at worst at SS, 30.0 ps at TT and 29.7 ps at FF, against 48.6, 47.0 and 48.1 ps on Z4.
     - ``check_clock_slew`` (SS, TT and FF in func, shift and capture) and sign-off's clock slew, on runs Z3 and A4, and ``cts_over_target.txt``
   * - N2
     - Nets that drive clock gates cannot be given a level, since their loads are not buffers.
     - Medium
     - No change. They are sized like any other net and read by the routed checks.
     - ``check_clock_slew`` and sign-off on run Z3
   * - N3
     - Clock gates, trunk repeaters and delay buffers have no sizing rule, and a leaf driven by a gate cannot be cut.
     - Medium
     - The trunk repeaters and the builder's delay buffers are buffers of the tree's sizes, and step 2 sizes every buffer-driven clock net. A gate drives the builder's buffer below it, and the cut applies only to buffer-driven leaves. Gate sizes are not changed.
     - ``check_clock_slew`` and sign-off on run Z3
   * - N4
     - The 28 and 25 ps targets rest on one run, and the modes could give ``clk`` different input transitions.
     - Low
     - No change to the flow. The three modes read the same interface constraints for ``clk``. On run Z3's routed block (release 1.2 record, section 9), the 1,942 loaded nets that met their targets at the estimate routed at most 39.2 ps at SS, TT and FF. One short leaf had a ratio of 1.80, but at 15.7 ps; on the 77 short nets estimated at 23 to 28 ps the ratio was at most 1.40. The 50 nets over their targets routed at most 48.6 ps, so the margin rests on them (N1).
     - ``check_clock_slew`` in every mode, ``flow/clock_trace.tcl`` and ``flow/clock_trace_gap.py`` on run Z3
   * - N5
     - A port register can stay over 35 ps after three rounds, if no net of its gate is nearer the mean, and the stage goes on.
     - High
     - The stage reports the window after its last round (33.0 ps in trial Z2f). It does not stop, since sign-off holds the 50 ps limit at every corner.
     - Sign-off's port skew on run Z3
   * - N6
     - Sizing after the moves, or an added level, can undo the port and SRAM steps.
     - High
     - Levels are added before the moves, and the sizing after them adds none. The port step now runs once more after that sizing, and the summary gives the window at the end.
     - Tree-stage summary, sign-off's port skew on run Z3
   * - N7
     - The chains are cut after the port step, and their new first and last flip-flops join the port registers.
     - High
     - The chains are now cut before the port step. On trial Z2f the 373 port registers after the cut lay within 33.0 ps of their mean at the estimate.
     - Tree-stage summary, sign-off's port skew on run Z3
   * - N8
     - In shift mode every scan flip-flop is a port register, and the plan gives no window for that mode.
     - Medium
     - Sign-off's window is 5% of the clock period in each mode, so 250 ps at the 5 ns shift clock, over 10,185 registers. Y1's worst in shift was 56.5 ps.
     - Sign-off's port skew in shift
   * - N9
     - The port step works at SS alone, and Z2b showed a pin balanced at SS but not at FF.
     - Low
     - No change. In Y1 the worst port register was 53.1 ps from the mean at SS, 37.9 ps at TT and 31.3 ps at FF. Z2b's case was an SRAM on the gate tree, which step 4 no longer allows.
     - Sign-off's port skew at SS, TT and FF, ``flow/clock_trace.tcl`` on the routed block
   * - N10
     - The SRAM step compares against the launching registers' mean at SS and bounds only the late side, while hold binds at FF against the earliest register.
     - Medium
     - No change in release 1.2. The SRAM-input hold cells are counted at each stage (16 in trial Z2f against 18 in T9). Fixed for release 1.3 (O13): each SRAM is aimed 5 ps before its earliest launch register. ``make measure`` counts 189 hold cells on paths into SRAM inputs on run A4 against 285 on Z4, and one SRAM input pin of A4's final netlist is driven by a hold cell, against 16 on Z4.
     - Sign-off's hold checks, ``make measure`` on the release build
   * - N11
     - The SRAM driver's first parent could lie below a clock gate or on the gate tree.
     - Medium
     - The flow takes the nearest leaf by walking buffers from the clock root, so gates stop the walk and the leaf is on the ungated register tree. Section 7.1 now says so.
     - Tree-stage summary (the SRAM lines)
   * - N12
     - The sections give no way of holding upper nets to M5 to M7, and a cut or a move can change which nets count as leaves.
     - High
     - The cut applies only to buffer-driven leaves and keeps every part a leaf. A port register moved to a gate output that also drives a buffer makes that net an upper net by the clock-layer rule's own test (any load other than a register or macro pin), and the clock route step and its nine fix passes route it like every other upper net.
     - ``check_clock_layers`` on run Z3
   * - N13
     - The aging derate stays in SS hold.
     - Low
     - No change (as Q8).
     - Sign-off's hold checks
   * - N14
     - Section 7.2 could count the SRAM load twice.
     - Low
     - No change (as Q7). Sign-off adds the SRAM load once.
     - Sign-off's power and drop checks
   * - N15
     - The repair after the tree stage can move clock cells after the checks of steps 2 to 4.
     - Low
     - No change. Legalization moves cells by at most the placement stage's displacement, and the routed checks read the result.
     - ``check_clock_slew``, sign-off's clock checks on run Z3
   * - N16
     - The 387 x 99 um core in section 7.3 is not 4:1.
     - Low
     - Fixed for release 1.3. The core was sized at 4:1 and equal margins of 1.35 um were added, so releases 1.1 and 1.2 have a die of 389.934 x 99.630 um, 3.91:1. From release 1.3 the die is 394.2 x 98.55 um, exactly 4:1 within the frozen area (plan section 6.1, section 6 below).
     - The floorplan rule ``outline`` in CI, with its 3.91:1 failing case, and sign-off's die goals
   * - N17
     - Found on run Z3, not by the review. The port step can move every register off a leaf, and the leaf's buffer then drives nothing. In Z3 the early leaf ``clknet_leaf_7_u_ingress.scalar_clock`` lost all its registers, and its ``BUFx16f`` stayed in the tree with no load and no wire.
     - Low
     - Fixed for release 1.3. The tree stage removes a buffer that it leaves without a load, and then any parent that this empties.
     - ``make measure`` lists such nets (one on Z3, none on A4), and the tree stage's summary counts the removed buffers (none on A4)

6. The 4:1 outline
==================

Plan sections 6.1 to 6.3 and 7.1 were revised for the 4:1 die of 394.2 x 98.55 um and for the tree stage's new steps. A third review had only the requirements and the revised plan. It worked the pin counts along each edge, the middle band against the banks, halos and channels, the north-to-south buses, the clock entry and trunk, the static drop and the tree stage's relief step. Its findings are listed below with the fix and the run or check that covers each. Where a fix is "no change", the reason is given.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - The band table leaves out the 5 um pin channels. With both channels the banks with their halos (46.0 um) have 41.19 um between the channels.
     - High
     - Plan corrected. The banks reach 2.41 um into each channel over their own 16.7 um width, against 1.87 um on the old outline, and the channels keep their depth elsewhere. The flow has placed the banks so since release 1.1, and no channel or halo is cut for it.
     - Floorplan rules ``pin_channels`` and ``halos`` in CI, and the SRAM hold cells of ``make measure`` on build A (run A4: 189 against Z4's 285)
   * - O2
     - Trunk repeaters every 40 um at mid-height could land inside a lane 0 bank.
     - Medium
     - No change. The trunk stops once the next repeater would fall within 20 um of the roots' mean, and in trials O2 and O3 it had three repeaters at x = 10.2, 50.2 and 92.9 um, none in a macro or halo. Legalization moves any cell out of a macro.
     - Trials O2 and O3, sign-off's clock checks on build A (passed on run A4)
   * - O3
     - The relief's twin was described as taking the loads farther from the driver, which can leave the twin's net as wide as before, and its net was not said to be judged.
     - Medium
     - Plan corrected to what the stage does. The loads are halved by position along the longer side of their box, and the move is judged on the net, the twin's net and the parent. Positions are not legalized before the judgement.
     - ``cts_over_target.txt`` and the relief lines of the tree stage's log (trial O3)
   * - O4
     - A relief can take the parent net over its own target while the child improves more.
     - Medium
     - No change. A move is kept when the worse of the nets it touches, each against its own target, improves, and the sizing that follows upsizes a parent below ``BUFx24``. A parent left over target is listed with its reason. Depth does not change, since the twin sits beside the driver.
     - ``cts_over_target.txt`` (trial O3: 24 nets, worst 38.0 ps at the estimate)
   * - O5
     - A buffer driving many clock gates at ``BUFx24`` gets neither a level nor a relief.
     - Medium
     - The relief applies at any load count to nets of buffers and gates, and the plan now says so.
     - Tree stage log (trial O3)
   * - O6
     - The SRAM and port moves can take a relieved net over its target again.
     - Low
     - The relief runs again after the sizing that follows the moves.
     - ``cts_over_target.txt``
   * - O7
     - The south row was given as 359.17 um, and section 6.3 still quoted a 25 um gap and the old core widths.
     - Low
     - Plan corrected to 359.2 um for the 22 um gap and to the 391.5 um core.
     - Floorplan rule ``south_row`` in CI
   * - O8
     - Section 6.1 calls the outline fixed after the freeze, beside its change.
     - Low
     - Plan corrected. The outline changed once, to 4:1 within the frozen area, and the locked limits hold it as goals.
     - Sign-off's die goals
   * - O9
     - The registered reset and the scalar register's enable cross the block in one cycle against the 100 um pipelining rule.
     - Low
     - No change, since the RTL is frozen. Both are timed by sign-off at SS with the aged derate in every release.
     - Sign-off's setup checks
   * - O10
     - The throughput figures of plan section 3.7 do not reconcile: (10 x 5,138 + 15,509) / 11 is 6,081, not 6,006.
     - Low
     - Fixed in the plan. The bench's ``workload`` test was run at commit bd8a6a2 and printed all 12 intervals. The mean leaves out the first interval after reset, which is the 5,138-cycle one, and the ten normal intervals in it take 5,015 to 5,112 cycles, 50,561 together, so (50,561 + 15,509) / 11 = 6,006. Plan section 3.7 now gives the range and the arithmetic.
     - ``workload`` (``FIGURE pass_cycles``)

The trials and the builds found five more faults, each fixed before the next build.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O11
     - On the new height the digit buffer's pins lay 10 to 34 nm above the nearest M4 track, and the router found 79 of them on no grid (DRT-0418, trial O1).
     - High
     - The floorplan moves a strip whose pins miss the M4 tracks into the core until their centres sit on one (22 nm for the digit buffer). The flush tolerance is half an M4 pitch.
     - ``make pin_access`` in CI, which fails on any DRT-0073 or DRT-0418 (it failed on O1's placement)
   * - O12
     - ``repair_clock_nets`` reaches a leaf's far register through a repeater, one level deeper than the rest. In trial O2 the latest register sat 54 um from its leaf behind a ``BUFx6f``, 529.4 ps at the estimate.
     - Medium
     - The tree stage takes such repeaters out before the span cut, and their registers rejoin the leaf.
     - Tree stage log (trial O3: three removed)
   * - O13
     - The SRAM rule aimed at the launch registers' mean, while each input's hold is set by its own launch register. On Z4 a bank 6 ps after that mean had all 74 inputs behind hold cells, and in trial O2 an index list 63 ps late had no candidate within 40 um.
     - Medium
     - Each SRAM is aimed 5 ps before its earliest launch register, within 60 um.
     - Tree stage summary (trial O3: 1 SRAM hold cell against 34 in O2; run A4: 1) and ``make measure`` on build A (run A4: 189 hold cells into SRAM inputs against Z4's 285)
   * - O14
     - Found on run A1 (build A). The last row under the digit buffer had its VSS followpin 58 nm below the macro's halo. The M5 straps stop at the halo, so they gave that rail no via, and it ran 178.2 um fed only from its ends. Sign-off read 11.2% static drop on VSS against 3%.
     - High
     - Rows above and below a macro stop half a row short of its halo, and the power grid stage stops on a followpin that runs more than 10.8 um between strap vias.
     - The power grid stage's rail check (5.430 um on trial O5) with its failing case in CI, and sign-off's drop check (run A4: 1.28% on VDD, 1.46% on VSS)
   * - O15
     - Found on run A3 (build A on commit bd8a6a2). The port step moved a register only to a net of fewer than 20 loads, and every full leaf holds 20, so only split leaves were candidates. The scan cut left the ends of chains 3 and 4 on a leaf at x 361 um, 538.7 ps at the estimate, 76.7 ps after the port registers' mean, and the step moved neither, although 19 full leaves in reach, with spans within 40 um, lay 12.8 to 22.1 ps from the mean.
     - High
     - A port register may join a net of up to 22 loads, so a full leaf can take two (commit 7105240). The same placement then gave a worst port register 32.7 ps from the mean at the estimate (run A4).
     - Tree stage's port register report, and sign-off's port register check on build A (run A4: 42.1 ps at SS, 31.2 ps at TT, 25.3 ps at FF)

