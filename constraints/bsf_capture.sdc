# ----------------------------------------------------------------------
# bsf_capture.sdc: at-speed scan capture constraints
# ----------------------------------------------------------------------

# ---- core_clk --------------------------------------------------------

set_units -time ps -capacitance fF

create_clock -name core_clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# The capture edges of launch-off-capture are functional edges with scan_en
# low, so capture is timed as the functional paths at the core rate.
set_case_analysis 0 [get_ports scan_en]

# ---- interfaces ------------------------------------------------------

set port_clock core_clk
source [file join [file dirname [info script]] bsf_interface.sdc]
