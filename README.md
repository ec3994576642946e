# Lunette-BSF

Lunette-BSF is the bucket-sort front end of a multi-scalar-multiplication engine: one flat hard macro on ASAP7 at 1.0 GHz, placed eight times on the die between the scalar fetch unit (north) and the bucket adder array (south). It recodes each 255-bit scalar into 22 signed 12-bit window digits, sorts the points of two windows per pass into 2,048 buckets with three 2048x39 and four 256x64 SRAMs, and streams the sorted entries south on two 40-bit lanes, keeping two entries of one bucket at least 48 adder pipeline steps apart. Setup closes at SS with a 7% aging derate on top of 5% OCV, for a ten-year life at full load.

![Routed layout, run Z4](runs/layout.png)

The picture shows the final database of run Z4: the digit buffer flush north with the scalar pins crossing it, the two index lists flush south with the output gap between them, and the four count banks in the middle band.

## Status

The block is signed off as release 1.2, commit 94df43f. Run Z4 is one `make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record` in a clean clone of that commit with an empty HOME. It ended `SIGNOFF PASS bsf: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record`, every own check passed on the same build, and `make signoff` exited 0 after 173 minutes. The release bars on that build (`signoff run signoff/bsf.toml -D build=<Z4's build>/bsf -j 8 --release`, from the project checkout with runs/signoff.csv as Z4 wrote it) ended `SIGNOFF PASS bsf: 30 passed; not applicable: frozen, antenna, levels, faults`, with the lock, rebuilt (9 of 9 views) and record (17 of 17 figures) checks passed. Every figure below is run Z4's, from its sign-off or from the project's own checks and `make measure` on its build.

Release 1.3, on the 4:1 outline of the requirements (394.2 x 98.55 um), is in progress and not signed off. Its flow is at the head of main. Its first full build, run A1, passed the die goals and every own check but failed sign-off's static drop on VSS (11.2%), because one followpin under the digit buffer had no strap via, and rebuilt, because the committed views are release 1.2's. The fix is in the flow, and `signoff/pending` lists rebuilt until a build on the new outline lands its views (runs/release_1_3.rst).

Release 1.2 keeps release 1.1's RTL, outline, pins and port budgets. It cuts the scan chains again in clock tree order, clusters the tree's leaves by 20 registers within 30 um and its clock gates by eight within 80 um, and fixes at the tree stage the three causes that run Y1 showed (plan, section 7.1). Against release 1.1 (run X1) it has 660 hold cells between registers instead of 4,844, register insertion at SS up to 497.3 ps instead of 509.3 ps, and 69.1 mW at TT instead of 71.9 mW (runs/release_1_2.rst, section 10).

| Target | Limit | Measured (run Z4, commit 94df43f) |
|---|---|---|
| Throughput, mean pass interval (`pass_cycles`) | at most 6,200 cycles | 6,006 |
| Interval after the window 20/21 pass | none (recorded conflict) | 15,509 |
| Setup, func and capture, SS aged, extracted | WNS at least 0 | +28.1 ps (`_48975_` to `u_lane0.u_prefix.threshold[12]`) |
| Setup, func and capture, TT and FF | WNS at least 0 | +229.5 ps (TT), +298.3 ps (FF) |
| Setup, shift, every corner | WNS at least 0 | +3,356.6 ps (SS) |
| Hold, every mode, SS, TT and FF | WNS at least 0 | +18.6 ps (SS), +18.5 ps (TT), +8.7 ps (FF) |
| Data slew at SS, TT and FF | at most 90 ps | worst 89.8 ps (SS) |
| Clock slew, register clock pins, TT (sign-off) | at most 50 ps | 36.0 ps |
| Clock slew, every tree pin, SS, TT and FF (own check) | at most 50 ps | 48.6 ps, 47.0 ps, 48.1 ps |
| Port register arrival against the mean | within 50 ps | 35.9 ps (SS), 27.8 ps (TT), 24.2 ps (FF) |
| Register clock insertion at SS (own check) | below 509.3 ps (release 1.2) | 381.0 to 497.3 ps, skew 116.3 ps |
| Hold cells between registers, scan and functional (`make measure`) | at most 2,422 (release 1.2) | 660 (179 scan, 481 functional) |
| Power, workload, TT | below 71.9 mW (release 1.2) | 69.1 mW, estimate |
| Upper clock nets on M5 to M7 (own check) | every net | 0 of 766 nets off |
| Static IR drop, TT | at most 3% per rail | 0.98% (VDD), 1.03% (VSS), estimate |
| SLVT share (own check) | at most 35% of cells | 3.40% (1,980 of 58,250) |
| Die area | at most 38,850 um2 | 38,849 um2 (389.934 x 99.630 um) |
| Outline aspect ratio | 4:1 | 3.91:1 (release 1.3 moves to 4:1, see below) |
| Size after scan insertion, before the tree | about 50,000 instances | 53,192 cells (58,250 routed, without taps and fill) |
| Router violations, DRC, LVS | none beyond a stock block's | 0 router violations; DRC passed on 78 of the die's 390 windows, with 49,312 markers in 18 rules that stock blocks also break left unjudged; LVS passed |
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
- The routed ECO stage is in the chain. Its repair path has run in the chain on one build, run Z1, whose hold misses it repaired once `repair_design` estimated from placement (commit 0c6e2b8). On the other clean runs since it joined (T1, U1, V2, V3, X1, Z3, Z4) its own timing found no violation. Earlier, on R5's and S1's routed databases, its repairs left 4 and 1 M2 shorts (Closure runs after R5, sections 6 and 8).
- The early timing models, which carry the early clock-to-output for hold at the top, read up to 2.1 ps later than flat timing of the same database on the outputs compared (integration datasheet, section 6.2).
- Release 1.2 has 1,506 hold cells, 561 of them at port inputs and 285 at SRAM inputs (`make measure` on Z4, runs/measure_z4). Sixteen SRAM input pins are driven directly by hold cells, because three SRAMs are clocked 10.6 to 28.3 ps after the launch registers of those pins at FF, and the tree stage moves an SRAM's driver only when it is more than 10 ps late against the mean of all its launching registers (Lunette-BSF design review, section 5, N10). The flow at the head aims each SRAM 5 ps before its earliest launch register instead, which left one SRAM input hold cell at the tree stage of trial O3, but no signed-off build has it yet. This and the next item come from `flow/clock_trace.tcl` on Z3's final database (runs/z3_clock_trace), which Z4's repeats byte for byte.
- The own clock-slew check passes with 1.4 ps of margin. Its worst pins are the inputs of three gate-tree leaf buffers, driven by a trunk net (`net25845`, a `BUFx24` with four loads over 59.2 um) that the tree stage estimated at 42.0 ps against its 25 ps target and could not size further. The tree stage leaves 50 nets over their targets, and it has no remedy for a net already at `BUFx24` (design review N1 and N4). The flow at the head centres such a net's driver on its loads and adds a twin on the parent net, and run A1 read 35.9 ps at worst in this check, but no signed-off build has it yet.
- One leaf buffer (`clknet_leaf_7_u_ingress.scalar_clock`) drives no load, because the tree stage's port step moved all its registers. It still switches and takes its area (design review N17). The flow at the head removes such buffers.
- The die is 389.934 x 99.630 um, 3.91:1, against the requirements' 4:1 outline. The core was sized at 4:1 and the 1.35 um margins were added around it. The outline was fixed at RTL freeze and published with release 1.1, and release 1.2 keeps it (design review N16). The flow at the head builds the 4:1 die of 394.2 x 98.55 um, which the locked limits now hold as goals and the floorplan rule check holds in CI. The top's slot for the block changes with it when release 1.3 is published.
- Two mutants of the draw survive. The design review shows by the RTL that neither can change an output (Lunette-BSF design review, section 3), but the draw's own proof did not finish on them.

