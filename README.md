# Lunette-BSF

Lunette-BSF is the bucket-sort front end of a multi-scalar-multiplication engine: one flat hard macro on ASAP7 at 1.0 GHz, placed eight times on the die between the scalar fetch unit (north) and the bucket adder array (south). It recodes each 255-bit scalar into 22 signed 12-bit window digits, sorts the points of two windows per pass into 2,048 buckets with three 2048x39 and four 256x64 SRAMs, and streams the sorted entries south on two 40-bit lanes, keeping two entries of one bucket at least 48 adder pipeline steps apart. Setup closes at SS with a 7% aging derate on top of 5% OCV, for a ten-year life at full load.

![Routed layout, closure run V2](runs/layout.png)

The picture shows the final database of the closure run V2 (commit b06519b): the digit buffer flush north with the scalar pins crossing it, the two index lists flush south with the output gap between them, and the four count banks standing in the middle band.

The block was **signed off by `signoff`** on the build of run T1 and again on the build of run U1: the release bars (`signoff run signoff/bsf.toml -D build=... -j 8 --release`) ended **SIGNOFF PASS, 30 checks passed** on both. Since then the fix step of the routing stage grows the guides of the clock nets that it routes again, and the closure run V2, one `make signoff` in a clean clone of commit b06519b, built the layout with **every upper clock net on M5 to M7**: every own check passed, the clock-layer check among them (0 of 892 nets off; U1 12, T1 29, S2 76), and the sign-off passed every check but rebuilt (27 passed), since the committed views were still U1's. Commit 79fdaa2 commits V2's views, and the release bars from the project checkout at commit 8e21431 on V2's build (`signoff run signoff/bsf.toml -D build=build/v2/bsf -j 4 --release`) then ended **SIGNOFF PASS, 30 checks passed**, with the lock, rebuilt (7 of 7) and record (17 of 17 figures) checks passed. **Run V3, one `make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record` in a clean clone of commit 79fdaa2 (which carries V2's views) with an empty HOME, ended SIGNOFF PASS, 28 checks passed, and every own check passed on the same build (`make signoff` exit 0, 177 minutes).** Its runs/signoff.csv, layout picture and views are byte-identical to V2's; `signoff/pending` is empty. Later commits change only documents, runs/ and comments in the fix step's scripts. The RTL was frozen at commit a644877, with the core fixed at 387.234 x 96.930 um (die 389.934 x 99.630 um, 38,849 um2); six changes have followed it, each with its reason in the plan (section 6.1). The table gives each target against V3's figure (sign-off and own checks of its `make signoff`), which equals V2's.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, mean pass interval (`pass_cycles`) | at most 6,200 cycles | 6,006 | V3 sign-off bench, commit 79fdaa2 |
| Interval after the window 20/21 pass | none (recorded conflict) | 15,509 | V3 sign-off bench, commit 79fdaa2 |
| Setup, func and capture, SS aged, extracted | WNS at least 0 | +5.5 ps (`s_axis_tvalid` to `u_ingress.accepted`) | V3 sign-off, commit 79fdaa2 |
| Setup at TT and FF, func and capture | WNS at least 0 | +198.3 ps (TT), +270.3 ps (FF) | V3 sign-off, commit 79fdaa2 |
| Setup, shift, every corner | WNS at least 0 | +3,355.8 ps (SS) | V3 sign-off, commit 79fdaa2 |
| Hold, every mode, SS, TT and FF | WNS at least 0 | +27.3 ps (SS), +18.3 ps (TT), +9.6 ps (FF) | V3 sign-off, commit 79fdaa2 |
| Data slew at SS, TT and FF | at most 90 ps at every pin | no pin over (worst 89.05 ps at SS) | V3 sign-off, commit 79fdaa2 |
| Clock slew at TT, register clock pins (sign-off) | at most 50 ps | 37.5 ps | V3 sign-off, commit 79fdaa2 |
| Clock slew at SS, TT and FF, every tree pin (own script) | at most 50 ps | 40.2 ps (SS), 37.9 ps (TT), 37.8 ps (FF) | V3 own check, commit 79fdaa2 |
| Port register arrival against the mean | within 50 ps | 32.6 ps (SS), 25.0 ps (TT), 22.4 ps (FF), 375 port registers | V3 sign-off, commit 79fdaa2 |
| Clock insertion and skew at SS, registers | none | 408.4 to 509.3 ps, skew 100.9 ps | V3 own check, commit 79fdaa2 |
| Upper clock nets on M5 to M7 (own script) | full compliance | 0 of 892 nets off (U1 12 nets, 39.7 um; T1 29) | V3 own check, commit 79fdaa2 |
| Static IR drop | at most 3% per rail | 1.01% (VDD), 0.93% (VSS) | V3 sign-off, commit 79fdaa2 |
| SLVT share | at most 35% of cells | 3.49% (2,171 of 62,233 cells) | V3 own check, commit 79fdaa2 |
| Die area | at most 38,850 um2 (frozen outline) | 38,849 um2 | V3 sign-off, commit 79fdaa2 |
| Router violations, DRC and LVS | none beyond a stock block's | 0 router violations; DRC none beyond a stock block's (the deck ran on 78 of 390 windows, and 49,686 markers of 19 rules that stock blocks also break are not judged); LVS passed | V3 sign-off, commit 79fdaa2 |
| Instances, routed | about 50,000 | 62,233 standard cells without taps and fill (44,883 logic cells from synthesis) | V2, commit 79fdaa2 |
| Power, workload at TT | none | 71.9 mW | V3 sign-off, commit 79fdaa2 |
| Bench mutants caught | at least 85% and 70% | 27 of 30 (90%) and 19 of 20 (95%) | V3 sign-off, commit 79fdaa2 |
| RTL coverage | 90% of lines and branches | 99.4% and 99.3% | V3 sign-off, commit 79fdaa2 |
| Bench, gate-level bench, equivalence | pass | passed | V3 sign-off, commit 79fdaa2 |
| Four-state reset simulation, RTL and synthesized netlist | no unknown control output | passed | V3 own check, commit 79fdaa2 |
| Scan shift through all eight chains | every chain shifts | passed (8 chains of 1,273 or 1,274 flip-flops) | V3 own check, commit 79fdaa2 |

