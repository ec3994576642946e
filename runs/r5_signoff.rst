.. ----------------------------------------------------------------------
.. r5_signoff.rst: first routed layout and full sign-off run
.. ----------------------------------------------------------------------

==================================================
Run R5: first routed layout and full sign-off
==================================================

Run R5 is the first routed layout of the full design. It took the placement and clock tree of run R4b (commit 3130856 with the H-tree leaf limit at 15, which commit 6c5f108 made the default) through global routing with repair inside the incremental router, detailed routing, fill, GDS and the views, at 8 threads except the global-route stage, which ran at 4 as a trial beside another run; a rebuild at the pinned 8 threads may therefore differ slightly from R5. ``signoff run signoff/bsf.toml -D build=build/r5 -j 8 --record`` then judged it on commit 6c5f108, and the project's own checks ran with ``make -k checks``.

1. Layout
=========

The picture in runs/layout.png shows the final database. The detailed route took 30 minutes of elapsed router time, about half of it beside a CI run, and ended with the figures below.

==================================  ====================================
Item                                Value
==================================  ====================================
Router violations                   0
Signal nets without wires           0
Global-route overflow               0
Wire length                         428,027 um
Instances                           60,390 (53,168 before the tree)
Cell area                           8,928.9 um2
Die                                 389.934 x 99.630 um, 38,849 um2
Core                                387.234 x 96.930 um, 37,535 um2
Utilization, cells and macros       58.3%
Power, workload, TT                 66.2 mW
==================================  ====================================

2. Timing
=========

Timing comes from sign-off's own extraction. The table gives the worst setup and hold slack in each mode and corner. Setup at SS carries the aged derate, and shift runs at 200 MHz.

=======  ======  ===========  ============  ==========
Mode     Corner  Setup WNS    Setup TNS     Hold WNS
=======  ======  ===========  ============  ==========
func     SS      -44.6 ps     -1,414.8 ps   +9.5 ps
func     TT      +164.4 ps    0             +17.3 ps
func     FF      +245.4 ps    0             +9.7 ps
shift    SS      +55.7 ps     0             +9.5 ps
shift    TT      +1,606.6 ps  0             +17.3 ps
shift    FF      +2,282.4 ps  0             +9.7 ps
capture  SS      -44.6 ps     -1,414.8 ps   +9.5 ps
capture  TT      +164.4 ps    0             +17.3 ps
capture  FF      +245.4 ps    0             +9.7 ps
=======  ======  ===========  ============  ==========

The 89 failing endpoints are port paths. The worst runs from ``m_axis0_tready`` into the hold timeline of lane 0 (sign-off's report, abridged)::

  clock core_clk (rise edge), reference pin clock arrival   0.5347
  input external delay                            0.4500    0.9847 v
  hold32580/Y (HB4xp67_ASAP7_75t_L)                0.0837    1.0714 v
  wire8959/Y (BUFx5_ASAP7_75t_L)                   0.0402    1.1115 v
  _49820_/Y (INVx8_ASAP7_75t_R)                    0.0250    1.1835 v
  place20612/Y (BUFx6f_ASAP7_75t_R)                0.0489    1.2324 v
  wire33081/Y (BUFx10_ASAP7_75t_R)                 0.0552    1.3847 v
  u_lane0.u_streamer.line_cursor[0][78]/D                    1.4460
  capture clock at the register, early derate                1.4496
  slack                                                     -0.0446

The next group runs from ``s_axis_tvalid`` to the configuration registers (-30.9 ps). In both, the capture register's clock arrives about 85 ps before the port's reference register's once the 5% early and 12.4% late derates are applied to some 500 ps of insertion, and the port path starts with a hold delay cell, which the 0 ps minimum input budget calls for.

At global route, setup repair reached +1.6 ps, and the hold repair that follows it took setup back to -56.0 ps with 261 delay cells. A trial on the same clock tree with the hold repair's setup margin at 40 ps gave -56.0 ps and 260 cells, so that margin does not keep the delay cells off the port paths.

3. Sign-off
===========

The verdict was SIGNOFF FAIL, with 22 checks passed. Four failures were the design's and two were the configuration's. The configuration's ones were mended and run again on the same build with ``--only power,ir,structure``, which passed: the structure check had found ``s_axis_tdata[255]`` unread, which the interface ignores and which is now listed under ``[[allow]]``, and power and IR drop had not run because the workload was named without its seed.

=============  ======  ===============================================================
Check          Result  Figure
=============  ======  ===============================================================
slack          FAIL    setup -44.6 ps in func and capture at SS, 89 endpoints
clocks         FAIL    clock slew 110.9 ps at TT against 50 ps (19 pins); port skew
                       52.4 ps against 50 ps (31 port registers)
electrical     FAIL    data slew over 90 ps at 146 pins at SS, 2 at TT, 1 at FF
structure      FAIL    s_axis_tdata[255] unread; passed once listed
power, ir      ERROR   workload misnamed; passed once named (66.2 mW)
drc            PASS    78 of the die's 390 windows, as the check samples them
lvs, routing   PASS    the SRAMs are black boxes with LEF pins only
gatesim        PASS    24 of 24 items, synthesized and final netlist
equiv, rtl     PASS    with scan_en at 0
mutants        PASS    27 of 30 and 19 of 20 in control logic
coverage       PASS    99.4% of lines, 99.3% of branches
=============  ======  ===============================================================

With every miss listed in signoff/pending, ``[[allow]]`` for the unread bit and power in runs/signoff.csv, a last full run on the same build and commit 10544f5 ended as follows (its last lines)::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF OPEN bsf (not signed off): 26 passed; open: slack, clocks, electrical;
  not applicable: frozen, antenna, rebuilt, levels, faults

4. Own checks
=============

The project's checks ran on the same build. The four-state reset simulation passed on the RTL and on the synthesized netlist, the scan shift passed through all eight chains of the placed netlist, and the SLVT share was 0%. The clock-layer report failed: 69 of 687 upper clock nets carry 353.7 um of wire off M5 to M7 away from pin access, at most 55.5 um on ``clknet_5_16_0_clk_regs``. The clock-slew script first passed with 38.5 ps at SS, because it timed the extraction without reading it back, so the wires had no load. With the extraction read back through a SPEF (commit 5bdd100) it fails with 159 pins over 50 ps at SS (worst 117.7 ps) and 93 at TT (110.8 ps), in line with sign-off. Run again with the fix, the cell report gives the insertion delay at SS from the extracted wires: 475.2 to 581.9 ps at the registers (mean 534.3 ps, skew 106.7 ps) and 524.2 to 567.6 ps at the SRAM clock pins.

5. ECO attempt
==============

``flow/eco.tcl`` ran on a copy of the routed database at 4 threads (run R5e). Its setup repair resized 7 cells and its hold repair added 3 delay cells, but detailed placement then moved 544 other cells, and after the wires of the 1,195 nets they touch were removed, the detailed route restarted the whole block (630,785 guides, 705,306 violations in its first pass). The run was stopped, and the stage stays out of the chain to the GDS.

6. Not checked
==============

The SRAMs have no layout in the kit, so DRC and LVS saw them as their LEF pins. The DRC deck ran on a sample of windows. Power and IR drop are estimates for the SRAMs, and the activity comes from a simulation without cell delays.
