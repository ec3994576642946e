# Lunette-BSF

Lunette-BSF is the bucket-sort front end of a multi-scalar-multiplication engine: one flat hard macro on ASAP7 at 1.0 GHz, placed eight times on the die between the scalar fetch unit (north) and the bucket adder array (south). It recodes each 255-bit scalar into 22 signed 12-bit window digits, sorts the points of two windows per pass into 2,048 buckets with three 2048x39 and four 256x64 SRAMs, and streams the sorted entries south on two 40-bit lanes, keeping two entries of one bucket at least 48 adder pipeline steps apart. Setup closes at SS with a 7% aging derate on top of 5% OCV, for a ten-year life at full load.

![Routed layout, run E3](runs/layout.png)

The picture, made by flow/picture.tcl, shows run E3's final database (`6_final.odb`), the last finished layout (commit 908669b): the digit buffer flush north with the scalar pins crossing it, the two index lists flush south with the output gap between them, and the four count banks in the middle band.

## Status

The block signed off last as release 1.2, commit 94df43f (run Z4), on release 1.2's outline of 389.934 x 99.630 um. Release 1.3, on the 4:1 outline of the requirements (394.2 x 98.55 um), passes sign-off with run E3's layout but misses two of the project's own targets there, so it is not released.

The last finished layout is run E3, one `make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record` of commit 908669b in a clean clone with an empty HOME, and the hand-off views in views/ are E3's (commit fa0b3c1). Sign-off of E3's build with those views ended `SIGNOFF PASS bsf: 29 passed; not applicable: lock, frozen, antenna, levels, faults`. Of the project's own checks on E3, the cell report fails on the register clock insertion at SS (582.1 ps against below 509.3 ps) and the clock layer check fails on one upper clock net (3.36 um on M4), and `signoff/pending` lists both. Every other own check passed. Every figure below is run E3's unless the row says otherwise.

The head's flow is not E3's: it carries the fixes for those two misses (commits 51af3e3, 54c09f8 and 0e755ff; Release 1.3: the 4:1 outline, section 10), and no layout of the head has finished. Run H1 of the head's design with the first two fixes reached the detailed route and stopped in its first clock fix pass (DRT-1231 at a scan flip-flop's D pin on M2). Its continuation from its routed database on commit 0e755ff, which keeps every M2 pin shape out of the fill, stopped at the same pin in the same pass, so the cause of that stop is not found, and `make signoff` at the head does not reach the GDS; and its tree stage gives a register insertion of 439.9 to 543.4 ps at the SS estimate (run H1) against 452.4 to 594.2 ps for E3's tree.

The RTL at the head holds its assertions off during a scan test, in simulation only (commit 44452ea). Synthesis removes that logic, but ABC then maps the same logic to another netlist, so release 1.3's earlier layout (run A4) could not stand, and the change went through the new layout run E3 rather than an ECO. No ECO script or patch belongs to this change. Sign-off's equivalence check passed between the head's RTL and E3's netlists (Release 1.3: the 4:1 outline, sections 8 and 9).

Release 1.3 moves the die to 4:1 and fixes at the tree stage the causes that Z4 showed: clock nets at `BUFx24` over their slew target, a leaf buffer without a load, and SRAMs clocked after the registers that launch into them (plan, section 7.1). Against release 1.2 (run Z4), E3's register clock insertion at SS rises from 497.3 to 582.1 ps and its hold cells between registers from 660 to 1,472 (Release 1.3: the 4:1 outline, section 9).

The targets are listed below with the figures of run E3. A target that the build misses is in bold.