Window 21 holds only scalar bits 254 to 252 plus a carry, so its entries fall in 8 buckets, and at one transfer per bucket every 48 cycles its drain takes over 13,000 cycles. The interval after the window 20/21 pass therefore misses the per-pass bound of 6,200 cycles, and the throughput figure is the mean over a full 11-pass batch. The plan records this conflict between the throughput requirement and the spacing rule (section 3.6).

## Closure runs S2, T1, U1 and V2

Run S2 (commit 800ff10, one `make signoff` in a clean clone with an empty HOME, 99 minutes) rebuilt the layout of run S1 exactly and ended **SIGNOFF PASS, 28 checks passed**; the release bars on its build passed with 30 checks. Its own clock-layer check failed: 76 of 892 upper clock nets left M5 to M7, because the detailed router routes parts of them on M2 to M4 outside its guides for those layers (Closure runs after R5, sections 7 to 9).

From commit 0ec69ce the routing stage has a clock step between the global and the detailed route. It routes the upper clock nets alone, with M2 to M4 closed by routing obstructions everywhere but in windows around their pins (0.7 um on M2 and M3, 0.3 um on M4), keeps the other nets' guides in a file, and the detailed step routes every other net around the clock wires. The ECO stage joined the chain: it repairs setup and hold only where its own extraction shows a violation, and without one it changes no cell and runs no router; the finish stage reads its database.

Run T1 is `make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record` in a clean clone of commit b82433b with an empty HOME. It stopped in the ECO stage after 137 minutes (DRT-0002: the stage asked the router, which it had not run, for a violation count). Commit 26a97ff fixed that; the clone was updated to it and the same command ran again, which kept every stage up to the detailed route and rebuilt the ECO and what follows it (40 minutes). Its sign-off ended SIGNOFF FAIL with 27 checks passed and only the rebuilt check failed, since the committed views were still S2's. Commit cd8780e commits T1's views and commit 0e67b56 its runs/signoff.csv. The release bars from the project checkout on T1's build then gave **SIGNOFF PASS, 30 checks passed**, with the lock, rebuilt and record checks passed. The clock step took 78 minutes, because its repair passes share one session with its first router call and the router's later calls did not route again (Closure runs after R5, sections 10 and 11).

From commit 3c4263f the clock step routes once, and a fix step after the detailed route reroutes the upper clock nets still off, one pass a session, with every free stretch of the M2 to M4 tracks around their guides filled by routing obstructions of minimum width, so that from a pin the router can only climb; a later pass repairs what that leaves without obstructions (Closure runs after R5, section 13). Run U1 is `make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record` in a clean clone of commit 3c4263f with an empty HOME. The clone was updated to commit cb189ad during its detailed route, and stopped in the fix step's fourth pass after pass 3 had left 6 clock nets without any wire; commit 925f066 fixed that, and the same command ran again from the fix step. The clock step took 27 minutes (T1 78), and the four fix passes 15, 8, 15 and 8 minutes. The fix step took the 31 nets that the detailed route left off to 8 after three passes, but its last pass routed six of them again, without obstructions, to clear 60 router violations, and left 12 nets off with 39.7 um; that pass should first repair with the wires kept, as pass 2 did (0 violations). The sign-off ended SIGNOFF FAIL with 27 checks passed and only the rebuilt check failed (the committed views were T1's); its timing figures are within 1 ps of T1's. Commit 4f5f59d commits U1's views, and the release bars on U1's build from the project checkout at commit 237ea00 ended SIGNOFF PASS with 30 checks.

