# Lunette-BSF

Lunette-BSF is the bucket-sort front end of a multi-scalar-multiplication engine: one flat hard macro on ASAP7 at 1.0 GHz, placed eight times on the die between the scalar fetch unit (north) and the bucket adder array (south). It recodes each 255-bit scalar into 22 signed 12-bit window digits, sorts the points of two windows per pass into 2,048 buckets with three 2048x39 and four 256x64 SRAMs, and streams the sorted entries south on two 40-bit lanes, keeping two entries of one bucket at least 48 adder pipeline steps apart. Setup closes at SS with a 7% aging derate on top of 5% OCV, for a ten-year life at full load.

![Routed layout, closure run S2](runs/layout.png)

The picture shows the final database of the closure run S2 (commit 800ff10): the digit buffer flush north with the scalar pins crossing it, the two index lists flush south with the output gap between them, and the four count banks standing in the middle band.

The block is **signed off by `signoff`**: one `make signoff` in a clean clone (run S2) ends SIGNOFF PASS with 28 checks passed, and the release bars pass on the same build (30 checks). One of the project's own checks stays open and is listed in `signoff/pending`: 76 of 892 upper clock nets leave M5 to M7 for part of their length. The own clock-slew script, which holds every tree pin to 50 ps at SS, TT and FF, passes. The RTL was frozen at commit a644877, with the core fixed at 387.234 x 96.930 um (die 389.934 x 99.630 um, 38,849 um2); six changes have followed it, each with its reason in the plan (section 6.1). The table gives each target against S2's figure. S2 rebuilt the layout of run S1 (commit 35d56a6) exactly.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, mean pass interval (`pass_cycles`) | at most 6,200 cycles | 6,006 | S2 sign-off bench, commit 800ff10 |
| Interval after the window 20/21 pass | none (recorded conflict) | 15,509 | S2 sign-off bench, commit 800ff10 |
| Setup, func and capture, SS aged, extracted | WNS at least 0 | +4.4 ps (`s_axis_tvalid` to `u_ingress.accepted`) | S2 sign-off, commit 800ff10 |
| Setup at TT and FF, func and capture | WNS at least 0 | +198.4 ps (TT), +270.4 ps (FF) | S2 sign-off, commit 800ff10 |
| Setup, shift, every corner | WNS at least 0 | +3,354.6 ps (SS) | S2 sign-off, commit 800ff10 |
| Hold, every mode, SS, TT and FF | WNS at least 0 | +29.4 ps (SS), +17.9 ps (TT), +8.7 ps (FF) | S2 sign-off, commit 800ff10 |
| Data slew at SS, TT and FF | at most 90 ps at every pin | no pin over (worst 89.1 ps at SS) | S2 sign-off, commit 800ff10 |
| Clock slew at TT, register clock pins (sign-off) | at most 50 ps | 37.8 ps | S2 sign-off, commit 800ff10 |
| Clock slew at SS, TT and FF, every tree pin (own script) | at most 50 ps | 40.7 ps (SS), 38.2 ps (TT), 38.2 ps (FF) | S2 own check, commit 800ff10 |
| Port register arrival against the mean | within 50 ps | 32.6 ps (SS), 25.0 ps (TT), 23.0 ps (FF), 375 port registers | S2 sign-off, commit 800ff10 |
| Clock insertion and skew at SS, registers | none | 409.8 to 509.5 ps, skew 99.8 ps | S2 own check, commit 800ff10 |
| Upper clock nets on M5 to M7 (own script) | full compliance | 76 of 892 nets partly off (missed) | S2 own check, commit 800ff10 |
| Static IR drop | at most 3% per rail | 1.01% (VDD), 0.93% (VSS) | S2 sign-off, commit 800ff10 |
| SLVT share | at most 35% of cells | 3.49% (2,171 of 62,233 cells) | S2 own check, commit 800ff10 |
| Die area | at most 38,850 um2 (frozen outline) | 38,849 um2 | S2 sign-off, commit 800ff10 |
| Router violations, DRC and LVS | none beyond a stock block's | 0 router violations; DRC none beyond a stock block's (the deck ran on 78 of 390 windows, and 50,275 markers of 19 rules that stock blocks also break are not judged); LVS passed | S2 sign-off, commit 800ff10 |
| Instances, routed | about 50,000 | 62,233 standard cells without taps and fill (44,883 logic cells from synthesis) | S2, commit 800ff10 |
| Power, workload at TT | none | 71.9 mW | S2 sign-off, commit 800ff10 |
| Bench mutants caught | at least 85% and 70% | 27 of 30 (90%) and 19 of 20 (95%) | S2 sign-off, commit 800ff10 |
| RTL coverage | 90% of lines and branches | 99.4% and 99.3% | S2 sign-off, commit 800ff10 |
| Bench, gate-level bench, equivalence | pass | passed | S2 sign-off, commit 800ff10 |
| Four-state reset simulation, RTL and synthesized netlist | no unknown control output | passed | S2 own check, commit 800ff10 |
| Scan shift through all eight chains | every chain shifts | passed (8 chains of 1,273 or 1,274 flip-flops) | S2 own check, commit 800ff10 |

