.. ----------------------------------------------------------------------
.. release_1_1.rst: release 1.1 build and release-bar run
.. ----------------------------------------------------------------------

==================================================
Release 1.1
==================================================

Release 1.1 of Lunette-BSF is commit 8868ec4. Its layout is run X1 in the runs table, one ``make signoff`` in a clean clone of that commit, judged by the full sign-off and then by the release bars on the same build.

1. Changes since run V3
=======================

The commits between V3's commit 79fdaa2 and the release change the flow, the views, one own check and the bench as given below. Each was tried on V3's databases before the release run.

=================================  ==============================================================  ===============================================
Change                             What was run on V3's databases                                  Result
=================================  ==============================================================  ===============================================
Stalled repair stops again         Fix pass 1 with the change, then pass 2 with every flow change   Both databases byte-identical to V3's, same
(commit c6f906d)                   (commit 2875f40 too), on copies of V3's build                   summaries (36 and 23 violations, 13 and 6 off)
One wire walk in the flow          The three procedures, old and new, on V3's final database:      All 13,620 results equal
(commit 2875f40)                   892 upper clock nets and 2,513 other nets
Early timing models                Model step at SS and FF on V3's database, then                  Late models byte-identical; early arcs within
(commit e5ae709)                   ``views_compare`` at both corners                               1.2 ps (FF) and 2.0 ps (SS) of flat timing
Scan shift on the final netlist    ``tests/sim/scan_shift/run.sh`` on V3's ``6_final.v``           PASS, 8 chains
(commit 17fb024)
Bench checks for two survivors     Mutant draw and bench on the bench branch                       29 of 30 and 19 of 20 caught (V3: 27 and 19)
(commits bc682c5, 5aca4ef)
=================================  ==============================================================  ===============================================

The escalation to the router's later costs after a stalled repair pass ran on V3 in all four fix passes that routed, 11 passes beyond the stall in each, and left every violation count and every via count as it was. It is removed, and a stalled pass stops at its first pass without progress, as before commit a0abb4e.

