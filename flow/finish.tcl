# ----------------------------------------------------------------------
# finish.tcl: fill, final database, DEF, netlist and picture
# ----------------------------------------------------------------------

source flow/load.tcl
source flow/settings_route.tcl

# The routed database comes from the ECO stage, which saves it before it
# extracts it in the same session: extraction re-encodes every routed
# wire, and a database saved after it streamed with 8 M2 wires missing
# from the GDS (release build, LVS).
load_repair_stage 5_3_eco
set block [ord::get_db_block]

# ---- data slew by threshold voltage ----------------------------------

# A few weak drivers on long routed nets exceed the 90 ps data limit at SS
# although global route's estimate passed them. Each such driver moves to
# its SLVT twin, which has the same footprint and pins, so no wire changes.
# A swap that takes hold below zero at SS or FF is undone.
set ::clock_tree_built 1
read_sdc $sdc_flow
read_spef -corner ss $build_dir/5_3_eco.spef
read_spef -corner ff $build_dir/5_3_eco.spef

proc slew_violators {} {
    global build_dir
    set report $build_dir/reports/final_slew_violators.txt
    report_check_types -max_slew -violators > $report
    set handle [open $report]
    set pins {}
    foreach line [split [read $handle] \n] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    close $handle
    return [lsort -unique $pins]
}

# Drivers are swapped from 95% of the limit: in run Z4 a BUFx2 that
# global placement had inserted (71.7 ps at the placement estimate) routed
# at 89.8 ps, and no stage after routing kept any headroom
set_max_transition [expr {0.95 * $tight_slew_data}] [current_design]

set swapped  0
set undone   0
set tried    {}
set hold_now [sta::worst_slack -min]
for {set pass 0} {$pass < 3} {incr pass} {
    set changed 0
    foreach name [slew_violators] {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        set net    [get_nets -of_objects $pin]
        set driver ""
        foreach load [get_pins -quiet -of_objects $net -filter "direction == output"] {
            set driver [get_cells -of_objects $load]
        }
        if {$driver eq "" || [get_full_name $driver] in $tried} continue
        lappend tried [get_full_name $driver]
        set master [get_property $driver ref_name]
        if {![regsub {_ASAP7_75t_[LR]$} $master {_ASAP7_75t_SL} twin]} continue
        if {[get_lib_cells -quiet */$twin] eq ""} continue
        replace_cell $driver $twin
        if {[sta::worst_slack -min] < min(0.0, $hold_now)} {
            replace_cell $driver $master
            incr undone
            continue
        }
        set hold_now [sta::worst_slack -min]
        incr changed
    }
    incr swapped $changed
    if {$changed == 0} break
}
set_max_transition $tight_slew_data [current_design]
set left [llength [slew_violators]]
write_report final_slew_swaps.txt [list \
    [format "drivers moved to SLVT          %10d" $swapped] \
    [format "swaps undone for hold          %10d" $undone] \
    [format "slew and cap violators left    %10d" $left] \
    [format "hold WNS, SS and FF            %10.1f ps" $hold_now]]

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