Window 21 holds only scalar bits 254 to 252 plus a carry, so its entries fall in 8 buckets, and at one transfer per bucket every 48 cycles its drain takes over 13,000 cycles. The interval after the window 20/21 pass therefore misses the per-pass bound of 6,200 cycles, and the throughput figure is the mean over a full 11-pass batch. The plan records this conflict between the throughput requirement and the spacing rule (section 3.6).

## Closure run S2

Commit 35d56a6 gives the clock tree one more level below any `BUFx24` whose loads still see more than 30 ps at the placement estimate, and brings the repeaters of `repair_clock_nets` to the tree's sizes. Its clean build (run S1) cleared the own clock-slew script at every corner, and its sign-off failed only the rebuilt check, because the committed views were the release build's. Commit 800ff10 commits S1's views. Run S2 is `make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record` in a clean clone of that commit with an empty HOME, in one invocation of 99 minutes. It rebuilt S1's layout exactly and ended **SIGNOFF PASS, 28 checks passed**, with lock, frozen, antenna, levels, faults and record not applicable. `signoff run signoff/bsf.toml -D build=build/s2 -j 8 --release` from the project checkout on the same build then gave **SIGNOFF PASS, 30 checks passed**, with the lock and record checks passed and the release bars on. `make signoff` itself ended with an error, because the own clock-layer check failed. The records are in runs/closure.rst (sections 7 to 9).

What stays open is listed in `signoff/pending`, with its figure and cause:

- The clock-layer rule (own script): 76 of 892 upper clock nets have wire off M5 to M7 away from pin access. The global router gives some of them M4 guides, and the detailed router routes parts of the others on M2 to M4 outside its guides for those layers. Five trials beyond the global-route setting (runs/closure.rst, section 8) brought the count to 63 at best, none in the flow.

## Release 1.0

Release 1.0 is the design of commit 40cb90e, tagged `release-1.0` on the commit that records it. Its layout was built by `make signoff NUM_THREADS=8` in a clean clone with an empty HOME. The first invocation, on commit aeedd36, built every stage, and its sign-off found 8 M2 wires of the database missing from the GDS (LVS): the finish stage had extracted the routed database and saved it in one session, and the extraction re-encodes the wires. That invocation was stopped. Its sign-off, which was still running, also failed routing and DRC, but those checks ran after the rebuild below had begun to replace its files, so they are not attributed to the layout. Commit 40cb90e moved that extraction to a session of its own. The same clone was updated to it and `make signoff` ran again, which rebuilt only the finish stage and what follows it (the routed database, made from unchanged inputs, was kept). That run ended **SIGNOFF PASS, 28 checks passed**. `signoff run signoff/bsf.toml -D build=build/release --release` on the same build then gave **SIGNOFF PASS, 30 checks passed**, with the release bars on. `make signoff` itself ended with an error, because two of the project's own checks failed on that build. The records are in runs/release.rst.

On the release build two own checks failed: the clock-layer rule (71 of 869 upper clock nets partly off M5 to M7) and the clock slew at every tree pin (9 pins over 50 ps at SS, worst 62.6 ps, 4 at TT and 4 at FF). The second is closed by the tree change of run S1.

The hand-off views are built by `make views` from the final routed database (GDS, LEF abstract, aged SS and unaged FF Liberty models, final netlist, SPEF per corner, SDC per mode, and the clock-layer report), and `make signoff` builds them too. `make views_commit` copies the LEF, the two Liberty models, the pin tables and the three SDC files into views/, where the sign-off's rebuilt check compares them with the build. The integration datasheet is the Lunette-BSF integration document in doc/.

## Use

The project needs the tools of the machine image: Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, and the `signoff` command, which is the project's sign-off. The ASAP7 platform is used in place from `$FLOW_HOME/platforms/asap7`, and nothing of the kit is copied into the repository.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the bench, coverage and mutants through `signoff`, the flow through placement with its own stops, the floorplan and scan rule check with its failing case, and `signoff run --early` on the placed database. `make signoff` rebuilds every result from a clean checkout to the GDS and the hand-off views, then runs the whole sign-off and the project's own checks (`SIGNOFF_FLAGS=--record` or `--release` passes a flag to the command). The flow uses 8 threads (`NUM_THREADS`), and a given thread count repeats exactly. The routed ECO stage (`make eco`) stays outside that chain. On R5's routed database it kept the existing wires and rerouted 511 nets, taking setup from -30.0 to -0.2 ps, but its router left 4 M2 shorts after 50.7 minutes. On S1's it also rerouted the upper clock nets that leave M5 to M7, in 31 minutes, and left one M2 short and 66 such nets (runs/closure.rst, sections 6 and 8).

## Documents

The documents are in doc/: the Lunette-BSF plan (the specification, with floorplan, clocking and budgets), the Lunette-BSF interface (ports, protocol and reset), the Lunette-BSF integration datasheet (outline, pins, budgets and views for chip integration) and the Lunette-BSF design review (findings and the tests that cover them). The run records and the runs table are in runs/, and the committed hand-off views in views/.
