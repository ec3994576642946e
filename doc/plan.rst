.. ----------------------------------------------------------------------
.. plan.rst: Lunette-BSF specification, floorplan and clocking
.. ----------------------------------------------------------------------

==============================
Lunette-BSF plan
==============================

Lunette-BSF is the bucket-sort front end of one multi-scalar-multiplication engine. It takes a batch of up to 2,048 scalars from the scalar fetch unit on its north edge, recodes each scalar into 22 signed 12-bit window digits, sorts the points of two windows into buckets in each pass, and streams the sorted entries to the bucket adder array on its south edge on two lanes. It is one flat hard macro on ASAP7, placed eight times on the die, clocked at 1.0 GHz and closed at the aged slow corner for a ten-year life at full load. The port behaviour is specified in the Lunette-BSF interface document, and this plan gives the design behind it.

1. Names
========

The names below are fixed, because the sign-off limits use them.

====================  ==========================================================
Item                  Name
====================  ==========================================================
Level                 ``bsf`` (one, flat), top module ``bsf``
Clocks                ``core_clk`` (1.0 ns, modes ``func`` and ``capture``) and
                      ``scan_clk`` (5.0 ns, mode ``shift``), both on port ``clk``
Modes                 ``func`` (scan_en = 0), ``shift`` (scan_en free),
                      ``capture`` (scan_en = 0, launch-off-capture at speed)
Sizing parameter      ``CURSORS``, cursors per lane, 48 to 96
Throughput figure     ``pass_cycles``, signed off as ``bench_pass_cycles``
====================  ==========================================================

2. Units
========

Each unit is one module in one file. Memories and clock gates sit behind wrappers. The units are listed in the table below with their instance names, which the floorplan scripts use.

=======================================  ====================  ===================================================
Instance                                 Module                Contents
=======================================  ====================  ===================================================
``u_ingress``                            ``bsf_ingress``       AXI4-Stream slave, configuration registers, pass
                                                               sequencer, 256-bit input register
``u_recoder``                            ``bsf_recoder``       Window carry prefix and digit selection, two stages
``u_digit_buffer``                       ``bsf_sram_2048x39``  Both digits of every point of the batch
``u_lane0``, ``u_lane1``                 ``bsf_lane``          One window's sort
``u_lane*/u_count``                      ``bsf_count``         Bank queues, read-modify-write with forwarding
``u_lane*/u_prefix``                     ``bsf_prefix``        Counts to start offsets, cursor regions
``u_lane*/u_scatter``                    ``bsf_scatter``       Index-list writes
``u_lane*/u_streamer``                   ``bsf_streamer``      Cursors, round-robin pick, output queue
``u_lane*/u_bank_even``, ``u_bank_odd``  ``bsf_sram_256x64``   Count banks split by bucket parity
``u_lane*/u_index_list``                 ``bsf_sram_2048x39``  The lane's sorted entries
(every clock gate)                       ``bsf_clock_gate``    ``ICGx2_ASAP7_75t_L``, SE on ``scan_en``
=======================================  ====================  ===================================================

The SRAMs are the kit's ``fakeram7_2048x39`` (three) and ``fakeram_256x64`` (four). They have one port, a read latency of one cycle and no write mask, and their read data is undefined after a cycle without ``ce_in``. Their Liberty is typical only. The kit's behavioural models OR write data into the old word, so the project keeps its own model of each macro for simulation. The wrappers hold ``ce_in`` low while ``scan_en`` is 1.

3. Operation
============

3.1 Phases
----------

Each pass runs four phases in each lane.

1. Count. Each accepted scalar is recoded, both digits are written to the digit buffer at the point's position, and each lane increments the count of its digit's bucket.
2. Prefix. Each lane rewrites its 2,048 counts as exclusive start offsets, 8 buckets per step, and records the start offset of every cursor region.
3. Scatter. One reread of the digit buffer in position order feeds both lanes together. For each non-zero digit the lane reads the bucket's offset, writes the entry to its index list at that offset, and writes the offset plus one back. Scatter starts only when both lanes have finished prefix and both have finished draining the previous pass, so that the two lanes never need different words of the one-port digit buffer.
4. Drain. When its scatter ends, each lane latches its pass record (window, base index, entry count, region count) and loads both bounds of every cursor, then sends the index list to the south port. The drain overlaps the next pass's count and prefix.

The next configuration beat is accepted once both lanes have finished scatter, so that the configuration registers and the region table may be overwritten while the drain runs.

