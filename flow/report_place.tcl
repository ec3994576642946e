# ----------------------------------------------------------------------
# report_place.tcl: placed timing at SS with aging
# ----------------------------------------------------------------------

source flow/load.tcl

load_stage 3_3_place ss
read_sdc $sdc_flow
estimate_parasitics -placement
set reports $build_dir/reports

# ---- constraints -----------------------------------------------------

check_constrained $reports/placed_check_setup.txt

# ---- timing ----------------------------------------------------------

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/placed_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/placed_hold_paths.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -format end > $reports/placed_setup_ends.txt
report_check_types -max_slew -max_capacitance -violators > $reports/placed_electrical.txt

# ---- summary ---------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set cells 0
set slvt  0
set flops 0
set gates 0
set area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    switch -glob [$master getName] {
        *_ASAP7_75t_SL { incr slvt }
    }
    switch -glob [$master getName] {
        SDFH*          { incr flops }
        ICG*           { incr gates }
    }
}

write_report placed_summary.txt [list \
    [format "setup WNS, SS aged          %10.1f ps" [sta::worst_slack -max]] \
    [format "setup TNS, SS aged          %10.1f ps" [sta::total_negative_slack -max]] \
    [format "hold WNS, SS aged           %10.1f ps" [sta::worst_slack -min]] \
    [format "standard cells, no taps     %10d" $cells] \
    [format "scan flops                  %10d" $flops] \
    [format "clock gates                 %10d" $gates] \
    [format "standard cell area          %10.1f um2" $area] \
    [format "SLVT share                  %10.3f" [expr {double($slvt) / $cells}]]]
