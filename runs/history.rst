.. ----------------------------------------------------------------------
.. history.rst: closure runs and release 1.0, as first recorded
.. ----------------------------------------------------------------------

==================================================
Closure history to release 1.1
==================================================

These paragraphs stood in the README until release 1.1 and are kept here as they were, apart from the tag named for release 1.0, which the repository never held. The runs table gives one row for each run, and the closure record (Closure runs after R5) the detail of each.

1. Closure runs S2 to V3
========================

Run S2 (commit 800ff10, one ``make signoff`` in a clean clone with an empty HOME, 99 minutes) rebuilt the layout of run S1 exactly and ended SIGNOFF PASS, 28 checks passed; the release bars on its build passed with 30 checks. Its own clock-layer check failed: 76 of 892 upper clock nets left M5 to M7, because the detailed router routes parts of them on M2 to M4 outside its guides for those layers (Closure runs after R5, sections 7 to 9).

From commit 0ec69ce the routing stage has a clock step between the global and the detailed route. It routes the upper clock nets alone, with M2 to M4 closed by routing obstructions everywhere but in windows around their pins (0.7 um on M2 and M3, 0.3 um on M4), keeps the other nets' guides in a file, and the detailed step routes every other net around the clock wires. The ECO stage joined the chain: it repairs setup and hold only where its own extraction shows a violation, and without one it changes no cell and runs no router; the finish stage reads its database.

Run T1 is ``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record`` in a clean clone of commit b82433b with an empty HOME. It stopped in the ECO stage after 137 minutes (DRT-0002: the stage asked the router, which it had not run, for a violation count). Commit 26a97ff fixed that; the clone was updated to it and the same command ran again, which kept every stage up to the detailed route and rebuilt the ECO and what follows it (40 minutes). Its sign-off ended SIGNOFF FAIL with 27 checks passed and only the rebuilt check failed, since the committed views were still S2's. Commit cd8780e commits T1's views and commit 0e67b56 its runs/signoff.csv. The release bars from the project checkout on T1's build then gave SIGNOFF PASS, 30 checks passed, with the lock, rebuilt and record checks passed. The clock step took 78 minutes, because its repair passes share one session with its first router call and the router's later calls did not route again (Closure runs after R5, sections 10 and 11).

From commit 3c4263f the clock step routes once, and a fix step after the detailed route reroutes the upper clock nets still off, one pass a session, with every free stretch of the M2 to M4 tracks around their guides filled by routing obstructions of minimum width, so that from a pin the router can only climb; a later pass repairs what that leaves without obstructions (Closure runs after R5, section 13). Run U1 is ``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record`` in a clean clone of commit 3c4263f with an empty HOME. The clone was updated to commit cb189ad during its detailed route, and stopped in the fix step's fourth pass after pass 3 had left 6 clock nets without any wire; commit 925f066 fixed that, and the same command ran again from the fix step. The clock step took 27 minutes (T1 78), and the four fix passes 15, 8, 15 and 8 minutes. The fix step took the 31 nets that the detailed route left off to 8 after three passes, but its last pass routed six of them again, without obstructions, to clear 60 router violations, and left 12 nets off with 39.7 um; that pass should first repair with the wires kept, as pass 2 did (0 violations). The sign-off ended SIGNOFF FAIL with 27 checks passed and only the rebuilt check failed (the committed views were T1's); its timing figures are within 1 ps of T1's. Commit 4f5f59d commits U1's views, and the release bars on U1's build from the project checkout at commit 237ea00 ended SIGNOFF PASS with 30 checks.

From commit a0abb4e a pass among the obstructions that stalls moves on to higher router costs instead of stopping, a repair after such a pass keeps the wires, and the step runs seven passes. That settled nothing: on U1's routed database (trial V1) the 11 violations between nets that pass 1 leaves stood at every cost. One of the three nets in them runs along a gcell row that lies under the VSS and VDD straps on M6 but for gaps of 96 and 39 nm, so its guides, lifted in place to M5 and M6, left it hardly any M6 track. From commit b06519b the fix step grows those guides by one gcell on every side; in trials W1 and W2 every net that it routed again came back on M5 to M7 with no violation between nets (Closure runs after R5, section 15). Run V2 is ``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record`` in a clean clone of commit b06519b with an empty HOME, one invocation of 170 minutes. Its detailed-route database is byte-identical to U1's; the fix step took the 31 nets that it leaves off to 13, 6, 2 and 0 in four passes (15, 16, 8 and 8 minutes), and passes 5 to 7 had nothing to do. Every own check passed, the clock-layer check with 0 of 892 nets off. The sign-off ended SIGNOFF FAIL with 27 checks passed and only the rebuilt check failed (the committed views were U1's); its timing figures are within 1 ps of U1's (Closure runs after R5, section 16). Commit 79fdaa2 commits V2's views, and the release bars on V2's build from the project checkout at commit 8e21431 ended SIGNOFF PASS with 30 checks.

Run V3 is the same command in a clean clone of commit 79fdaa2, one invocation of 177 minutes: its routed database, fix passes, views and sign-off figures equal V2's, and it ended SIGNOFF PASS, 28 checks passed (lock, frozen, antenna, levels, faults and record not applicable in the clone), with every own check passed and ``make signoff`` exiting 0. Nothing is listed in ``signoff/pending``.

2. Release 1.0
==============

Release 1.0 is the design of commit 40cb90e. The README named a tag ``release-1.0`` for it, but the repository holds no tag. Its layout was built by ``make signoff NUM_THREADS=8`` in a clean clone with an empty HOME. The first invocation, on commit aeedd36, built every stage, and its sign-off found 8 M2 wires of the database missing from the GDS (LVS): the finish stage had extracted the routed database and saved it in one session, and the extraction re-encodes the wires. That invocation was stopped. Its sign-off, which was still running, also failed routing and DRC, but those checks ran after the rebuild below had begun to replace its files, so they are not attributed to the layout. Commit 40cb90e moved that extraction to a session of its own. The same clone was updated to it and ``make signoff`` ran again, which rebuilt only the finish stage and what follows it (the routed database, made from unchanged inputs, was kept). That run ended SIGNOFF PASS, 28 checks passed. ``signoff run signoff/bsf.toml -D build=build/release --release`` on the same build then gave SIGNOFF PASS, 30 checks passed, with the release bars on. ``make signoff`` itself ended with an error, because two of the project's own checks failed on that build. The record is the document Release 1.0 in this folder.

On the release build two own checks failed: the clock-layer rule (71 of 869 upper clock nets partly off M5 to M7) and the clock slew at every tree pin (9 pins over 50 ps at SS, worst 62.6 ps, 4 at TT and 4 at FF). The second is closed by the tree change of run S1.

The hand-off views are built by ``make views`` from the final routed database (GDS, LEF abstract, aged SS and unaged FF Liberty models, final netlist, SPEF per corner, SDC per mode, and the clock-layer report), and ``make signoff`` builds them too. ``make views_commit`` copies the LEF, the two Liberty models, the pin tables and the three SDC files into views/, where the sign-off's rebuilt check compares them with the build. The integration datasheet is the Lunette-BSF integration document in doc/.