3.2 Count banks
---------------

Each lane keeps its counts in two 256x64 banks split by bucket parity. Bucket b lives in bank b[0], word b[10:3] and field b[2:1], so one word holds four 16-bit fields and the same word of both banks holds 8 consecutive buckets for the prefix step. The field layout is given below.

=========  ============================================================
Bits       Meaning
=========  ============================================================
[11:0]     Count (count phase) or next offset (prefix and scatter)
[13:12]    0
[14]       First-write flag, set by the first scatter write of the bucket
[15]       Pass parity
=========  ============================================================

A field whose parity differs from the current pass reads as zero, so the banks need no clearing between passes. They are cleared once after reset, with ``s_axis_tready`` held low until the clear has finished. The prefix step writes every field with the current parity, so scatter sees only current offsets.

Count and scatter are read-modify-write pipelines on single-port banks, so each digit takes one read slot and one write slot on its bank. A later digit whose word has a write in flight takes its data from the forwarding path, not from the SRAM. In scatter, a field whose first-write flag is clear marks the entry that it places as first in its bucket, and the write-back sets the flag.

3.3 Bank queue depth
--------------------

Each bank has a queue, and the scalar stream stalls when any queue is almost full. The queue's almost-full flag is a register, and the ingress registers it again before it clears ``s_axis_tready``. Each register between the flag and the queue can hold one more digit, as listed below.

===================================  ===========================
Register                             Digits still on their way
===================================  ===========================
Ingress stall register               1
``s_axis_tready`` register           1
Input register                       1
Recoder stage 1                      1
Recoder stage 2                      1
Lane input register                  1
===================================  ===========================

Six digits can therefore reach a queue after it has been found at 8 entries, so each queue holds 8 + 6 = 14 entries and the stall is raised at 8. The RTL asserts that no queue overflows. An empty queue passes its digit straight to the bank's address register. The bank reads at t + 4 in its own slot or t + 5 otherwise, and the write-back reaches the bank port in cycle t + 7 or t + 8, so without contention a scalar accepted on edge t has its count written back by cycle t + 8. The RTL asserts this for every digit that met an empty queue.

3.4 Cursor regions
------------------

The streamer has ``CURSORS`` cursors per lane. The prefix step divides the buckets into regions of consecutive whole buckets. With E the lane's entry count and T = floor(E / ``CURSORS``), the buckets are taken in increasing order, and a new region starts at a bucket whenever the current region already holds more than T entries, until the last cursor, which takes whatever remains. A region never splits a bucket, so each bucket belongs to exactly one cursor, and a pass whose digits use only a few buckets still gets one cursor per bucket. Each region is one contiguous range of the index list.

3.5 Streamer
------------

A cursor walks its range from the top down to the bottom, one index-list read per pick, and picks are made round-robin over the eligible cursors, one per cycle. Within a bucket the walk ends on the entry flagged first, so ``tlast`` is that flag and no lookahead read is needed.

The same-bucket rule is kept by the cursors alone. A cursor is ineligible from its pick until its entry's flag has been read. If the flag is set, the cursor's next entry belongs to another bucket and it is released. If it is clear, the cursor stays held until 48 counted cycles have passed after that entry's transfer. A counted cycle is any cycle without ``tvalid`` at 1 and ``tready`` at 0. Counting from the transfer, not the pick, covers entries that wait in the output queue. Counting the cycles with ``tvalid`` at 0 keeps a receiver that waits for ``tvalid`` before it raises ``tready`` from deadlocking the lane, so the adder array must advance its pipeline in every counted cycle. Between passes the first pick of a lane waits 48 counted cycles after the lane's last transfer, which covers a repeated window pair.

3.6 Throughput
--------------

The budget for one 2,048-point pass of uniformly random scalars with both lanes always ready is given below.

===============================================  ============================
Phase                                            Cycles
===============================================  ============================
Count, with bank stalls                          about 2,250
Prefix, 256 words read and written per bank      about 530
Scatter, with bank stalls                        about 2,250
Turnaround and pipeline fill                     about 50
Pass interval, windows 0 to 20                   about 5,100
Drain (overlapped), windows 0 to 20              2,140 to 2,710
Drain of window 21                               13,500 to 14,600
Interval after the window 20/21 pass             about 16,300
Mean over one 11-pass batch                      about 6,100, against 6,200
===============================================  ============================

