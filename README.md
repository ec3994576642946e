# Lunette-BSF

Lunette-BSF is the bucket-sort front end of a multi-scalar-multiplication engine: one flat hard macro on ASAP7 at 1.0 GHz, placed eight times on the die between the scalar fetch unit (north) and the bucket adder array (south). It recodes each 255-bit scalar into 22 signed 12-bit window digits, sorts the points of two windows per pass into 2,048 buckets with three 2048x39 and four 256x64 SRAMs, and streams the sorted entries south on two 40-bit lanes, keeping two entries of one bucket at least 48 adder pipeline steps apart. Setup closes at SS with a 7% aging derate on top of 5% OCV, for a ten-year life at full load.

![Routed layout, run X1](runs/layout.png)

The picture shows the final database of run X1: the digit buffer flush north with the scalar pins crossing it, the two index lists flush south with the output gap between them, and the four count banks in the middle band.

## Status

The block is signed off as release 1.1, commit 8868ec4. Run X1 is one `make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record` in a clean clone of that commit with an empty HOME. It ended `SIGNOFF PASS bsf: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record`, every own check passed on the same build, and `make signoff` exited 0 after 236 minutes. Its routed databases, the seven views that V3 also built and its recorded sign-off figures are byte-identical to those of run V3, the clean run of commit 79fdaa2. The release bars on that build (`signoff run signoff/bsf.toml -D build=build/x1/bsf -j 8 --release`, from the project checkout at the same commit) ended `SIGNOFF PASS bsf: 30 passed; not applicable: frozen, antenna, levels, faults`, with the lock, rebuilt (9 of 9 views) and record (17 of 17 figures) checks passed. `signoff/pending` is empty. Every figure below is run X1's, from its sign-off or from the project's own checks on its build.

Release 1.2, which cuts the scan chains again in clock tree order to remove most hold cells, is not released. Its first build, run Y1 (commit f9982b9), also used larger tree clusters. It took the workload power to 68.4 mW and the cell area by 5.2%, but ended `SIGNOFF FAIL` on sign-off's clock checks (55.3 ps of clock slew at TT on 7 pins, one port register 52.6 ps from the mean at SS) and on rebuilt, and two own checks failed. The traces of its tree found one leaf holding two groups of registers 24 um apart, port registers spread over 97 ps, and one SRAM clocked a level deeper than its launching registers. The head of main builds Y1's clusters again with those three fixed at the tree stage (commits 9b1b40e and 01c19f6). On X1's placement its tree stage left the 373 port registers within 33.0 ps of their mean at the estimate, with 861 register and 16 SRAM hold cells (trial Z2f, runs/release_1_2.rst). Its first full build, run Z3 (the flow of commit 0c6e2b8), failed only sign-off's rebuilt check, whose committed views were X1's, and passed every own check. It had 36.0 ps of clock slew at TT, the port registers within 35.9 ps of their mean, 660 hold cells between registers against X1's 4,844, register insertion up to 497.3 ps at SS and 69.14 mW at TT (runs/measure_z3), which meets the three release 1.2 targets. Its views are committed (commit 1d2af2f). Release 1.2 waits for a clean build of the commit that carries them, and for the release bars on it. The fallback build of release 1.1's clustering with the new scan order (run Z1, commit 13fb955 with the ECO fix of commit 0c6e2b8) failed only sign-off's rebuilt check, whose committed views are X1's, and passed every own check. It met the hold cell target (856 cells between registers against 4,844) but not the insertion target (511.7 ps against 509.3 ps at SS) or the power target (71.93 mW against 71.91 mW), and its views were not committed.

| Target | Limit | Measured (run X1, commit 8868ec4) |
|---|---|---|
| Throughput, mean pass interval (`pass_cycles`) | at most 6,200 cycles | 6,006 |
| Interval after the window 20/21 pass | none (recorded conflict) | 15,509 |
| Setup, func and capture, SS aged, extracted | WNS at least 0 | +5.5 ps (`s_axis_tvalid` to `u_ingress.accepted`) |
| Setup, func and capture, TT and FF | WNS at least 0 | +198.3 ps (TT), +270.3 ps (FF) |
| Setup, shift, every corner | WNS at least 0 | +3,355.8 ps (SS) |
| Hold, every mode, SS, TT and FF | WNS at least 0 | +27.3 ps (SS), +18.3 ps (TT), +9.6 ps (FF) |
| Data slew at SS, TT and FF | at most 90 ps | worst 89.05 ps (SS) |
| Clock slew, register clock pins, TT (sign-off) | at most 50 ps | 37.5 ps |
| Clock slew, every tree pin, SS, TT and FF (own check) | at most 50 ps | 40.2 ps, 37.9 ps, 37.8 ps |
| Port register arrival against the mean | within 50 ps | 32.6 ps (SS), 25.0 ps (TT), 22.4 ps (FF) |
| Register clock insertion at SS (own check) | none | 408.4 to 509.3 ps, skew 100.9 ps |
| Upper clock nets on M5 to M7 (own check) | every net | 0 of 892 nets off |
| Static IR drop, TT | at most 3% per rail | 1.01% (VDD), 0.93% (VSS), estimate |
| SLVT share (own check) | at most 35% of cells | 3.49% (2,171 of 62,233) |
| Die area | at most 38,850 um2 | 38,849 um2 (389.934 x 99.630 um) |
| Size after scan insertion, before the tree | about 50,000 instances | 53,192 cells (62,233 routed, without taps and fill) |
| Router violations, DRC, LVS | none beyond a stock block's | 0 router violations; DRC passed on 78 of the die's 390 windows, with 49,686 markers in 19 rules that stock blocks also break left unjudged; LVS passed |
| Power, workload, TT | none | 71.9 mW, estimate |
| Bench mutants caught, all modules and control | at least 85% and 70% | 29 of 30 (96.7%) and 19 of 20 (95%) |
| RTL coverage, lines and branches | at least 90% | 99.4% and 99.3% |
| Bench, gate-level bench, equivalence | pass | passed |
| Reset simulation, RTL and synthesized netlist (own check) | no unknown control output | passed |
| Scan shift, final netlist, eight chains (own check) | every chain shifts | passed (1,273 or 1,274 flip-flops a chain) |