## Build, test and sign-off

The project needs the tools of the machine image: Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, and the `signoff` command, which is the project's sign-off. The ASAP7 platform is used in place from `$FLOW_HOME/platforms/asap7`, and nothing of the kit is copied into the repository.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the bench, coverage and mutants through `signoff`, the flow through placement with its own stops, the floorplan and scan rule check with its two failing cases (a turned digit buffer and release 1.2's 3.91:1 die), the router's pin access on the placed block (`make pin_access`, which fails on any pin without an access point or off the routing grid), and `signoff run --early` on the placed database. `make signoff` builds every result from a clean checkout to the GDS and the hand-off views (173 minutes at 8 threads for run Z4), then runs the whole sign-off and the project's own checks. `SIGNOFF_FLAGS=--record` or `--release` passes a flag to the command. A given thread count (`NUM_THREADS`, 8) repeats exactly, and each stage is rebuilt only when the content of its inputs changes. `make signoff` also runs `make views_compare`, which compares the early timing models with flat timing of the same build, and `make measure` reports a signed-off build's hold cells, tree and power by class. `make views_commit` copies the nine committed views (LEF, pin tables, four Liberty models and three SDC files) into views/, where sign-off's rebuilt check compares them with the build.

## Releases

- Release 1.0, commit 40cb90e. Sign-off and the release bars passed, but two own checks failed: 71 of 869 upper clock nets were partly off M5 to M7, and 9 tree pins were over the 50 ps clock slew at SS (worst 62.6 ps).
- Release 1.1, commit 8868ec4 (run X1). Every sign-off check and every own check passes. Every upper clock net lies on M5 to M7, the views include an early timing model for each corner, and the scan shift simulation runs on the final netlist.
- Release 1.2, commit 94df43f (run Z4). The scan chains are cut in clock tree order, and the tree's leaves and clock gates are clustered more widely, with each leaf cut by span, sized to a slew target and the port registers held as a group at the tree stage. It has 660 hold cells between registers against 4,844, insertion at SS up to 497.3 ps and 69.1 mW. The RTL, outline, pins, LEF and port budgets are release 1.1's. The four timing models and three SDC files change (the SDC files only in the reference register, now `u_lane1.u_prefix.low[17]$_DFFE_PP_`), and the margin that the top keeps on setup from the block's outputs rises from 4 to 5 ps (integration datasheet, section 6.2).

## Documents

The documents are in doc/: the Lunette-BSF plan (the specification, with floorplan, clocking and budgets), the Lunette-BSF interface (ports, protocol and reset), the Lunette-BSF integration datasheet (outline, pins, budgets, timing and views for chip integration) and the Lunette-BSF design review (findings, the tests that cover them, and the mutant survivors). The runs table, the run records and the closure history are in runs/, and the committed hand-off views in views/.
