# ----------------------------------------------------------------------
# finish.tcl: fill, final database, DEF, netlist and picture
# ----------------------------------------------------------------------

source flow/load.tcl
source flow/settings_route.tcl

load_stage 5_2_route ss
set block [ord::get_db_block]

# ---- fill ------------------------------------------------------------

filler_placement $fill_masters
global_connect
check_placement -verbose -report_file_name $build_dir/reports/final_check_placement.rpt

# Every row must be covered from end to end by cells, taps and fill
set dbu       [$block getDefUnits]
set row_area  0
set cell_area 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set unfilled [expr {($row_area - $cell_area) / ($dbu * $dbu)}]
set fill 0
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        incr fill
    }
}
write_report final_fill.txt [list \
    [format "fill cells                    %10d" $fill] \
    [format "row area left unfilled        %10.3f um2" $unfilled]]
if {$unfilled > 0.001} {
    error [format "%.3f um2 of the rows is left unfilled" $unfilled]
}

# ---- database, DEF and netlist ---------------------------------------

save_stage 6_final
write_def $build_dir/6_final.def
write_verilog -remove_cells [concat $fill_masters $fp_tap_master] $build_dir/6_final.v

# ---- picture ---------------------------------------------------------

save_image -width $picture_width \
    -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} \
    $build_dir/reports/final_layout.png