Window 21 holds only scalar bits [254:252] plus a carry, so its digits are 0 to 8 and its entries fall in buckets 0 to 6, about 256 each, and bucket 7, about 128. At one transfer per bucket every 48 cycles, its drain cannot take less than 48 times its largest bucket, about 13,500 cycles, whatever the streamer does, and the next scatter into that lane waits for it. The per-pass bound of 6,200 cycles therefore cannot hold for the pass that follows the window 20/21 pass. This is a conflict between the throughput requirement and the 48-stage spacing rule, and it is recorded here rather than resolved. The figure ``pass_cycles`` is the mean of 11 consecutive configuration-to-configuration intervals of back-to-back batches in the window order (0, 1) to (20, 21), taken so that it includes the interval after the window 20/21 pass. With that interval at about 16,300 cycles, the other ten may take at most (11 x 6,200 - 16,300) / 10 = 5,190 cycles each, so the normal pass must stay within about 90 cycles of its budget.

3.7 Measured phases
-------------------

The phase lengths measured on the RTL for 2,048 uniformly random scalars with both lanes ready are given below (Verilator, 64 cursors, commit 64038b4, unit runs of the datapath). The bench's figures at 48 cursors follow them, on commit 9fd6504 (registered port boundary) with the figures of commit a644877 in parentheses.

=============================================  ===============================
Phase                                          Cycles
=============================================  ===============================
Count, from the configuration beat             2,170 to 2,282 (mean 2,250)
Prefix                                         520 to 523 (538 for window 21)
Scatter                                        2,178 to 2,271 (mean 2,247)
Pass interval, windows 0 to 20, bench          5,015 to 5,138 (5,015 to 5,138)
Interval after the window 20/21 pass, bench    15,509 (15,239)
``pass_cycles``, bench                         6,006 (5,982)
=============================================  ===============================

The bench's ``pass_cycles`` is the mean of the 11 intervals from the configuration of pass (2, 3) of the first batch to that of pass (2, 3) of the second, rounded to a whole cycle. The ten normal intervals among them take 5,015 to 5,112 cycles, 50,561 cycles together, so the mean is (50,561 + 15,509) / 11 = 6,006 cycles, and (50,561 + 15,239) / 11 = 5,982 cycles at commit a644877. The longest normal interval, 5,138 cycles, is that of pass (0, 1) after reset, which the mean leaves out.

4. Timing budgets
=================

Every register-to-register path must fit in one cycle at SS, 0.63 V, 100 C, with the 12.4% late cell derate (5% on-chip variation times 7% aging). The budget is derived below.

================================================  ===========
Item                                              ps
================================================  ===========
Period                                            1,000
Setup uncertainty                                 -30
Clock-to-output and setup of the end registers    about -80
Available for logic and wire, derated             about 890
Available in library delay (divided by 1.124)     about 790
================================================  ===========

The one-cycle paths that the plan keeps in one cycle are given below. Each estimate is in library delay at SS, so each must stay under about 790 ps.

====================================================  =============  ===============================================
Path                                                  Estimate (ps)  Reason it stays in one cycle
====================================================  =============  ===============================================
Same-bucket forward: read word, 16-bit increment,     about 760      A back-to-back hit must see the count that the
compare with the write in flight, select                             write in flight carries
Cursor pick: round-robin over up to 96 cursors        about 650      One entry per lane per cycle
Prefix step: running sum over 8 buckets and the       about 680      256 steps per pass are in the throughput budget
region compare
====================================================  =============  ===============================================

The SRAMs have a clock-to-output of 218 ps in their typical view, 257 ps with the 1.177 derate that section 7 gives them at SS, and a setup of 50 ps. Their read data is registered before any wide logic, and their inputs come from registers. Wires longer than about 100 um get a pipeline stage.

5. Reset
========

Every flip-flop has a synchronous reset or none, because no ASAP7 scan flip-flop has an asynchronous reset. ``rst_n`` is registered once and the registered reset is fanned out. The handshake registers (``s_axis_tready`` and both ``m_axisL_tvalid``) are cleared by ``rst_n`` directly, so that they go low from the first edge that samples ``rst_n`` at 0. A gated register with a reset sees the reset only through its clock, so the registered reset is ORed into every clock gate's enable.

The minimum reset length follows from this. The first edge that samples ``rst_n`` at 0 clears the handshake registers and sets the reset register. During the low phase of that cycle every clock gate's latch takes the reset into its enable, so the second edge clears every register, gated or not. Every pipeline stage carries a valid bit that the reset clears, so no deeper control pipeline needs more edges. The minimum is therefore 2 edges. After the release, the count banks are cleared (256 words, written in parallel in all four banks) before ``s_axis_tready`` rises, which takes under 300 cycles.

