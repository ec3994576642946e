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

# The last two passes route no clock net again among obstructions: they
# only repair what the passes before them left, so that the stage never
# ends on a pass with obstructions, and a repair that keeps the wires has
# one more pass after it if it leaves violations
set pass  $::env(BSF_FIX_PASS)
set last  [expr {$pass == $::env(BSF_FIX_PASSES)}]
set fills [expr {$pass <= $::env(BSF_FIX_PASSES) - 2}]
set input [expr {$pass == 1 ? "5_2_route" : "5_2_fix_[expr {$pass - 1}]"}]
read_db $build_dir/$input.odb
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
if {[llength [$block getObstructions]] > 0} {
    error "clock_fix: $input already holds routing obstructions"
}
# Every pass starts from the global route's guides: a pass drops the
# guides of the nets that it does not route, and a net whose wire a later
# pass destroyed without guides stayed without wire (6 upper clock nets
# after pass 3 of run U1, commit cb189ad)
foreach net [$block getNets] {
    foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
    }
}
read_guides $build_dir/5_1_grt.guide
set upper [upper_clock_nets]
set off   [clock_nets_off $upper]
lassign [fix_pass_left] left previous
# Nets without wire are routed in any pass, as if in a violation
set bare {}
foreach net $upper {
    if {[$net getWire] eq "NULL"} {
        lappend bare [$net getName]
        incr left
    }
}
set lines [list [format "pass %d: %4d upper clock nets, %3d off and %d router violations on entry" \
                     $pass [llength $upper] [llength $off] $left]]
set start [clock seconds]
set nets  [expr {$left > [llength $bare] ? [violation_nets $reports/clock_fix_drc_[expr {$pass - 1}].rpt] : {}}]
set nets  [lsort -unique [concat $nets $bare]]
if {$left > 0 && [llength $nets] == 0} {
    # Every violation that the last pass left involved its obstructions,
    # which are gone
    lappend lines "the last pass's $left violations all involved its obstructions; nothing to repair"
    set left 0
}
if {[llength $nets] > 0} {
    # The last pass left violations between nets: this pass repairs them
    # with the lower layers open and the router's whole repair schedule.
    # The router needs guides, so the nets in those violations get their
    # global-route guides back, lifted for the upper clock nets. A repair
    # after a pass among obstructions keeps the nets' wires (on run U1 such
    # a repair cleared 48 violations and left 3 more nets off, where the
    # last pass, which routed six clock nets among the violations again,
    # left 4 more nets off and 34.9 um more). If it leaves violations, the
    # next repair also takes the upper clock nets among them off and routes
    # them again: on run T1's routed database, a slot clock net routed
    # again among the obstructions kept shorts to a VDD strap on M6 through
    # a repair with its wire kept and the repair stopped at its first pass
    # without progress (7 violations left), and routed again, four such
    # nets came back with 28.0 um off the clock layers and no violation.
    set kind [expr {$previous >= 1 ? 2 : 1}]
    lappend lines "repair of the violations of [llength $nets] nets ([llength $bare] without wire), no obstructions"
    set names [dict create]
    foreach name $nets {
        dict set names $name 1
    }
    foreach net [$block getNets] {
        if {[dict exists $names [$net getName]]} continue
        foreach guide [$net getGuides] {
            odb::dbGuide_destroy $guide
        }
    }
    set allowed [clock_layer_names]
    set reach   [expr {int(round($clock_guide_reach_um * $dbu))}]
    set again   0
    foreach net $upper {
        if {![dict exists $names [$net getName]]} continue
        lift_clock_guides $net $allowed $reach
        if {$kind == 2 && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr again
        }
    }
    lappend lines "$again upper clock nets among them routed again on lifted guides"
    set violations [route_nets_without_wires $reports/clock_fix_drc_$pass.rpt 0 -no_pin_access]
    set obstructions 0
} elseif {$fills && [llength $off] > 0} {
    # Nets whose pins lie near another's are left to a later pass, so
    # that no net can step through another net's windows
    set chosen [clock_nets_apart $off [expr {int(round($clock_fix_apart_um * $dbu))}]]
    lappend lines [format "%d nets routed again, %d left to a later pass" [llength $chosen] \
                       [expr {[llength $off] - [llength $chosen]}]]
    set kind 0
    lassign [route_clock_nets_again $chosen [expr {int(round($clock_fix_zone_um * $dbu))}] \
                 $reports/clock_fix_drc_$pass.rpt] obstructions violations
} else {
    lappend lines [expr {[llength $off] > 0 ? "no pass among obstructions left and nothing to repair, the router is not run" \
                             : "nothing to route again, the router is not run"}]
    fix_pass_record 0 $previous
    foreach net $off {
        lappend lines "    still off: [$net getName]"
    }
    write_report clock_fix_summary_$pass.txt $lines
    save_stage 5_2_fix_$pass
    exit
}
set still   [clock_nets_off $upper]
set allowed [clock_layer_names]
set reach   [expr {int(round($clock_guide_reach_um * $dbu))}]
set off_um  0.0
foreach net $still {
    if {[$net getWire] ne "NULL"} {
        set off_um [expr {$off_um + [wire_off_layers $net $allowed $reach] / double($dbu)}]
    }
}
set unrouted [llength [lmap net $upper {expr {[$net getWire] eq "NULL" ? $net : [continue]}}]]
lappend lines [format "pass %d: %6d obstructions, %5.1f min, %3d violations, %4d nets off (%.1f um), %d without wire" \
    $pass $obstructions [expr {([clock seconds] - $start) / 60.0}] $violations [llength $still] $off_um $unrouted]
# A later pass routes nets left without wire; after the last, nothing
# would, so the stage stops
fix_pass_record [expr {$violations + $unrouted}] $kind
if {$unrouted > 0 && $last} {
    write_report clock_fix_summary_$pass.txt $lines
    error "clock_fix: $unrouted upper clock nets without wire after the last pass"
}
foreach net $still {
    lappend lines "    still off: [$net getName]"
}
write_report clock_fix_summary_$pass.txt $lines
save_stage 5_2_fix_$pass
exit
