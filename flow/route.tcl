# ----------------------------------------------------------------------
# route.tcl: global and detailed routing with antenna check
# ----------------------------------------------------------------------

source flow/load.tcl
source flow/settings_route.tcl

# The global step ends at 5_1_grt, so that congestion is judged before the
# long detailed step, which starts from it in a session of its own.
set route_step [expr {[info exists ::env(BSF_ROUTE_STEP)] ? $::env(BSF_ROUTE_STEP) : "global"}]
set reports    $build_dir/reports

proc save_picture {file options} {
    global build_dir picture_width
    save_image -width $picture_width {*}$options $build_dir/reports/$file
}

if {$route_step eq "global"} {

    load_repair_stage 4_cts
    set ::clock_tree_built 1
    read_sdc $sdc_flow
    set_dont_use $timing_dont_use

    # ---- global route ------------------------------------------------

    foreach {layer adjustment} $grt_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }

    # The tree's root nets carry a double-spacing rule. With it the
    # incremental router stopped inside repair_timing with GRT-0228 (an edge
    # usage of 65535), so the rule is taken off before routing.
    set ndr_nets 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
            incr ndr_nets
        }
    }
    puts "route: non-default rule taken off $ndr_nets nets"
    pin_access

    # Overflow stops the stage once the congestion report and picture exist
    set failed [catch {
        global_route \
            -congestion_iterations  $grt_iterations \
            -congestion_report_file $reports/grt_congestion.rpt \
            -verbose
    } message]
    save_picture grt_congestion.png {
        -display_option {{Nets/Power} false}
        -display_option {{Nets/Ground} false}
        -display_option {{Heat Maps/Routing Congestion} true}}
    if {$failed} {
        write_db $build_dir/5_1_grt_failed.odb
        error "global route overflows: $message"
    }

    # ---- timing at global route --------------------------------------

    estimate_parasitics -global_routing
    set hold_before  [sta::worst_slack -min]
    set setup_before [sta::worst_slack -max]
    report_checks -path_delay max -group_path_count $report_paths -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 1 > $reports/grt_setup_paths_before.txt

    # Buffer removal and cloning inside the incremental router preceded a
    # GRT-0228 stop (edge usage 65535) in the hold repair of trial ctsA.
    # Slew, setup and then hold are repaired on the routed wires' estimates,
    # before the long detailed route. The router follows the changes, so
    # the clock nets keep their routes: routed again from the start, they
    # moved hold from -36 to -84 ps (run R4b). The incremental end runs no
    # congestion iterations and stops on any edge at capacity (GRT-0116)
    # without -allow_congestion; the overflow is still reported below.
    global_route -start_incremental
    repair_design -slew_margin $slew_margin_pct -cap_margin $cap_margin_pct
    if {$setup_repair} {
        repair_timing -setup -setup_margin $setup_margin_ps -skip_buffer_removal -skip_gate_cloning
    }
    set hold_added [repair_hold func]
    repair_design -slew_margin $slew_margin_pct -cap_margin $cap_margin_pct
    detailed_placement -max_displacement $place_displacement
    check_placement -verbose
    global_route -end_incremental -allow_congestion -congestion_report_file $reports/grt_congestion_repair.rpt
    estimate_parasitics -global_routing

    set congested 0
    if {[file exists $reports/grt_congestion_repair.rpt]} {
        set handle [open $reports/grt_congestion_repair.rpt]
        set congested [regexp -all {violation type} [read $handle]]
        close $handle
    }

    report_checks -path_delay max -group_path_count $report_paths -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 1 > $reports/grt_setup_paths.txt
    report_checks -path_delay min -group_path_count $report_paths -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 1 > $reports/grt_hold_paths.txt
    write_report grt_summary.txt [list \
        [format "congested regions, repaired   %10d" $congested] \
        [format "setup WNS before repair       %10.1f ps" $setup_before] \
        [format "hold WNS before repair        %10.1f ps" $hold_before] \
        [format "hold buffers added            %10d" $hold_added] \
        [format "setup WNS, func, SS aged      %10.1f ps" [sta::worst_slack -max]] \
        [format "setup TNS, func, SS aged      %10.1f ps" [sta::total_negative_slack -max]] \
        [format "hold WNS, func, SS and FF     %10.1f ps" [sta::worst_slack -min]]]
    write_report grt_hold_cells.txt [lmap {cause count} [hold_cell_causes] {format "hold cells, %-18s %10d" $cause $count}]

    save_stage 5_1_grt
    exit
}

# ---- detailed route --------------------------------------------------

load_stage 5_1_grt ss
if {![grt::have_routes]} {
    error "5_1_grt holds no global route"
}

# The layer range is the one that set_routing_layers gave the global route
detailed_route \
    -output_drc           $reports/route_drc.rpt \
    -output_maze          $build_dir/route_maze.log \
    -droute_end_iter      $drt_end_iteration \
    -drc_report_iter_step 10 \
    -verbose              1

# ---- checks ----------------------------------------------------------

# ASAP7's technology LEF has no antenna rules, so the check is expected to
# find nothing; it runs so that a kit with rules would be caught
check_antennas -report_file $reports/route_antennas.rpt
set antennas   [ant::antenna_violation_count]
set violations [drt::detailed_route_num_drvs]

set unrouted 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        incr unrouted
    }
}

write_report route_summary.txt [list \
    [format "router violations             %10d" $violations] \
    [format "signal nets without wires     %10d" $unrouted] \
    [format "antenna violations            %10d" $antennas]]

# What the router leaves is judged at sign-off, so the flow goes on to the
# GDS with it and the summary says so
save_stage 5_2_route
if {$violations > 0 || $unrouted > 0 || $antennas > 0} {
    puts "route: left $violations violations, $unrouted unrouted nets and $antennas antenna violations"
}