6. Floorplan
============

6.1 Outline
-----------

The outline is a rectangle with a 4:1 aspect ratio and its long edges north and south. It is fixed at RTL freeze from 53% starting utilization: the scan-inserted cell area plus the macro area fills 53% of the core. The macro area is 3 x (20.33 x 166.6) + 4 x (16.72 x 42.0) = 12,970 um2. With a cell area A, the core area is (A + 12,970) / 0.53.

The RTL was frozen at commit a644877. Its scan-inserted cells take 6,924 um2, so the frozen core area is (6,924 + 12,970) / 0.53 = 37,535 um2. Releases 1.1 and 1.2 drew that core at 4:1 (387.234 x 96.930 um) and added the margins around it, which left the die at 389.934 x 99.630 um, 3.91:1 (design review N16). From release 1.3 the die itself is 4:1. The core keeps five rows (1.35 um) of margin on each side, so a die of N + 10 rows is 0.27 (N + 10) um tall and 1.08 (N + 10) um wide, which lies on the 0.054 um site grid for every N. The largest such die within the frozen die area of 38,849 um2 has 355 core rows. One row more gives 39,061 um2.

The outline figures are given in the following table. The middle band is the core height less both strips (20.33 um each) and their halos (2 um each), and it holds the banks (42.0 um) with their halos. The south row is both index lists with the output gap and halos.

================================  ==========================================
Item                              Value
================================  ==========================================
Die                               394.2 x 98.55 um, 4.000:1
Die area                          38,848 um2
Core (5 rows of margin each side) 391.5 x 95.85 um, 355 rows of 7,250 sites
Core area                         37,525 um2
Starting utilization              (6,924 + 12,970) / 37,525 = 53.0%
Middle band                       95.85 - 2 x 20.33 - 2 x 2 = 51.19 um
Banks with halos                  42.0 + 2 x 2 = 46.0 um, 5.19 um under the band
South row with halos              2 x 166.6 + 22 + 2 x 2 = 359.2 um, against 391.5 um
================================  ==========================================

The strips, their halos and the 5 um pin channels along their pin edges (section 6.2) take 2 x (20.33 + 2 + 5) = 54.66 um of the core height. The 41.19 um left between the channels is 4.81 um less than the banks with their halos, so these reach 2.41 um into each channel over the banks' own 16.7 um width. The channels keep their full depth elsewhere along the strips. On the old outline the overlap was 1.87 um each.

The floorplan and scan rule check holds the die to 4:1 within 0.002, the die area to at most 38,850 um2 and the core area to at most the frozen 37,535 um2.

After the freeze an RTL change needs a reason from a report, a review or a failing test. The outline changed once after the freeze, to correct its ratio to 4:1 within the frozen area, and the locked sign-off limits hold the new die as goals. The RTL changes made since the freeze are listed below.

================================  ==================================================================
Change                            Reason
================================  ==================================================================
Reset on the prefix unit's        The four-state reset simulation of the synthesized netlist failed:
word counter (16 flip-flops)      synthesis built the counter's clear on start as Q AND NOT Q, which
                                  stays unknown when the counter was never written, and the unknown
                                  reached the bank addresses and the lane phases.
Scalar register loads whenever    Timing after the clock tree (run R2): s_axis_tvalid reached the
s_axis_tready is high             scalar register's gate enable at -104.7 ps, with the gate clocked
                                  255 ps ahead of the registers. The enable is now a register.
Hold timeline shifts by register  Timing at global route (run R1): m_axis1_tready reached the
enable, without a clock gate      timeline's gate enable at -98.7 ps, with the gate 194 ps early.
Hold timeline, gap count and      Sign-off timing of run R5: setup failed by 44.6 ps from
drain status follow registered    m_axis0_tready through a hold cell and four buffers to the
copies of the south handshake     timeline's shift enable (about 370 flip-flops per lane), with the
                                  capture clock about 85 ps ahead of the port reference. The
                                  timeline lags the port by one edge, so a hold can only end late.
                                  A repeat in one bucket now leaves 49 cycles apart when the lane
                                  is always ready, and the bench's pass_cycles rises from 5,982 to
                                  6,006.
