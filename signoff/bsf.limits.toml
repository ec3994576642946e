# ----------------------------------------------------------------------
# bsf.limits.toml: Lunette-BSF sign-off limits
# ----------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 100000                      # ceiling, twice the planned 50,000

[limits]
ir_drop_pct   = 3
clock_slew_ps = 50

[timing]
max_slew_ns = 0.090

# ---- clocks ------------------------------------------------------------

[[timing.clock]]
name           = "core_clk"
modes          = ["func", "capture"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.030]

# ---- ports -------------------------------------------------------------

# south edge, bucket adder array
[[timing.port]]
name      = "m_axis*"
modes     = ["func", "capture", "shift"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# north edge scalar stream, west edge clock, reset and scan
[[timing.port]]
name      = "*"
modes     = ["func", "capture", "shift"]
input_ns  = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# ---- layout and power --------------------------------------------------

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_2048x39 = 5.0
macro_mw.fakeram_256x64   = 3.0

# ---- goals -------------------------------------------------------------

[[goal]]
figure = "bench_pass_cycles"
max    = 6200

# Outline fixed at RTL freeze from 53% starting utilization: a 4:1
# rectangle with its long edges north and south, 394.2 x 98.55 um, the
# largest 4:1 die on the 0.054 um site and 0.27 um row grid within the
# frozen area
[[goal]]
figure = "die_area_um2"
max    = 38850

[[goal]]
figure = "die_width_um"
min    = 394.19
max    = 394.21

[[goal]]
figure = "die_height_um"
min    = 98.54
max    = 98.56
