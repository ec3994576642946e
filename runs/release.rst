.. ----------------------------------------------------------------------
.. release.rst: release 1.0 build and release-bar run
.. ----------------------------------------------------------------------

==================================================
Release 1.0
==================================================

Release 1.0 of Lunette-BSF is the layout built by ``make signoff`` in a clean clone, judged by the full sign-off run and then by the release bars on the same build. The build is run REL in the runs table.

1. Build
========

The clone was made from commit aeedd36 into a folder of its own, with its build link pointing to an empty folder, and ``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record`` ran there with an empty HOME. Every stage from synthesis to the views was built (synthesis 66 s, global placement 196 s, clock tree 374 s and 82 s, global route 599 s, detailed route 2,179 s). The sign-off of that first invocation failed LVS::

  FAIL  lvs          6 of 7 items passed, 267 s
        fail gds/wires: 8 wires, vias or pins of the database are missing from the GDS: on M2 at 228.576 30.627 um, ...

The finish stage had extracted the routed database for its threshold swap and saved it in the same session. Extraction re-encodes every routed wire, which the ECO work had already shown to upset the detailed router, and here the streamed GDS lost 8 M2 wires. No swapped cell lies near the 5 locations that were checked. The invocation was stopped. Its sign-off, which went on running, also failed routing and DRC, but those checks ran after the rebuild below had begun to replace the build's files, so they are not attributed to the layout.

Commit 40cb90e moved the extraction to a session of its own, whose SPEF the finish session reads, and committed the views of the first build. The clone was updated to it, and ``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record`` ran again. The stamps follow their inputs' content, so only the finish stage and what follows it were rebuilt (extraction 27 s, finish 80 s, GDS 13 s, views and models 4.5 minutes, final reports 4 minutes). The sign-off's last lines were::

  figures: bench_pass_cycles=6006 bench_max_pass_cycles=15509 bench_normal_pass_cycles=5138 synth_cells=44891
    die_area_um2=38849 core_area_um2=37535 cell_area_um2=9260.8 wire_length_um=4.1949e+05 power_mw=71.824 period_ns=1
    setup_slack_ns=0.010787 hold_slack_ns=0.009013 timed_endpoints=74049 exceptions=2 excepted_endpoints=0
  SIGNOFF PASS bsf: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The lock and record checks were not applicable there: the clone lies outside the project's own folder, and the run recorded its figures into runs/signoff.csv, which commit 2e412a2 carries. The own checks then ran, and ``make signoff`` ended with ``make: *** [Makefile:47: signoff] Error 1``, because two of them failed (section 3).

2. Release bars
===============

``signoff run signoff/bsf.toml -D build=build/release -j 8 --release --out build/signoff/release`` ran from the project's own checkout at commit 2e412a2 on the same build (``build/release`` links to the clone's build folder). Its last lines were::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS bsf: 30 passed; not applicable: frozen, antenna, levels, faults

The report gives ``release: true`` and no check left out.

3. Own checks
=============

The project's own checks ran on the release build as part of ``make signoff``. Their results are given below.

===============================  ======  ==========================================================
Check                            Result  Figure
===============================  ======  ==========================================================
Reset simulation, RTL            PASS    no unknown on the control outputs
Reset simulation, netlist        PASS    no unknown on the control outputs
Scan shift                       PASS    8 chains, 1,273 or 1,274 flip-flops each
SLVT share                       PASS    3.44% (2,139 of 62,209 cells)
Cell report                      PASS    insertion 404.1 to 504.2 ps, skew 100.1 ps at SS
Clock layers                     FAIL    71 of 869 upper clock nets partly off M5 to M7
Clock slew                       FAIL    9 pins over 50 ps at SS (worst 62.6 ps), 4 at TT
                                         (58.9 ps), 4 at FF (60.0 ps)
===============================  ======  ==========================================================

Both failures are rows in signoff/pending with their causes. The clock-slew pins are buffer inputs below one count bank's word gate, and sign-off, which reads the clock pins of the registers, gives 37.9 ps at TT.

4. Not run
==========

``make signoff`` was not run again in a second clean clone after commit 40cb90e, so the whole chain from synthesis has not run on one commit in one invocation. Between aeedd36 and 40cb90e only the finish stage, its make rules and the ECO stage, which is outside the chain, changed.