| Target | Limit | Measured (run E3, commit 908669b) |
|---|---|---|
| Throughput, mean pass interval (`pass_cycles`) | at most 6,200 cycles | 6,006 |
| Interval after the window 20/21 pass | none (recorded conflict) | 15,509 |
| Setup, func and capture, SS aged, extracted | WNS at least 0 | +26.8 ps (`u_lane1.u_streamer.picked[43]` to `u_lane1.u_streamer.list_address[9]`) |
| Setup, func and capture, TT and FF | WNS at least 0 | +215.0 ps (TT), +279.1 ps (FF) |
| Setup, shift, every corner | WNS at least 0 | +3,394.0 ps (SS) |
| Hold, every mode, SS, TT and FF | WNS at least 0 | +32.2 ps (SS), +17.6 ps (TT), +9.4 ps (FF) |
| Data slew at SS, TT and FF | at most 90 ps | worst 84.7 ps (SS) |
| Clock slew, register clock pins, TT (sign-off) | at most 50 ps | 42.3 ps |
| Clock slew, every tree pin, SS, TT and FF (own check) | at most 50 ps | 44.8 ps, 42.3 ps, 42.1 ps |
| Port register arrival against the mean | within 50 ps | 40.0 ps (SS), 31.2 ps (TT), 26.7 ps (FF) |
| **Register clock insertion at SS (own check)** | **below 509.3 ps (release 1.2)** | **440.4 to 582.1 ps; 2,153 register clock pins at 509.3 ps or later** |
| Hold cells between registers, scan and functional (`make measure`, fails over the limit) | at most 2,422 (release 1.2) | 1,472 (191 scan, 1,281 functional) |
| Power, workload, TT | below 71.9 mW (release 1.2) | 69.2 mW, estimate |
| **Upper clock nets on M5 to M7 (own check)** | **every net** | **1 of 788 nets off (`clknet_level_17`, 3.36 um on M4)** |
| Static IR drop, TT | at most 3% per rail | 1.15% (VDD), 1.12% (VSS), estimate |
| SLVT share (own check) | at most 35% of cells | 3.31% (1,943 of 58,621) |
| Die area | at most 38,850 um2 | 38,848 um2 (394.200 x 98.550 um) |
| Outline aspect ratio | 4:1 | 4.000:1 |
| Size after scan insertion, before the tree | about 50,000 instances | 52,976 cells (58,621 routed, without taps and fill) |
| Router violations, DRC, LVS | none beyond a stock block's | 0 router violations; DRC passed on 80 of the die's 400 windows, with 49,109 markers in 19 rules that stock blocks also break left unjudged; LVS passed |
| Bench mutants caught, all modules and control | at least 85% and 70% | 29 of 30 (96.7%) and 19 of 20 (95%) |
| RTL coverage, lines and branches | at least 90% | 97.95% and 97.82%; the bench never sets the scan-test flags |
| Bench, gate-level bench, equivalence | pass | passed |
| Reset simulation, RTL and synthesized netlist (own check) | no unknown control output | passed |
| Scan test simulation, RTL, assertions on (own check) | no assertion from a scan test until the next reset, and a correct pass after it | passed, both CURSORS builds, 3 seeds each; the RTL of commit 7d62d98 fails it |
| Scan shift, final netlist, eight chains (own check) | every chain shifts | passed (1,273 or 1,274 flip-flops a chain) |

## Open items and assumptions

- The register clock insertion at SS reaches 582.1 ps on E3, 72.8 ps over its target of below 509.3 ps, with 2,153 register clock pins at 509.3 ps or later. The cause, traced on E3's tree: `repair_clock_nets` adds repeaters for wire length after the tree builder has balanced the tree, so each delays only its branch; E3's two latest registers (lane 1 prefix `region_index[3]` and `[4]`) lie behind two such repeaters on a leaf net. The flow now repeats clock wires over 80 um instead of 60 um and centres a leaf's driver on its registers, which gives 439.9 to 543.4 ps at the SS estimate (run H1's tree stage, 1,190 pins at 509.3 ps or later). That is below run A4's listed 545.4 ps at the estimate only, since no routed figure exists yet, and the target of below 509.3 ps stays missed: at 80 um the latest registers lie behind two repeaters on the path to the gate tree's root, five of the builder's delay buffers and one added level, and removing the builder's delay buffers where every pin below them is late left 533.3 ps, set by the register tree itself (runs/tree_trials). The cell report fails on E3, and `signoff/pending` lists the miss.
- One upper clock net of 788 on E3, `clknet_level_17`, runs 3.36 um on M4 away from its pins, so the clock layer check fails, and `signoff/pending` lists the miss. The cause: the clock fix passes filled M2 to M4 round a rerouted net except over each memory grown by 1 um, and the jog lies wholly in that opening, above lane 1's even count bank, whose pins are all on its west edge. The fill now keeps only pin shapes open (commits 51af3e3 and 0e755ff). No finished layout shows the fix yet.
- The head's `make signoff` has not been seen to finish: run H1 stopped in its first clock fix pass on `[ERROR DRT-1231] Pin u_lane1.u_streamer.g_cursor[15].bottom[6]$_DFF_P_/D does not have access point`, and the same pass with the earlier fill stopped at the same pin. Commit 0e755ff keeps every M2 pin shape out of the fill, and the pass stopped at the same pin again on H1's routed database, so the pin's access point is lost some other way (not found). Until that is fixed the head's flow does not reach the GDS, and E3 stays the last finished layout.
- The register skew at SS is 141.7 ps (116.3 ps on Z4), and the hold cells between registers number 1,472 (660 on Z4). That is within the limit of 2,422 but over release 1.3's aim of 800. The hold paths were not traced one by one, so the skew is the likely cause and not a shown one.
- The interval after the window 20/21 pass misses the per-pass bound of 6,200 cycles, because window 21 holds only scalar bits 254 to 252 plus a carry and its entries fall in 8 buckets, so its drain takes over 13,000 cycles at one transfer per bucket every 48 cycles. The throughput target is met as the mean over a full 11-pass batch. The plan records this conflict between the throughput requirement and the spacing rule (section 3.6).
- The layout assumes that the 2048x39 SRAMs have no M4 shape other than their pins within 96 nm of the pin edge, because the run-time abstract clears that band for pin access. DRC and LVS see the SRAMs only as their abstract, so the assumption must be confirmed against the memory's layout (integration datasheet, section 11).
- The kit has a typical-only timing and power view of its SRAMs. Their timing is derated from it at every corner, and the power and IR figures rest on it, so those figures are estimates.
- Hold at SS is timed with the aged late derate on the capture clock. This is pessimistic for a new part and is kept on purpose, at a cost of about 33 ps at the input port registers (plan, section 8).
- The routed ECO stage is in the chain. Its repair path has run in the chain on one build, run Z1, whose hold misses it repaired once `repair_design` estimated from placement (commit 0c6e2b8). On the other clean runs since it joined (T1, U1, V2, V3, X1, Z3, Z4, A4, E3) its own timing found no violation. Earlier, on R5's and S1's routed databases, its repairs left 4 and 1 M2 shorts (Closure runs after R5, sections 6 and 8).
- The early timing models, which carry the early clock-to-output for hold at the top, read up to 2.0 ps later than flat timing of the same database on the outputs compared (integration datasheet, section 6.2).
- 206 hold cells lie on paths into SRAM inputs (`make measure` on E3), against 189 on A4.
- Two mutants of the draw survive. The design review shows by the RTL that neither can change an output (Lunette-BSF design review, section 3), but the draw's own proof did not finish on them.
- The scan test simulation runs on the RTL, where the chains do not exist: a scan test there opens the clock gates, disables the SRAMs (whose models then read X) and captures that state. It does not load real shifted data, has no netlist form, and checks passes of at most 300 scalars, each ended by a reset, against its own simple model. Before the fix it caught assertions of the streamer and the prefix only, and it has not shown the scatter and count assertions firing in mid-traffic scan.

