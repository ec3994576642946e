# Lunette-BSF

Lunette-BSF is the bucket-sort front end of a multi-scalar-multiplication engine: one flat hard macro on ASAP7 at 1.0 GHz, placed eight times on the die between the scalar fetch unit (north) and the bucket adder array (south). It recodes each 255-bit scalar into 22 signed 12-bit window digits, sorts the points of two windows per pass into 2,048 buckets with three 2048x39 and four 256x64 SRAMs, and streams the sorted entries south on two 40-bit lanes, keeping two entries of one bucket at least 48 adder pipeline steps apart. Setup closes at SS with a 7% aging derate on top of 5% OCV, for a ten-year life at full load.

![Routed layout, run R5](runs/layout.png)

The picture shows the final database of run R5 (commit 6c5f108): the digit buffer flush north with the scalar pins crossing it, the two index lists flush south with the output gap between them, and the four count banks standing in the middle band.

The design is **not signed off**. The RTL was frozen at commit a644877, with the core fixed at 387.234 x 96.930 um (die 389.934 x 99.630 um, 38,849 um2); three changes have followed it, each with its reason in the plan (section 6.1). Run R5 is the first routed layout: it routes with no violation, and the full sign-off run on it ends SIGNOFF OPEN (commit 10544f5): 26 checks pass, and setup at SS, the clock slew and port skew, and data slew stay open, each item listed in `signoff/pending`. The table gives each target against the latest measured figure and the run that measured it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, mean pass interval (`pass_cycles`) | at most 6,200 cycles | 5,982 | sign-off bench, commit 6c5f108 |
| Interval after the window 20/21 pass | none (recorded conflict) | 15,239 | sign-off bench, commit 6c5f108 |
| Setup at SS aged, routed, func and capture | WNS at least 0 | -44.6 ps, TNS -1,415 ps, 89 endpoints (missed) | R5 sign-off, commit 6c5f108 |
| Setup at TT and FF, and in shift mode | WNS at least 0 | +164.4 ps (TT), +245.4 ps (FF), +55.7 ps (shift, SS) | R5 sign-off, commit 6c5f108 |
| Hold, every mode and corner | WNS at least 0 | +9.5 ps | R5 sign-off, commit 6c5f108 |
| Router violations, DRC and LVS | none | 0; DRC and LVS passed | R5 sign-off, commit 6c5f108 |
| Instances, routed | about 50,000 | 60,390 (53,168 before the tree) | R5, commit 6c5f108 |
| Starting utilization | 53% | 53.0% | P2, commit a644877 |
| SLVT share | at most 35% | 0% | own check on R5 |
| Clock slew | at most 50 ps | 117.7 ps at SS, 110.8 ps at TT (missed) | own check and sign-off on R5 |
| Clock insertion delay and skew at SS, registers | none | 475.2 to 581.9 ps, skew 106.7 ps | own check on R5 |
| Port register skew to the mean arrival | at most 50 ps | 52.4 ps (missed) | R5 sign-off, commit 6c5f108 |
| Clock nets above the leaf level on M5 to M7 | full compliance | 69 of 687 nets off by 353.7 um in all (missed) | own check on R5 |
| Static IR drop | at most 3% per rail | passed | R5 sign-off, commit 6c5f108 |
| Power, workload | none | 66.2 mW | R5 sign-off, commit 6c5f108 |
| Bench mutants caught | 26 of 30 and 14 of 20 | 27 of 30 and 19 of 20 | R5 sign-off, commit 6c5f108 |
| RTL coverage | 90% of lines and branches | 99.4% and 99.3% | CI, commit 6c5f108 |
| Four-state reset simulation, RTL and synthesized netlist | no unknown control output | passed | own check on R5 |
| Scan shift through all eight chains | every chain shifts | passed (placed netlist) | own check on R5 |
| Gate-level bench, synthesized and final netlist | passes | passed | R5 sign-off, commit 6c5f108 |

Window 21 holds only scalar bits 254 to 252 plus a carry, so its entries fall in 8 buckets, and at one transfer per bucket every 48 cycles its drain takes over 13,000 cycles. The interval after the window 20/21 pass therefore misses the per-pass bound of 6,200 cycles, and the throughput figure is the mean over a full 11-pass batch. The plan records this conflict between the throughput requirement and the spacing rule (section 3.6).

## Open items

- Setup misses by 44.6 ps at SS on 89 port paths (`m_axis0_tready` into the hold timeline, `s_axis_tvalid` into the configuration registers). With about 500 ps of insertion delay, the 5% early and 12.4% late clock derates put the capture registers some 85 ps ahead of the ports' reference, and each port path starts with a hold delay cell that the 0 ps minimum input budget calls for. A shorter, later-branching tree is the fix in view.
- The clock slew misses 50 ps: the tree builder hangs a few registers on a leaf buffer up to 150 um away (`u_recoder.stage1_raw1[1]`, `u_ingress.scalar[6]`), and upper-level buffers drive up to 14 leaf buffers. A finer H-tree cut the slew but lost about 100 ps of setup to the derates (runs R4 and R4b). Moving the three farthest sinks to their nearest leaf buffer of the same clock after the tree (trial R6, clock-tree stage only, on R5's placement) cut the worst tree slew at placement estimates from 225.4 to 104.3 ps but left hold at -15.8 ps after repair, so it is not in the flow.
- Data slew exceeds 90 ps at 146 pins at SS: the clock pins above, hold delay cells and clock-gate scan enables.
- The port registers under the scalar register's clock gate sit up to 52.4 ps from the mean arrival, against 50 ps.
- 69 upper clock nets leave M5 to M7 for 353.7 um in all: the layer range binds global routing only.
- No ECO repairs the routed database yet. The stage `flow/eco.tcl` (`make eco`, outside the chain to the GDS) was tried on R5: its repair and hold fixes ran, but after the wire clean-up its detailed route restarted the whole block with 705,306 violations, and the run was stopped.
- The own clock-slew and cell-report scripts timed their extraction without reading it back until commit 5bdd100, so their first run on R5 passed the clock slew at 38.5 ps. They now agree with sign-off.

## Use

The project needs the tools of the machine image: Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, and the `signoff` command, which is the project's sign-off. The ASAP7 platform is used in place from `$FLOW_HOME/platforms/asap7`, and nothing of the kit is copied into the repository.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the bench, coverage and mutants through `signoff`, the flow through placement with its own stops, the floorplan and scan rule check with its failing case, and `signoff run --early` on the placed database. `make signoff` rebuilds every result from a clean checkout to GDS and runs the whole sign-off and the project's own checks. The flow uses 8 threads (`NUM_THREADS`), and a given thread count repeats exactly.

## Documents

The documents are in doc/: the Lunette-BSF plan (the specification, with floorplan, clocking and budgets), the Lunette-BSF interface (ports, protocol and reset) and the Lunette-BSF design review (findings and the tests that cover them). The run records and the runs table are in runs/.
