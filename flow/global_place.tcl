# ----------------------------------------------------------------------
# global_place.tcl: timing-driven global placement
# ----------------------------------------------------------------------

source flow/load.tcl

load_stage 2_3_scan ss
read_sdc $sdc_flow

set_dont_use $repair_dont_use

# ---- placement -------------------------------------------------------

global_placement \
    -density $place_density \
    -timing_driven \
    -routability_driven

estimate_parasitics -placement
report_design_area
report_wns
report_tns

save_stage 3_1_global_place
