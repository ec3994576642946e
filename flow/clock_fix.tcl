# ----------------------------------------------------------------------
# clock_fix.tcl: the fix step of routing, one pass a session
# ----------------------------------------------------------------------

source flow/load.tcl
source flow/settings_route.tcl
source flow/clock_guides.tcl
source flow/clock_fill.tcl

set reports $build_dir/reports

# The detailed step may rip up and reroute clock wires, and the clock
# step leaves some nets off the range through other nets' windows. Each
# fix pass, in a session of its own, reroutes the upper clock nets still
# off on guides lifted to the clock layers, with M2 to M4 closed over
# those guides except around the nets' own pins and around every other
# net's wire on each layer, so that the rerouted nets can only leave the
# clock layers at their pins. Every other net keeps its wire.

# The last pass routes no clock net again: it only repairs what the pass
# before it left, so that the stage never ends on a pass with obstructions
set pass  $::env(BSF_FIX_PASS)
set last  [expr {$pass == $::env(BSF_FIX_PASSES)}]
set input [expr {$pass == 1 ? "5_2_route" : "5_2_fix_[expr {$pass - 1}]"}]
read_db $build_dir/$input.odb
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
if {[llength [$block getObstructions]] > 0} {
    error "clock_fix: $input already holds routing obstructions"
}
set upper [upper_clock_nets]
set off   [clock_nets_off $upper]
set left  [fix_violations_left]
set lines [list [format "pass %d: %4d upper clock nets, %3d off and %d router violations on entry" \
                     $pass [llength $upper] [llength $off] $left]]
set start [clock seconds]
if {$left > 0} {
    # The last pass left violations: this pass repairs them with the
    # lower layers open
    lappend lines "repair of the violations, no obstructions"
    drop_routed_guides
    set violations [route_nets_without_wires $reports/clock_fix_drc_$pass.rpt 1 -no_pin_access]
    set obstructions 0
} elseif {!$last && [llength $off] > 0} {
    # Nets whose pins lie near another's are left to a later pass, so
    # that no net can step through another net's windows
    set chosen [clock_nets_apart $off [expr {int(round($clock_fix_apart_um * $dbu))}]]
    lappend lines [format "%d nets routed again, %d left to a later pass" [llength $chosen] \
                       [expr {[llength $off] - [llength $chosen]}]]
    lassign [route_clock_nets_again $chosen [expr {int(round($clock_fix_zone_um * $dbu))}] \
                 $reports/clock_fix_drc_$pass.rpt] obstructions violations
} else {
    lappend lines [expr {[llength $off] > 0 ? "last pass, nothing to repair, the router is not run" \
                             : "nothing to route again, the router is not run"}]
    write_report clock_fix_summary_$pass.txt $lines
    save_stage 5_2_fix_$pass
    exit
}
odb::dbIntProperty_create $block clock_fix_violations $violations

set still   [clock_nets_off $upper]
set allowed [clock_layer_names]
set reach   [expr {int(round($clock_guide_reach_um * $dbu))}]
set off_um  0.0
foreach net $still {
    if {[$net getWire] ne "NULL"} {
        set off_um [expr {$off_um + [wire_off_layers $net $allowed $reach] / double($dbu)}]
    }
}
lappend lines [format "pass %d: %6d obstructions, %5.1f min, %3d violations, %4d nets off (%.1f um)" \
    $pass $obstructions [expr {([clock seconds] - $start) / 60.0}] $violations [llength $still] $off_um]
foreach net $still {
    lappend lines "    still off: [$net getName]"
}
write_report clock_fix_summary_$pass.txt $lines
save_stage 5_2_fix_$pass
exit
