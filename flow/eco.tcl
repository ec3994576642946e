# ----------------------------------------------------------------------
# eco.tcl: setup and hold repair on the routed database
# ----------------------------------------------------------------------

source flow/load.tcl
source flow/settings_route.tcl
source flow/clock_guides.tcl

set reports $build_dir/reports

# The routed database after the clock nets' fix passes (Makefile.route)
if {![info exists ::env(BSF_ECO_INPUT)]} {
    error "eco: BSF_ECO_INPUT names no routed database"
}
load_repair_stage $::env(BSF_ECO_INPUT)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $sdc_flow
set_dont_use $timing_dont_use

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

# The extractor rewrites the wire of every net in its own order, and the
# detailed router misreads such wires: with an extraction earlier in the
# session, its first pass on R5 had 718,172 violations at 60 %, against
# 1,353 at the end of the pass without. So the routed database is
# extracted in a session of its own, and after the route the database is
# saved before it is extracted.
set eco_step [expr {[info exists ::env(BSF_ECO_STEP)] ? $::env(BSF_ECO_STEP) : "repair"}]
if {$eco_step eq "extract"} {
    extract_routed $build_dir/5_3_eco_before.spef
    exit
}

proc report_timing_files {suffix} {
    global reports report_paths
    report_checks -path_delay max -group_path_count $report_paths -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 1 > $reports/eco_setup_paths$suffix.txt
    report_checks -path_delay min -group_path_count $report_paths -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 1 > $reports/eco_hold_paths$suffix.txt
    report_check_types -max_slew -violators > $reports/eco_slew$suffix.txt
}

# Pins over the data limit, read from the slew report. Clock pins carry the
# tighter clock limit and are left to the clock tree.
proc data_slew_violators {file} {
    global tight_slew_data
    set count  0
    set handle [open $file]
    foreach line [split [read $handle] \n] {
        if {![string match "*(VIOLATED)" $line]} continue
        if {![regexp {^\S+\s+([\d.]+)\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)$} $line -> limit]} {
            close $handle
            error "data_slew_violators: unread line in $file: $line"
        }
        if {$limit == $tight_slew_data} {
            incr count
        }
    }
    close $handle
    return $count
}

# ---- timing before the repair ----------------------------------------

read_spef -corner ss $build_dir/5_3_eco_before.spef
read_spef -corner ff $build_dir/5_3_eco_before.spef
set setup_before [sta::worst_slack -max]
set tns_before   [sta::total_negative_slack -max]
set hold_before  [sta::worst_slack -min]
report_timing_files _before
set slew_before  [data_slew_violators $reports/eco_slew_before.txt]

# ---- repair ----------------------------------------------------------

set placed [dict create]
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Buffer removal, pin swaps and cloning would change nets whose cells stay
# put, which the wire clean-up below would miss, so they are left out. The
# resizer estimates the nets that it changes from placement: from the
# incremental router's routes it stopped with RSZ-0074 on a routed net.
#
# The stage fixes what its extraction shows as violated, with no margin:
# the repair margins of the earlier stages stand for the wires that were
# still to come. Data slew is left to the finish stage's SLVT swaps, which
# change no wire. Without a violation no cell changes and the router is
# not run.
set eco_setup_margin_ps 0
set hold_margin_ps      0
global_route -start_incremental
estimate_parasitics -placement
read_spef -corner ss $build_dir/5_3_eco_before.spef
read_spef -corner ff $build_dir/5_3_eco_before.spef
set hold_added 0
if {$setup_repair && $setup_before < 0} {
    repair_timing -setup -setup_margin $eco_setup_margin_ps \
        -skip_buffer_removal -skip_pin_swap -skip_gate_cloning
}
if {$hold_before < 0} {
    set hold_added [repair_hold func]
}
# The repairs change nets whose global routes the incremental router
# updates only at its end, and repair_design, reading those routes, then
# stopped on such a net (RSZ-0074, run Z1). It estimates from placement.
if {$setup_before < 0 || $hold_before < 0} {
    estimate_parasitics -placement
    read_spef -corner ss $build_dir/5_3_eco_before.spef
    read_spef -corner ff $build_dir/5_3_eco_before.spef
    repair_design
}

# Cells that the repair left alone are locked, so that legalization moves
# only new and resized cells. Unlocked, it moved 544 others on run R5.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict get $placed $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement -max_displacement $place_displacement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ---- upper clock nets off the clock layers ---------------------------

# The routing stage's clock step keeps these nets on the clock layers; the
# stage counts those that the detailed route left off them, for the
# clock-layer report to judge on the final database
set allowed [clock_layer_names]
set reach   [expr {$clock_guide_reach_um * [$block getDefUnits]}]
set clock_off 0
foreach net [upper_clock_nets] {
    if {[wire_off_layers $net $allowed $reach] > 0} {
        incr clock_off
    }
}

# ---- wire clean-up ---------------------------------------------------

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
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
set rerouted [signal_nets_without_wires]
puts "eco: $changed cells new, resized or moved, $rerouted nets to route again,\
    $clock_off upper clock nets off [join $allowed {, }]"
drop_routed_guides

# ---- detailed route --------------------------------------------------

# Without a net to route, the router is not run and the wires stay those
# of the detailed route, whose violations its summary gives; the router
# has no count of its own then (DRT-0002), so the stage counts none.
set route_start [clock seconds]
set violations  0
if {$rerouted == 0} {
    puts "eco: nothing to route again, the router is not run"
} else {
    set violations [route_nets_without_wires $reports/eco_drc.rpt]
}
set route_minutes [expr {([clock seconds] - $route_start) / 60.0}]
set unrouted      [signal_nets_without_wires]

save_stage 5_3_eco

# ---- timing after the repair -----------------------------------------

extract_routed $build_dir/5_3_eco.spef
report_timing_files ""

set handle [open /proc/[pid]/status]
regexp {VmHWM:\s+(\d+)} [read $handle] -> peak_kb
close $handle

write_report eco_summary.txt [list \
    [format "cells new, resized or moved   %10d" $changed] \
    [format "hold buffers added            %10d" $hold_added] \
    [format "upper clock nets off layers   %10d" $clock_off] \
    [format "nets routed again             %10d" $rerouted] \
    [format "router time                   %10.1f min" $route_minutes] \
    [format "router violations             %10d" $violations] \
    [format "signal nets without wires     %10d" $unrouted] \
    [format "peak memory                   %10.1f GB" [expr {$peak_kb / 1048576.0}]] \
    [format "setup WNS before, SS aged     %10.1f ps" $setup_before] \
    [format "setup TNS before, SS aged     %10.1f ps" $tns_before] \
    [format "hold WNS before, SS and FF    %10.1f ps" $hold_before] \
    [format "data slew violations before   %10d" $slew_before] \
    [format "setup WNS after, SS aged      %10.1f ps" [sta::worst_slack -max]] \
    [format "setup TNS after, SS aged      %10.1f ps" [sta::total_negative_slack -max]] \
    [format "hold WNS after, SS and FF     %10.1f ps" [sta::worst_slack -min]] \
    [format "data slew violations after    %10d" [data_slew_violators $reports/eco_slew.txt]]]

# Timing is judged at sign-off; what the router leaves stops the stage
if {$violations > 0 || $unrouted > 0} {
    error "eco: the router left $violations violations and $unrouted nets without wires, see $reports/eco_drc.rpt"
}