The early models compare with flat timing as given below (``make views_compare`` on V3's database, ps from the clock edge at ``clk``, 5 fF load).

=====================  =========  =======  ==========  =========  =======  ==========
Output                 SS early   SS flat  Difference  FF early   FF flat  Difference
=====================  =========  =======  ==========  =========  =======  ==========
``s_axis_tready``      531.0      531.6    -0.6        328.9      330.1    -1.2
``m_axis0_tdata[0]``   537.2      535.9    1.3         334.6      334.6    0.0
``m_axis0_tvalid``     579.2      577.9    1.2         355.5      355.6    0.0
``m_axis1_tdata[39]``  505.1      503.6    1.5         318.0      318.0    0.1
``m_axis1_tlast``      545.3      544.5    0.9         339.1      339.4    -0.3
``scan_out[0]``        583.0      581.0    2.0         364.0      363.8    0.1
``scan_out[7]``        562.0      560.0    2.0         347.7      347.6    0.1
=====================  =========  =======  ==========  =========  =======  ==========

A first version of the early model, which moved the tables by arrivals timed without the early net derate, read up to 2.8 ps later than flat timing at FF. The model step now times the early arrival with the early net derate, as flat timing does.

2. Build
========

The clone was made from commit 8868ec4 into a folder of its own, with its build link pointing to an empty folder, and ``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record`` ran there with an empty HOME, in one invocation that was not stopped or updated. It exited 0 after 236 minutes. The stage times are given below. They are about a third longer than V3's on the same stages (detailed route 2,850 s against 2,126 s), because this machine ran slower, and the fix passes had fewer repair passes to run.

=========================  ========  ===========================  ========
Stage                      Time (s)  Stage                        Time (s)
=========================  ========  ===========================  ========
Synthesis                  49        Fix passes 1 to 4            1,307, 1,494, 688, 653
Global placement           177       Fix passes 5 to 7            16, 14, 20
Clock tree, two steps      400, 98   ECO, extraction and repair   97, 217
Global route               655       Finish and GDS               94, 17
Clock step of routing      1,991     Views and models             86, 71, 72, 69
Detailed route             2,850     Final reports, six           43 to 52 each
=========================  ========  ===========================  ========

The detailed-route database, the databases of every fix pass, the ECO stage and the finish stage, and the final netlist are byte-identical to V3's. The GDS has V3's size and differs from it in 918 bytes, six for each of its 153 cells, as the write date of each cell would; the differing bytes were not decoded. The layout picture written from X1's final database by flow/picture.tcl equals runs/layout.png byte for byte. In the fix step, the passes stopped at the first repair pass without progress (pass 1: 70, 36 and 36 violations). The ECO stage found no violation in its own timing and ran no router (``eco: nothing to route again, the router is not run``). The nine views that sign-off compares equal the committed ones, and runs/signoff.csv as written by the run equals the committed one. The sign-off's last lines were::

  PASS  mutants      2 of 2 items passed, 1226 s
  PASS  drc          3 of 3 items passed, 1254 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  figures: bench_pass_cycles=6006 bench_max_pass_cycles=15509 bench_normal_pass_cycles=5138 synth_cells=44891
    die_area_um2=38849 core_area_um2=37535 cell_area_um2=9267.4 wire_length_um=4.187e+05 power_mw=71.911 period_ns=1
    setup_slack_ns=0.005527 hold_slack_ns=0.009646 timed_endpoints=74049 exceptions=2 excepted_endpoints=0
  SIGNOFF PASS bsf: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The lock and record checks were not applicable in the clone, which lies outside the project's folder and wrote its figures rather than comparing them. The mutant draw caught 29 of 30 mutants over all modules and 19 of 20 in control logic (V3: 27 and 19), and left survivors 20 and 93, which the design review answers (Lunette-BSF design review, section 3).

3. Release bars
===============

``signoff run signoff/bsf.toml -D build=build/x1/bsf -j 8 --release`` ran from the project checkout at commit 8868ec4, with ``build/x1`` linked to the clone's build folder, after the clone's sign-off had ended. Its last lines were::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      9 of 9 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS bsf: 30 passed; not applicable: frozen, antenna, levels, faults

4. Own checks
=============

The project's own checks ran on the release build as part of ``make signoff``. Every one passed, as given below.

===============================  ======  ==========================================================
Check                            Result  Figure
===============================  ======  ==========================================================
Reset simulation, RTL            PASS    no unknown on the control outputs
Reset simulation, netlist        PASS    no unknown on the control outputs
Scan shift, final netlist        PASS    8 chains of 1,273 or 1,274 flip-flops, 337 to 728 repeaters
                                         a chain on the scan links
SLVT share                       PASS    3.49% (2,171 of 62,233 cells)
Cell report                      PASS    53,192 cells before the tree, 62,233 after; register
                                         insertion 408.4 to 509.3 ps, skew 100.9 ps at SS
Clock slew, every tree pin       PASS    40.2 ps (SS), 37.9 ps (TT), 37.8 ps (FF), 14,742 pins
Clock layers                     PASS    0 of 892 upper clock nets off M5 to M7
===============================  ======  ==========================================================

Nothing is left open, and signoff/pending is empty.

5. Not run
==========

The early models were compared with flat timing on V3's database (section 1), which is byte-identical to X1's, and not again on X1's, because ``make signoff`` does not run ``make views_compare``. The comparison covers seven outputs and eleven inputs, and the other ports were not compared. The routed ECO stage's repair path did not run, because the stage found no violation. ``.ci/run`` ran with an empty HOME in clean clones of commit 17fb024, before the bench commits were merged, and of the release commit 8868ec4, and ended ``ci: 6 passed, 0 failed`` on both.
