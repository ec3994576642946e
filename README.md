# Lunette-BSF

Lunette-BSF is the bucket-sort front end of a multi-scalar-multiplication engine: one flat hard macro on ASAP7 at 1.0 GHz, placed eight times on the die between the scalar fetch unit (north) and the bucket adder array (south). It recodes each 255-bit scalar into 22 signed 12-bit window digits, sorts the points of two windows per pass into 2,048 buckets with three 2048x39 and four 256x64 SRAMs, and streams the sorted entries south on two 40-bit lanes, keeping two entries of one bucket at least 48 adder pipeline steps apart. Setup closes at SS with a 7% aging derate on top of 5% OCV, for a ten-year life at full load.

![Floorplan and macros after the clock tree, run C1](runs/layout.png)

The picture shows the clock-tree database of run C1 (commit daaad60): the digit buffer flush north, the two index lists flush south with the output gap between them, the four count banks standing in the middle band, and the hold-buffer channels along the strips' pin edges.

The design is **not signed off**. The RTL is frozen at commit a644877, with the core fixed at 387.234 x 96.930 um (die 389.934 x 99.630 um, 38,849 um2). No routed layout exists yet: global routing stopped in pin access on the rotated 2048x39 strips (run C1), which a run-time strip abstract and a pin-track alignment now clear in trials (run P3), but the design has not been routed since, so every layout and sign-off timing figure below is still open, and no full sign-off run has been made. The table gives each target against the latest measured figure and the run that measured it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, mean pass interval (`pass_cycles`) | at most 6,200 cycles | 5,982 | bench workload, commit a644877 |
| Interval after the window 20/21 pass | none (recorded conflict) | 15,239 | bench workload, commit a644877 |
| Setup at SS aged, placed, ideal clocks | WNS at least 0 | -43.5 ps, TNS -1,422 ps (+9.7 ps before the strip fix, P2) | P3, commit 30d5a1a |
| Hold at SS, placed, ideal clocks | WNS at least 0 | +25.2 ps | P3, commit 30d5a1a |
| Setup and hold after routing, every mode and corner | slack at least 0 | not run | |
| Instances, scan-stitched, before the clock tree | about 50,000 | 51,961 | P3, commit 30d5a1a |
| Starting utilization | 53% | 53.0% | P2, commit a644877 |
| SLVT share | at most 35% | 0% (placed) | P2, commit a644877 |
| Clock slew at SS, after the tree, placement estimates | at most 50 ps | 113.6 ps (missed) | C1, commit e8c92fb |
| Setup and hold after the tree, placement estimates | slack at least 0 | setup -3.1 ps, hold +4.1 ps | C1, commit e8c92fb |
| Clock nets above the leaf level on M5 to M7 | full compliance | not run | |
| Static IR drop | at most 3% per rail | not run | |
| Bench mutants caught | 26 of 30 and 14 of 20 | 27 of 30 and 19 of 20 | bench run, commit 54eebac |
| RTL coverage | 90% of lines and branches | passed | CI, commit 352d582 |
| Four-state reset simulation, RTL | no unknown control output | passed | own check, commit 68f4162 |
| Four-state reset simulation, synthesized netlist | no unknown control output | failed from edge 440 | own check, commit daaad60 |
| Scan shift through all eight chains | every chain shifts | passed (placed netlist) | own check, commit 68f4162 |

Window 21 holds only scalar bits 254 to 252 plus a carry, so its entries fall in 8 buckets, and at one transfer per bucket every 48 cycles its drain takes over 13,000 cycles. The interval after the window 20/21 pass therefore misses the per-pass bound of 6,200 cycles, and the throughput figure is the mean over a full 11-pass batch. The plan records this conflict between the throughput requirement and the spacing rule (section 3.6).

## Open items

- Global routing stopped with DRT-0073 (no access point) on the rotated 2048x39 strips (run C1). The cause is the kit abstract's M4 obstruction and rails at the pin edge, and the fix is a run-time abstract whose obstruction and rails start 96 nm behind the edge, with the strips moved onto the M5 tracks (run P3). It has passed pin access, global routing and one detailed-route iteration in trials only. The 96 nm band is open to M4 wires in the abstract, which the real macro may not allow.
- Placement setup moved to -43.5 ps with the macro moves of run P3 (worst paths from `s_axis_tuser`).
- The clock tree misses the 50 ps clock slew limit (113.6 ps at SS), and the clock gates sit about 250 ps earlier in the tree than the registers they feed.
- The four-state reset simulation of the synthesized netlist shows unknown control outputs once the first pass starts (edge 440). A trace of that run shows the first unknown in the ingress's next-state gates, where the never-reset `length_m1` and `position` registers meet the accept term that the state decode should mask. The RTL reads those registers only in the data phase, so this looks like gate-level X pessimism rather than a fault, but it is not proved, and the check stays failed and listed.
- No routed database exists, so the full sign-off (timing with extracted parasitics in every mode and corner, power, IR drop, DRC, LVS, equivalence, gate-level simulation) and the clock-layer and clock-slew scripts have not run.

## Use

The project needs the tools of the machine image: Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, and the `signoff` command, which is the project's sign-off. The ASAP7 platform is used in place from `$FLOW_HOME/platforms/asap7`, and nothing of the kit is copied into the repository.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the bench, coverage and mutants through `signoff`, the flow through placement with its own stops, the floorplan and scan rule check with its failing case, and `signoff run --early` on the placed database. `make signoff` rebuilds every result from a clean checkout to GDS and runs the whole sign-off and the project's own checks. The flow uses 8 threads (`NUM_THREADS`), and a given thread count repeats exactly.

## Documents

The documents are in doc/: the Lunette-BSF plan (the specification, with floorplan, clocking and budgets), the Lunette-BSF interface (ports, protocol and reset) and the Lunette-BSF design review (findings and the tests that cover them). The run records and the runs table are in runs/.