## Open items and assumptions

- The interval after the window 20/21 pass misses the per-pass bound of 6,200 cycles, because window 21 holds only scalar bits 254 to 252 plus a carry and its entries fall in 8 buckets, so its drain takes over 13,000 cycles at one transfer per bucket every 48 cycles. The throughput target is met as the mean over a full 11-pass batch. The plan records this conflict between the throughput requirement and the spacing rule (section 3.6).
- The layout assumes that the 2048x39 SRAMs have no M4 shape other than their pins within 96 nm of the pin edge, because the run-time abstract clears that band for pin access. DRC and LVS see the SRAMs only as their abstract, so the assumption must be confirmed against the memory's layout (integration datasheet, section 11).
- The kit has a typical-only timing and power view of its SRAMs. Their timing is derated from it at every corner, and the power and IR figures rest on it, so those figures are estimates.
- Hold at SS is timed with the aged late derate on the capture clock. This is pessimistic for a new part and is kept on purpose, at a cost of about 33 ps at the input port registers (plan, section 8).
- The routed ECO stage is in the chain, but on every clean run since it joined (T1, U1, V2, V3, X1) its own timing found no violation, so its repair path has not run in the chain. Earlier, on R5's and S1's routed databases, its repairs left 4 and 1 M2 shorts (Closure runs after R5, sections 6 and 8).
- The early timing models, which carry the early clock-to-output for hold at the top, read up to 2.0 ps later than flat timing of the same database on the outputs compared (integration datasheet, section 6.2).
- Release 1.1 has 5,656 hold cells, 4,469 of them on scan links (`make measure` on X1, runs/measure_x1). The head of main cuts the chains in tree order, which on X1's placement took the register hold cells at the tree stage from 4,831 to 1,111 (trial G2), and Y1's final netlist had 1,059 repeaters on its scan links against 4,883. No build of the head of main has been routed in detail and signed off.
- Two mutants of the draw survive. The design review shows by the RTL that neither can change an output (Lunette-BSF design review, section 3), but the draw's own proof did not finish on them.

## Build, test and sign-off

The project needs the tools of the machine image: Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, and the `signoff` command, which is the project's sign-off. The ASAP7 platform is used in place from `$FLOW_HOME/platforms/asap7`, and nothing of the kit is copied into the repository.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the bench, coverage and mutants through `signoff`, the flow through placement with its own stops, the floorplan and scan rule check with its failing case, and `signoff run --early` on the placed database. `make signoff` builds every result from a clean checkout to the GDS and the hand-off views (236 minutes at 8 threads for run X1), then runs the whole sign-off and the project's own checks. `SIGNOFF_FLAGS=--record` or `--release` passes a flag to the command. A given thread count (`NUM_THREADS`, 8) repeats exactly, and each stage is rebuilt only when the content of its inputs changes. `make signoff` also runs `make views_compare`, which compares the early timing models with flat timing of the same build, and `make measure` reports a signed-off build's hold cells, tree and power by class. `make views_commit` copies the nine committed views (LEF, pin tables, four Liberty models and three SDC files) into views/, where sign-off's rebuilt check compares them with the build.

## Releases

- Release 1.0, commit 40cb90e. Sign-off and the release bars passed, but two own checks failed: 71 of 869 upper clock nets were partly off M5 to M7, and 9 tree pins were over the 50 ps clock slew at SS (worst 62.6 ps).
- Release 1.1, commit 8868ec4 (run X1). Every sign-off check and every own check passes. Every upper clock net lies on M5 to M7, the views include an early timing model for each corner, and the scan shift simulation runs on the final netlist.
- Release 1.2 is not released. Its first build (run Y1, commit f9982b9) failed sign-off's clock checks. Its tree is fixed at the causes in commits 9b1b40e and 01c19f6. Run Z3 built that tree and failed only rebuilt, and its views are committed. The release build has not run.

## Documents

The documents are in doc/: the Lunette-BSF plan (the specification, with floorplan, clocking and budgets), the Lunette-BSF interface (ports, protocol and reset), the Lunette-BSF integration datasheet (outline, pins, budgets, timing and views for chip integration) and the Lunette-BSF design review (findings, the tests that cover them, and the mutant survivors). The runs table, the run records and the closure history are in runs/, and the committed hand-off views in views/.
