# ----------------------------------------------------------------------
# eco.tcl: setup and hold repair on the routed database
# ----------------------------------------------------------------------

source flow/load.tcl
source flow/settings_route.tcl

set reports $build_dir/reports

load_repair_stage 5_2_route
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $sdc_flow
set_dont_use $repair_dont_use

# The platform gives M8 and M9 no resistance (PSM-0021)
foreach {layer resistance} $upper_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance
}

# One extraction serves both corners, as in the views stage
proc extract_routed {spef} {
    global rcx_rules
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $spef
    read_spef -corner ss $spef
    read_spef -corner ff $spef
}

# Known to fail: after the wire clean-up the detailed route of run R5
# restarted the whole block (630,785 guides, 705,306 violations in its
# first pass), and detailed_placement had moved 544 cells that the repair
# did not touch.

# ---- timing before the repair ----------------------------------------

extract_routed $build_dir/5_3_eco_before.spef
set setup_before [sta::worst_slack -max]
set tns_before   [sta::total_negative_slack -max]
set hold_before  [sta::worst_slack -min]
report_checks -path_delay max -group_path_count $report_paths -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/eco_setup_paths_before.txt
report_checks -path_delay min -group_path_count $report_paths -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/eco_hold_paths_before.txt

# ---- repair ----------------------------------------------------------

set placed [dict create]
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Buffer removal, pin swaps and cloning would change nets whose cells stay
# put, which the wire clean-up below would miss, so they are left out. The
# resizer estimates the nets that it changes from placement: from the
# incremental router's routes it stopped with RSZ-0074 on a routed net.
global_route -start_incremental
estimate_parasitics -placement
read_spef -corner ss $build_dir/5_3_eco_before.spef
read_spef -corner ff $build_dir/5_3_eco_before.spef
if {$setup_repair} {
    repair_timing -setup -setup_margin $setup_margin_ps \
        -skip_buffer_removal -skip_pin_swap -skip_gate_cloning
}
set hold_added [repair_hold func]
detailed_placement -max_displacement $place_displacement
check_placement -verbose

# Every net of a new, resized or moved cell loses its wires and is routed
# again from the incremental global route
set changed 0
set nets    [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now  [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $placed $name] && [dict get $placed $name] eq $now} continue
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] $net
        }
    }
}
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: $changed cells new, resized or moved, [dict size $nets] nets to route again"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

detailed_route \
    -output_drc           $reports/eco_drc.rpt \
    -droute_end_iter      $drt_end_iteration \
    -verbose              1
set violations [drt::detailed_route_num_drvs]

# ---- timing after the repair -----------------------------------------

extract_routed $build_dir/5_3_eco.spef
report_checks -path_delay max -group_path_count $report_paths -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/eco_setup_paths.txt
report_checks -path_delay min -group_path_count $report_paths -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/eco_hold_paths.txt
write_report eco_summary.txt [list \
    [format "cells new, resized or moved   %10d" $changed] \
    [format "nets routed again             %10d" [dict size $nets]] \
    [format "hold buffers added            %10d" $hold_added] \
    [format "router violations             %10d" $violations] \
    [format "setup WNS before, SS aged     %10.1f ps" $setup_before] \
    [format "setup TNS before, SS aged     %10.1f ps" $tns_before] \
    [format "hold WNS before, SS and FF    %10.1f ps" $hold_before] \
    [format "setup WNS after, SS aged      %10.1f ps" [sta::worst_slack -max]] \
    [format "setup TNS after, SS aged      %10.1f ps" [sta::total_negative_slack -max]] \
    [format "hold WNS after, SS and FF     %10.1f ps" [sta::worst_slack -min]]]

save_stage 5_3_eco
