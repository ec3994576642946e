# ----------------------------------------------------------------------
# unconstrained_endpoint.tcl: clocks without port budgets
# ----------------------------------------------------------------------

source flow/load.tcl

load_stage 3_3_place ss

# Only the clock is defined, so every port path is unconstrained and
# check_constrained must stop the session
set_units -time ps -capacitance fF
create_clock -name core_clk -period 1000 [get_ports clk]
check_constrained $build_dir/reports/case_unconstrained.txt
