# ----------------------------------------------------------------------
# bsf_interface.sdc: port, derate and slew constraints for every mode
# ----------------------------------------------------------------------

# ---- corner selection ------------------------------------------------

# Sign-off names the corner's role; the flow sets bsf_corner_role itself.
if {[info exists ::SIGNOFF_ROLE]} {
    set corner_role $::SIGNOFF_ROLE
} elseif {[info exists ::env(SIGNOFF_ROLE)]} {
    set corner_role $::env(SIGNOFF_ROLE)
} elseif {[info exists ::bsf_corner_role]} {
    set corner_role $::bsf_corner_role
} else {
    error "bsf_interface.sdc: no corner role (SIGNOFF_ROLE or bsf_corner_role)"
}
if {$corner_role ni {slow typical fast}} {
    error "bsf_interface.sdc: unknown corner role '$corner_role'"
}

# ---- drivers and loads -----------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ---- slew limits -----------------------------------------------------

set_max_transition 90 [current_design]
set_max_transition -clock_path 50 [all_clocks]

# ---- derates ---------------------------------------------------------

# Late cell delay at SS carries 5% OCV times 7% end-of-life aging (1.05 x
# 1.07), on data and clock paths alike.
set cell_late [expr {$corner_role eq "slow" ? 1.124 : 1.05}]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay $cell_late
set_timing_derate -late  -net_delay  1.05

# The SRAMs have a typical view only, so they take 10% each way, and the
# aging factor on top at SS.
set sram_late [expr {$corner_role eq "slow" ? 1.177 : 1.10}]
set_timing_derate -early -cell_delay 0.90       [get_lib_cells */fakeram*]
set_timing_derate -late  -cell_delay $sram_late [get_lib_cells */fakeram*]

# ---- port budgets ----------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $port_clock]

# north: scalar stream
set north_inputs  [get_ports {s_axis_tdata[*] s_axis_tuser s_axis_tvalid}]
set north_outputs [get_ports s_axis_tready]
set_input_delay  {*}$outside -min 0   $north_inputs
set_input_delay  {*}$outside -max 400 $north_inputs
set_output_delay {*}$outside -min 0   $north_outputs
set_output_delay {*}$outside -max 400 $north_outputs

# south: output lanes
set south_inputs  [get_ports {m_axis0_tready m_axis1_tready}]
set south_outputs [get_ports {m_axis0_tdata[*] m_axis0_tlast m_axis0_tvalid m_axis1_tdata[*] m_axis1_tlast m_axis1_tvalid}]
set_input_delay  {*}$outside -min 0   $south_inputs
set_input_delay  {*}$outside -max 450 $south_inputs
set_output_delay {*}$outside -min 0   $south_outputs
set_output_delay {*}$outside -max 450 $south_outputs

# west: reset and scan
set west_inputs   [get_ports {rst_n scan_en scan_in[*]}]
set west_outputs  [get_ports {scan_out[*]}]
set_input_delay  {*}$outside -min 0   $west_inputs
set_input_delay  {*}$outside -max 400 $west_inputs
set_output_delay {*}$outside -min 0   $west_outputs
set_output_delay {*}$outside -max 400 $west_outputs