From commit a0abb4e a pass among the obstructions that stalls moves on to higher router costs instead of stopping, a repair after such a pass keeps the wires, and the step runs seven passes. That settled nothing: on U1's routed database (trial V1) the 11 violations between nets that pass 1 leaves stood at every cost. One of the three nets in them runs along a gcell row that lies under the VSS and VDD straps on M6 but for gaps of 96 and 39 nm, so its guides, lifted in place to M5 and M6, left it hardly any M6 track. From commit b06519b the fix step grows those guides by one gcell on every side; in trials W1 and W2 every net that it routed again came back on M5 to M7 with no violation between nets (Closure runs after R5, section 15). Run V2 is `make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record` in a clean clone of commit b06519b with an empty HOME, one invocation of 170 minutes. Its detailed-route database is byte-identical to U1's; the fix step took the 31 nets that it leaves off to 13, 6, 2 and 0 in four passes (15, 16, 8 and 8 minutes), and passes 5 to 7 had nothing to do. Every own check passed, the clock-layer check with 0 of 892 nets off. The sign-off ended SIGNOFF FAIL with 27 checks passed and only the rebuilt check failed (the committed views were U1's); its timing figures are within 1 ps of U1's (Closure runs after R5, section 16). Commit 79fdaa2 commits V2's views, and the release bars on V2's build from the project checkout at commit 8e21431 ended SIGNOFF PASS with 30 checks.

Run V3 is the same command in a clean clone of commit 79fdaa2, one invocation of 177 minutes: its routed database, fix passes, views and sign-off figures equal V2's, and it ended **SIGNOFF PASS, 28 checks passed** (lock, frozen, antenna, levels, faults and record not applicable in the clone), with every own check passed and `make signoff` exiting 0. Nothing is listed in `signoff/pending`.

## Release 1.0

Release 1.0 is the design of commit 40cb90e, tagged `release-1.0` on the commit that records it. Its layout was built by `make signoff NUM_THREADS=8` in a clean clone with an empty HOME. The first invocation, on commit aeedd36, built every stage, and its sign-off found 8 M2 wires of the database missing from the GDS (LVS): the finish stage had extracted the routed database and saved it in one session, and the extraction re-encodes the wires. That invocation was stopped. Its sign-off, which was still running, also failed routing and DRC, but those checks ran after the rebuild below had begun to replace its files, so they are not attributed to the layout. Commit 40cb90e moved that extraction to a session of its own. The same clone was updated to it and `make signoff` ran again, which rebuilt only the finish stage and what follows it (the routed database, made from unchanged inputs, was kept). That run ended **SIGNOFF PASS, 28 checks passed**. `signoff run signoff/bsf.toml -D build=build/release --release` on the same build then gave **SIGNOFF PASS, 30 checks passed**, with the release bars on. `make signoff` itself ended with an error, because two of the project's own checks failed on that build. The records are in runs/release.rst.

On the release build two own checks failed: the clock-layer rule (71 of 869 upper clock nets partly off M5 to M7) and the clock slew at every tree pin (9 pins over 50 ps at SS, worst 62.6 ps, 4 at TT and 4 at FF). The second is closed by the tree change of run S1.

The hand-off views are built by `make views` from the final routed database (GDS, LEF abstract, aged SS and unaged FF Liberty models, final netlist, SPEF per corner, SDC per mode, and the clock-layer report), and `make signoff` builds them too. `make views_commit` copies the LEF, the two Liberty models, the pin tables and the three SDC files into views/, where the sign-off's rebuilt check compares them with the build. The integration datasheet is the Lunette-BSF integration document in doc/.

## Use

The project needs the tools of the machine image: Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, and the `signoff` command, which is the project's sign-off. The ASAP7 platform is used in place from `$FLOW_HOME/platforms/asap7`, and nothing of the kit is copied into the repository.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the bench, coverage and mutants through `signoff`, the flow through placement with its own stops, the floorplan and scan rule check with its failing case, and `signoff run --early` on the placed database. `make signoff` rebuilds every result from a clean checkout to the GDS and the hand-off views, then runs the whole sign-off and the project's own checks (`SIGNOFF_FLAGS=--record` or `--release` passes a flag to the command). The flow uses 8 threads (`NUM_THREADS`), and a given thread count repeats exactly. The routing stage runs in ten sessions: the global route (`make grt`), the upper clock nets (`make clock_route`), the detailed route (`make route`) and seven fix passes of the upper clock nets (`make clock_fix`). The routed ECO stage (`make eco`) is in the chain: on T1, U1 and V2 it found no violation in its own timing and ran no router. Earlier, on R5's and S1's routed databases, its repairs rerouted 511 and 305 nets and left 4 and 1 M2 shorts (Closure runs after R5, sections 6 and 8); a routed repair has not run in the chain yet.

## Documents

The documents are in doc/: the Lunette-BSF plan (the specification, with floorplan, clocking and budgets), the Lunette-BSF interface (ports, protocol and reset), the Lunette-BSF integration datasheet (outline, pins, budgets and views for chip integration) and the Lunette-BSF design review (findings and the tests that cover them). The run records and the runs table are in runs/, and the committed hand-off views in views/.
