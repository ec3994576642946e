# ----------------------------------------------------------------------
# sdc_unmatched.tcl: a constraint that matches nothing
# ----------------------------------------------------------------------

source flow/load.tcl

load_stage 3_3_place ss
read_sdc $sdc_flow

# A port name from an older interface; the flow's log scan must stop on it
set_input_delay -clock core_clk -max 400 [get_ports s_axis_tkeep]
