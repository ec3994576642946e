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

# Outline fixed at RTL freeze: die 389.934 x 99.630 um, from 53% starting
# utilization at 4:1
[[goal]]
figure = "die_area_um2"
max    = 38850