Spare register beside each        Same report: the head register, queue pointer and occupancy
lane's output register            also took the late m_axisL_tready. They now see only registered
                                  signals, and m_axisL_tready reaches 50 flip-flops per lane (the
                                  output register, its copy and the spare's valid flag) instead of
                                  417 in the synthesized netlist of run R5.
Ingress sequencer takes each      Same report: s_axis_tvalid reached the configuration registers'
beat a cycle after its transfer   load enable at -30.9 ps. The configuration now loads from the
                                  scalar register, and the sequencer works from a registered copy
                                  of the handshake, so s_axis_tvalid and s_axis_tuser reach 2
                                  flip-flops each (76 and 62 in run R5). s_axis_tready applies the
                                  beat on the port itself, so it never rises after the last scalar.
================================  ==================================================================

6.2 Macros
----------

The three 166.6 x 20.3 um strips lie along the long axis (rotated 90 degrees), and the banks (16.7 x 42 um) stand upright. The layout is sketched below, not to scale.

::

  north: s_axis_tdata pins (M5/M7) crossing the digit buffer, handshake at its west end
  +--------------------------------------------------------------------------+
  |                [=== digit buffer, flush north, pins south ===]           |
  |  lane 0: banks B0|B1 facing a    ingress + recoder    lane 1: mirror     |
  |  shared count datapath                                                   |
  |  streamer 0 (cursors)                                  streamer 1        |
  |  [=== index list 0, flush south, pins north ===] out [=== index list 1 ==]|
  +--------------------------------------------------------------------------+
  west: clk (mid-height), rst_n, scan           south: m_axis0/1 pins, centre gap

The strips sit flush with the north and south core edges, so that no short row is left beside them and the middle band (about 50 um tall) is one contiguous logic region. Each strip is oriented so that its pin edge faces the logic that drives it. Each lane's two banks face each other across a channel that holds the count datapath. The lane's logic lies between the digit buffer's pins and its index list. Registers sit at every macro pin group. Along each strip's pin edge a 5 um channel is kept free of logic for hold buffers, because the SRAMs need 50 ps of hold at every corner. The north handshake pins (``s_axis_tuser``, ``s_axis_tvalid`` and ``s_axis_tready``) sit within 4 um west of the digit buffer, above the ingress control, which lies beside the buffer's address pins.

The strips lie rotated, so M4 runs along their pin edge and a pin can be reached only by a via up to M5. The kit's abstract covers the pin edge with its M4 obstruction and starts the supply rails 24 nm behind the pins, which leaves no access point (DRT-0073). The flow therefore reads a run-time copy of the abstract whose M4 obstruction and rails start a band's width behind the pin edge. The band follows from the via that pin access needs. The M4 pad of ``VIA45`` reaches 35 nm from the edge (a 12 nm pin half-width plus 23 nm of enclosure), and M4's end-of-line keepout adds 48 nm beyond the pad's end, so no other M4 shape may lie within 83 nm of the edge. On the platform's 12 nm grid steps the band was tried at 48, 60, 72, 84 and 96 nm with the strips at their final places (pin-access trial on the strips and banks alone, commit 9fd6504). Only 96 nm gave every strip pin an access point, so the band is 96 nm and no wider. This is an assumption about the memory's layout that the kit cannot check, since its memories have no layout: a real 2048x39 macro must hold no M4 shape other than its pins within 96 nm of its pin edge.

6.3 South row
-------------

The output pins sit in a gap of 22 um between the two index lists, beside the output registers, and the floorplan rule check accepts 20 to 25 um. The 86 output pins take 18 um between the halos, 0.209 um apart on alternating M5 and M7 tracks. The south row is 2 x 166.6 + 22 + 2 x 2 = 359.2 um with the inner halos, against a core width of 391.5 um, and the floorplan rule check holds the core width against it.

7. Clock, power and test
========================

7.1 Clock
---------

The clock enters at the west edge at mid-height. ``BUFx12`` trunk repeaters, the first 10 um from the pin and then one every 40 um until the next would fall within 20 um of the roots' mean position, carry it east along the middle band to the roots of the two trees that the tree builder makes. One tree feeds the 312 clock gates, which the builder clusters as macros in groups of up to eight within 80 um. The other feeds the 5,491 registers that no gate drives, in leaf clusters of up to 20 registers within 30 um, and below each gate the same clustering builds a small tree for the gate's registers. The builder balances the register tree against the gates coarsely, with delay buffers on some branches (in run Y1, on the gate tree's). Every clock net above the leaf level routes on M5 to M7, apart from pin access, which is the via stack and the wire within 1 um of a pin on any layer. The leaf nets, whose loads are only register and macro clock pins, may use any routing layer. The router is given M2 to M7 for every net, so M1 carries only cell pins and followpins.

The tree stage then works on the builder's tree in four steps, each judged at the placement estimate at SS, the slowest corner for slew and the late corner of the repair session.

1. **Leaves by span.** The builder's clusters can hold two groups of registers far apart. In run Y1 one leaf held 13 registers beside its buffer and 7 more 24 to 38 um away, and those seven broke the slew limit. A leaf whose loads span more than 40 um (half perimeter) is therefore cut at its widest gap along its longer side, again until every part is within 40 um. The first part keeps the buffer, moved to its centre, and each other part gets a buffer of the same size at its centre on the same parent net, so that no register changes depth.
2. **Sizes and levels to a derived target.** Drivers move up through ``BUFx12``, ``BUFx16f`` and ``BUFx24`` until their loads' slew at the estimate is within the target. A net whose loads are buffers and which misses it with a ``BUFx24`` gets one more level, with at most four loads a buffer. The target comes from run Y1, whose tree-stage database and routed block were compared net by net (1,188 leaves and 745 upper nets): the routed slew at SS was at most 1.56 times the estimate on nets whose pins span 40 um or less, and at most 1.78 times on longer ones. TT and FF were at most 0.954 times SS on every net, so SS binds at every corner and in every mode, since the modes share the tree. With 5 ps kept under the 50 ps limit, the targets are 45 / 1.56 = 28.8 ps and 45 / 1.78 = 25.3 ps, rounded down to 28 and 25 ps. A net at ``BUFx24`` whose loads are all buffers or clock gates and which still misses its target, with too few loads for a level, is relieved in two moves. Its driver first moves to the centre of its loads. If the net still misses, its loads are halved by position along the longer side of their box, a second ``BUFx24`` on the parent net takes one half, and each driver sits at its own half's centre. The relief applies at any load count, so it also covers a net that drives clock gates, which no level splits. Each move is kept only if the worse of the net and its parent net, each taken against its own target, improves. The case comes from run Z3, whose worst tree pin (48.6 ps at SS, routed) sat below ``net25845``: a ``BUFx24`` repeater that ``repair_clock_nets`` had placed 23 to 46 um east of its four leaf buffers, 42.0 ps at the estimate against 25 ps. A leaf that misses its target at ``BUFx24`` is left as it is, since cutting it would change its registers' depth. The routed slew at every tree pin is read by the project's clock slew check at SS, TT and FF in every mode, beside sign-off's own clock checks.
3. **Port registers as a group.** At every corner sign-off holds the clock arrival at each register on a port path within 5% of the period (50 ps) of those registers' mean. The port registers are the endpoints of paths from input ports and the startpoints of paths to output ports in the func mode, 373 of them. Each chain's first and last flip-flops are among them, on the ``scan_in`` and ``scan_out`` paths, so the tree stage finds them only after the scan chains have been cut in tree order (section 7.3). In run Y1 the late register was the first flip-flop of chain 0 after that cut. The stage moves each one further than 35 ps from their mean to the leaf or clock gate output of its own gate that brings it nearest the mean, within 40 um of it, on a net whose span stays within 40 um and which holds at most 22 loads after the move, for up to three rounds. A full leaf of 20 registers can thus take two port registers. With a limit of 20 loads only split leaves were candidates, and in run A3 two chain ends at the east end stayed 76.7 ps late although 19 full leaves in reach lay 12.8 to 22.1 ps from the mean. The 35 ps come from run Y1: from the estimate to the routed block each port register's distance from the mean moved by -9.7 to +5.8 ps at SS, the binding corner (Y1's worst was 53.1 ps at SS, 37.9 ps at TT and 31.3 ps at FF), and 5 ps more are kept. The stage writes each port register's arrival against the mean at SS (``cts_port_registers.txt``). TT and FF are read on the routed block by ``flow/clock_trace.tcl`` and by sign-off.
4. **SRAM clocks.** Each SRAM clock pin (25 fF, as much as 54 flip-flop clock pins) has its own driver, placed at the pin and hung on the parent net of the nearest leaf of the ungated register tree, so that it is one level deep like the registers and the 50 ps slew holds there too. Each input's hold is set by its own launch register, so the pin is aimed 5 ps before the earliest register that launches into the SRAM. Where it arrives more than 10 ps after that aim, its driver moves to the upper net of the register tree, within 60 um, that brings it nearest the aim, and back if no nearer. An SRAM clocked early is left, since its inputs' hold only gains. In run Y1 one bank hung below a net of an added level, 23 to 28 ps after its launching registers at FF, and 18 of its inputs took two hold cells each. The gate tree is no candidate: an SRAM moved there was balanced at SS but not at FF, where hold binds, and its driver slowed the gates' clock (trial Z2b).

The steps run in the order given, with the scan chains cut between steps 2 and 3. After step 4 the drivers are sized once more, which may change a size but adds no level. A buffer that the moves of steps 3 and 4 leave without a load is removed, and then any parent that this empties, since in run Z3 one leaf buffer of the ingress lost all its registers to the port moves and stayed in the block. The stage lists every clock net still over its sizing target after the last moves with the reason (``cts_over_target.txt``): a leaf at ``BUFx24``, a net driven by a clock gate, which the stage does not size, a net whose loads the port moves added after the last sizing, or a net of clock cells that stayed over after both relief moves.

The clustering sets the tree's cost. Release 1.1's clustering (leaves of 12, the gates by the builder's default of four within 333 um) put the gates five H-tree levels under their root, and the registers' clock pins 14 to 19 buffer and gate levels below ``clk``. It had 1,845 buffers at the tree stage, 408.4 to 509.3 ps of register insertion at SS after routing, and the clock buffers took 13.1 of its 71.9 mW at TT on the workload. The larger clusters were first built in full as run Y1. They took 314 buffers out of the tree, the mean register arrival at SS from 421.4 to 389.4 ps and the workload power to 68.4 mW, but the routed block broke two of sign-off's clock limits, at the leaf and the port register that steps 1 and 3 now treat. Release 1.1's port registers lay within 32.6 ps of their mean at SS.

The threshold voltages are planned as follows. Flip-flops and the logic from synthesis are LVT, and placement repairs in LVT and RVT. The clock tree is built in SLVT (``BUFx12``, ``BUFx16f`` and ``BUFx24``), because its sharper edges and shorter insertion leave less of the tree under the clock derates. From the clock tree on, setup repair may also use SLVT cells. Hold delay cells are RVT. The tree holds about 1,900 of some 58,000 cells (3.3%), and setup repair is expected to add a few percent, so the expected share is under 10%, well inside the 35% that the SLVT share check holds.

7.2 Power
---------

The grid has M1 and M2 followpins, M5 and M6 straps, and M7, M8 and M9 straps, with the M9 straps as the block's supply pins. The rotated strips' M4 supply pins run north to south, so they are joined from the M6 straps through stacked vias, and the upright banks are joined from M5. The static drop is held to 3% per rail at the typical corner, with the SRAM load of 5 mW per 2048x39 and 3 mW per 256x64 added to the workload power. Release 1.1 measured 71.9 mW at TT on the workload, of which 27 mW is that SRAM load, about 103 mA at 0.7 V, and sign-off's drop analysis uses its own power figure.

7.3 Test
--------

There are eight scan chains, of 1,274 flip-flops (chain 0) and 1,273 (chains 1 to 7), with their ``scan_in`` and ``scan_out`` pins on the west edge. ASAP7's SDFH flip-flop has only an inverted output, so the chains invert, except chain 0, whose even length cancels it. Scan shifts at 200 MHz through the same ``clk`` pin. ``scan_en`` is held by case analysis only in ``func`` and ``capture``. In ``shift`` it is a free input with the west-edge budget, so that sign-off sees it change between modes and the flow repairs hold on the shift paths behind clock gates (OpenSTA passes no edge through a clock gate whose SE is held at 1).

The chains are stitched twice. At placement each chain takes a horizontal stripe, east along its lower half and back west along its upper half, so that the placer sees short scan nets. A scan link has no logic, so its hold margin is the launch flip-flop's clock-to-output against the clock paths that the two ends do not share, and with the late derate on the capture clock (section 8) an uncommon path of 400 ps costs about 70 ps. On release 1.1's final database, 4,469 of the 5,656 hold cells sat on scan links.

The chains are therefore cut again in the clock tree stage, once the tree stands and before any hold repair. A walk from the ``clk`` pin takes the registers and the subtrees of each clock net nearest first, a subtree by its nearest register, so that the registers of one leaf follow each other and a step between leaves climbs as few levels as the tree allows. The walk's sequence is cut into eight pieces of the lengths above, each between the port buffers that placement gave its ``scan_in`` and ``scan_out`` pins. Buffers that served only the old links are removed, and the func repair then buffers the new links. Only chain 0 starts near the west edge. The other chains' first and last links run from the west pins to a register that can lie anywhere in the 391.5 x 95.85 um core, so up to about 490 um, and the func repair buffers them like any long net.

The cost is scan wire. On release 1.1's placement the links' distances add up to 27.7 mm against 21.6 mm in the placement order, with 132 links over 20 um against 53, and the tree stage's electrical repair placed 1,359 buffers against 734. No budget is set on them beyond the flow's own bars: the global route must end without overflow, and the data slew and every sign-off check hold as before. The hold cells at the tree stage are given below for release 1.1's build and for trial Z2d, which is this order on the tree of section 7.1 with release 1.1's placement.

=============================================  ===============  ===============
Hold cells after the tree stage                Release 1.1      Trial Z2d
=============================================  ===============  ===============
Between registers, scan and functional         4,831            859
Port inputs                                    537              556
SRAM inputs                                    8                16
Shift mode                                     79               1
=============================================  ===============  ===============

Run Y1, which built this order on its larger clusters, ended with 1,059 repeaters on the scan links of the final netlist against 4,883 in release 1.1, as the scan shift simulation traces them.

The floorplan and scan rule check holds the placement order in CI. On the routed database its scan rule holds the final chains to the lengths above and to their pins, and the scan shift simulation shifts them on the final netlist.

8. Constraints and corners
==========================

The constraints are one SDC per mode, arranged by clock and then by interface, in ps and fF. Setup is judged at SS (0.63 V, 100 C) and hold at SS and FF. The derates and limits are given below.

=============================================  ==========================================
Item                                           Value
=============================================  ==========================================
Setup and hold uncertainty                     30 ps and 8 ps, every mode
Early derate, cells and nets                   0.95
Late derate, nets                              1.05
Late derate, cells, SS                         1.124 (5% OCV times 7% aging), data and clock
Late derate, cells, TT and FF                  1.05
SRAM (typical-only view)                       late 1.10 x 1.07 at SS, 1.10 elsewhere, early 0.90
Maximum transition                             90 ps data, 50 ps on clock paths
Port delay                                     400 ps north and west, 450 ps south, minimum 0,
                                               from the mean clock arrival
Driver and load                                ``BUFx2_ASAP7_75t_R`` and 5 fF
=============================================  ==========================================

The aging derate is also present in SS hold, which is more than the specification asks (hold unaged at SS and FF). OpenSTA's derates distinguish early from late but not setup from hold, and the late derate on the capture clock is what setup needs on the launch clock, so it stays as a conservative choice. Its cost falls on paths without a common clock path, which are the port paths. At an input port register the extra 7.4% of late derate on some 450 ps of capture clock insertion raises the hold requirement by about 33 ps, which the flow meets with delay cells at the port inputs, and the same delay then comes off those inputs' setup budget. A run-time copy of the kit's SS Liberty, made at build time and never committed, carries the tighter transition limits for the repair steps. The clock layer range is set for the global route. The detailed router does not keep to it, so the routing stage routes the upper clock nets first and alone, with M2 to M4 closed by routing obstructions outside windows around their pins (0.7 um on M2 and M3, 0.3 um on M4), and then routes every other net around them. After the detailed route, a fix step reroutes the upper clock nets still off, one pass a session, on their guides lifted to M5 and M6 and grown by one gcell, with every free stretch of the M2 to M4 tracks around those guides filled by obstructions of minimum width, except around their own pins, and repairs without obstructions any violation between nets that this leaves; on run V2 it left every upper clock net on M5 to M7. The record Closure runs after R5 gives the trials and runs (sections 10, 13, 15 and 16).

9. Flow and checks
==================

The flow is the project's own Yosys and OpenROAD Tcl, one script per stage (synthesis, floorplan, power grid, scan replacement, placement, clock tree, routing in four steps: global, upper clock nets, detailed and the upper clock nets' fix passes, then ECO and finish), each writing a checkpoint, driven by make. It uses the installed platform in place. The project's own scripts cover the scan shift simulation, the four-state reset simulation, the clock-layer report, the clock slew at every tree pin, the SLVT share, cell counts, utilization, the floorplan and scan rules checked in CI, and the scan rule again on the routed database. A measurement script reports what the tree and the hold repair cost (hold cells by endpoint, scan links, tree levels, insertion and power by class). The block is flat, so there is no flat-timing script.
