# ----------------------------------------------------------------------
# route.tcl: global and detailed routing with antenna check
# ----------------------------------------------------------------------

source flow/load.tcl
source flow/settings_route.tcl
source flow/clock_guides.tcl

# The global step ends at 5_1_grt, so that congestion is judged before the
# long detailed step. The clock step routes the upper clock nets alone and
# ends at 5_2_clock; the detailed step routes every other net around them.
# Each step runs in a session of its own.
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

# ---- upper clock nets ------------------------------------------------

# The detailed router leaves the clock layer range of the global route on
# parts of some upper clock nets, and lifted guides did not hold it there
# ("Closure runs after R5", section 8). So these nets are routed first and alone,
# with M2 to M4 closed by obstructions everywhere but in windows around
# their pins: from a pin the router can only climb to the clock layers.
# A net that still leaves the range, through another net's window, loses
# its wire and is routed again in a repair pass, whose windows are those
# of the nets being routed again, and whose other openings are the kept
# nets' own lower wire. The obstructions go before the database is saved.
# The router's own schedule kept more nets on the layers than the ECO's
# stepped one: 44 against 59 nets off after pass 1 on S2's global route.
if {$route_step eq "clock"} {

    load_stage 5_1_grt ss
    set block   [ord::get_db_block]
    set dbu     [$block getDefUnits]
    set allowed [clock_layer_names]
    set reach   [expr {int(round($clock_guide_reach_um * $dbu))}]
    if {[llength [$block getObstructions]] > 0} {
        error "route: 5_1_grt already holds routing obstructions"
    }

    # Every other net's guides wait in a file for the detailed step
    write_guides $build_dir/5_1_grt.guide
    set upper [upper_clock_nets]
    set names [dict create]
    foreach net $upper {
        dict set names [$net getName] 1
    }
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $names [$net getName]]} continue
        foreach guide [$net getGuides] {
            odb::dbGuide_destroy $guide
        }
    }
    set lifted 0
    foreach net $upper {
        incr lifted [lift_clock_guides $net $allowed $reach]
    }

    # Each pass routes its nets in one call: pass 1 every upper net, a
    # later pass the nets still off, which lose their wires first while the
    # other nets keep theirs
    set side     [expr {int(round($clock_opening_side_um * $dbu))}]
    set end      [expr {int(round($clock_opening_end_um * $dbu))}]
    set to_route $upper
    set lines    {}
    for {set pass 1} {$pass <= $clock_route_passes && [llength $to_route] > 0} {incr pass} {
        set routing [dict create]
        foreach net $to_route {
            dict set routing [$net getName] 1
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        set kept {}
        foreach net $upper {
            if {![dict exists $routing [$net getName]]} {
                lappend kept {*}[lower_wire_boxes $net $allowed $side $end]
            }
        }
        set closed {}
        foreach {layers window} [list $clock_window_layers \
                                     [expr {$pass == 1 ? $clock_window_um : $clock_repair_window_um}] \
                                     $clock_pad_layers $clock_pad_window_um] {
            set margin [expr {int(round($window * $dbu))}]
            lappend closed {*}[close_outside [pin_windows $to_route $margin] $kept $layers]
        }
        set start [clock seconds]
        # Pin access comes from the global step (pin_access there); run
        # again here it would meet the obstructions
        detailed_route \
            -output_drc  $reports/clock_route_drc_$pass.rpt \
            -no_pin_access \
            -verbose     1
        set violations [drt::detailed_route_num_drvs]
        foreach obstruction $closed {
            odb::dbObstruction_destroy $obstruction
        }
        set still    {}
        set off_um   0.0
        set unrouted 0
        foreach net $to_route {
            if {[$net getWire] eq "NULL"} {
                incr unrouted
                lappend still $net
                continue
            }
            set off [wire_off_layers $net $allowed $reach]
            if {$off > 0} {
                lappend still $net
                set off_um [expr {$off_um + $off / double($dbu)}]
            }
        }
        lappend lines [format "pass %d: %4d nets, %6d obstructions, %5.1f min, %3d violations, %4d nets off (%.1f um), %d without wire" \
            $pass [llength $to_route] [llength $closed] [expr {([clock seconds] - $start) / 60.0}] \
            $violations [expr {[llength $still] - $unrouted}] $off_um $unrouted]
        puts "route: [lindex $lines end]"
        set to_route $still
    }
    set off_nets 0
    set off_um   0.0
    foreach net $upper {
        set off [wire_off_layers $net $allowed $reach]
        if {$off > 0} {
            incr off_nets
            set off_um [expr {$off_um + $off / double($dbu)}]
        }
    }
    lappend lines [format "upper clock nets off at the end %4d (%.1f um)" $off_nets $off_um]
    write_report clock_route_summary.txt [list \
        [format "upper clock nets              %10d" [llength $upper]] \
        [format "guide gcells lifted           %10d" $lifted] \
        {*}$lines]
    save_stage 5_2_clock
    exit
}

# ---- detailed route --------------------------------------------------

# The clock step's database, with every net's guides of the global route
load_stage 5_2_clock ss
set block [ord::get_db_block]
foreach net [$block getNets] {
    foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
    }
}
read_guides $build_dir/5_1_grt.guide
set guided 0
foreach net [$block getNets] {
    if {[llength [$net getGuides]] > 0} {
        incr guided
    }
}
if {$guided == 0} {
    error "route: no guides read from $build_dir/5_1_grt.guide"
}

# The layer range is the one that set_routing_layers gave the global
# route. The upper clock nets keep their wires unless a violation makes
# the router rip them up.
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
