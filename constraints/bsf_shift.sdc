# ----------------------------------------------------------------------
# bsf_shift.sdc: scan shift constraints
# ----------------------------------------------------------------------

# ---- scan_clk --------------------------------------------------------

set_units -time ps -capacitance fF

create_clock -name scan_clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold  8  [get_clocks scan_clk]

# scan_en has no case analysis here. It is timed as a west input, so the
# paths behind the clock gates keep their shift timing and hold repair.

# ---- interfaces ------------------------------------------------------

set port_clock scan_clk
source [file join [file dirname [info script]] bsf_interface.sdc]
