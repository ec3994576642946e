# Lunette-BSF

Lunette-BSF is the bucket-sort front end of a multi-scalar-multiplication engine: one flat hard macro on ASAP7 at 1.0 GHz, placed eight times on the die between the scalar fetch unit (north) and the bucket adder array (south). It recodes each 255-bit scalar into 22 signed 12-bit window digits, sorts the points of two windows per pass into 2,048 buckets with three 2048x39 and four 256x64 SRAMs, and streams the sorted entries south on two 40-bit lanes, keeping two entries of one bucket at least 48 pipeline steps apart. Setup closes at SS with a 7% aging derate on top of 5% OCV, for a ten-year life at full load.

The design is **not signed off**. The table below gives each target against the latest measured figure.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, mean pass interval | 6,200 cycles | not yet run | |
| Setup at SS aged | WNS >= 0 | not yet run | |

## Use

The project needs the tools of the machine image: Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, and the `signoff` command, which is the project's sign-off. The ASAP7 platform is used in place from `$FLOW_HOME/platforms/asap7`.

The test command, which CI runs through `.ci/run`, is:

    make ci

`make signoff` rebuilds every result from a clean checkout to GDS and runs the sign-off and the project's own checks.

## Documents

- doc/plan.rst: the specification, with floorplan, clocking and budgets
- doc/interface.rst: ports, protocol and reset
- doc/design_review.rst: review findings and the tests that cover them
- runs/: run records, the runs table and the layout picture