## Build, test and sign-off

The project needs the tools of the machine image: Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, and the `signoff` command, which is the project's sign-off. The ASAP7 platform is used in place from `$FLOW_HOME/platforms/asap7`, and nothing of the kit is copied into the repository.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the bench, coverage and mutants through `signoff`, the RTL scan test with its failing case (the design's assertions made live in a scan test again), the flow through placement with its own stops, the floorplan and scan rule check with its two failing cases (a turned digit buffer and release 1.2's 3.91:1 die), the router's pin access on the placed block (`make pin_access`, which fails on any pin without an access point or off the routing grid), and `signoff run --early` on the placed database. `make signoff` builds every result from a clean checkout to the GDS and the hand-off views (363 minutes at 8 threads for run E3 of commit 908669b, of which 27 in the sign-off command and about 30 in the own checks and the model comparison), then runs the whole sign-off and the project's own checks. `SIGNOFF_FLAGS=--record` or `--release` passes a flag to the command. A given thread count (`NUM_THREADS`, 8) repeats exactly, and each stage is rebuilt only when the content of its inputs changes. `make signoff` also runs `make views_compare`, which compares the early timing models with flat timing of the same build, and `make measure` reports a signed-off build's hold cells, tree and power by class, and fails when the hold cells between registers exceed 2,422. `make views_commit` copies the nine committed views (LEF, pin tables, four Liberty models and three SDC files) into views/, where sign-off's rebuilt check compares them with the build.

## Releases

- Release 1.0, commit 40cb90e. Sign-off and the release bars passed, but two own checks failed: 71 of 869 upper clock nets were partly off M5 to M7, and 9 tree pins were over the 50 ps clock slew at SS (worst 62.6 ps).
- Release 1.1, commit 8868ec4 (run X1). Every sign-off check and every own check passes. Every upper clock net lies on M5 to M7, the views include an early timing model for each corner, and the scan shift simulation runs on the final netlist.
- Release 1.2, commit 94df43f (run Z4). The scan chains are cut in clock tree order, and the tree's leaves and clock gates are clustered more widely, with each leaf cut by span, sized to a slew target and the port registers held as a group at the tree stage. It has 660 hold cells between registers against 4,844, insertion at SS up to 497.3 ps and 69.1 mW. The RTL, outline, pins, LEF and port budgets are release 1.1's. The four timing models and three SDC files change (the SDC files only in the reference register, now `u_lane1.u_prefix.low[17]$_DFFE_PP_`), and the margin that the top keeps on setup from the block's outputs rises from 4 to 5 ps (integration datasheet, section 6.2).

## Documents

The documents are in doc/: the Lunette-BSF plan (the specification, with floorplan, clocking and budgets), the Lunette-BSF interface (ports, protocol and reset), the Lunette-BSF integration datasheet (outline, pins, budgets, timing and views for chip integration) and the Lunette-BSF design review (findings, the tests that cover them, and the mutant survivors). The runs table, the run records and the closure history are in runs/, and the committed hand-off views in views/.
