# ----------------------------------------------------------------------
# place.tcl: electrical repair and detailed placement
# ----------------------------------------------------------------------

source flow/load.tcl

load_stage 3_2_scan_stitch ss
read_sdc $sdc_flow
set_dont_use $repair_dont_use

# ---- repair ----------------------------------------------------------

# Synthesis leaves one tie cell a module; each load gets its own beside it
foreach tie [list $synth_tie_low $synth_tie_high] {
    repair_tie_fanout [join $tie /]
}

estimate_parasitics -placement
repair_design
report_design_area

# ---- legalization ----------------------------------------------------

# Repair buffers on the north inputs land over the digit buffer, more than
# 27 um from a free site, so the search reaches 40 um
detailed_placement -max_displacement {50 40}
optimize_mirroring

# Legalization lengthens some wires past the slew limit, so one more round
estimate_parasitics -placement
repair_design
detailed_placement -max_displacement {50 40}

# The pin channels hold taps, which check_placement counts as off-row under
# a hard blockage. Logic has been kept out by now, so the channels turn soft
# and stay open for hold buffers.
foreach blockage [[ord::get_db_block] getBlockages] {
    $blockage setSoft
}
check_placement -verbose -report_file_name $build_dir/reports/check_placement.rpt

save_stage 3_3_place
write_verilog $build_dir/3_3_place.v
