# ----------------------------------------------------------------------
# clock_guides.tcl: the upper clock nets on the clock layers
# ----------------------------------------------------------------------
#
# The specification keeps every clock net above the leaf level on M5 to M7
# apart from pin access. The global router's clock layer range leaves
# some of these nets with guides on M1 to M4 away from their pins (27 of
# 866 nets on the release build, up to 18 um each), and the detailed
# router routes parts of others on M2 to M4 outside its guides for those
# layers (76 of 892 nets off the range on run S1). Lifting the guides onto
# the clock layers did not hold the router to them (66 of 76 still off,
# "Closure runs after R5", section 8).
#
# The procedures below pick the upper clock nets, measure their wire off
# the range, lift their guides, and close M2 to M4 outside given openings
# with routing obstructions, so that the routing stage's clock step can
# route these nets before all others with the lower layers open only
# around their pins (flow/route.tcl).
#
# Sourced by flow/route.tcl, flow/clock_fix.tcl and flow/eco.tcl after
# flow/settings.tcl.

# Pin access: the part of a net within this distance of one of its pins
# may use any layer (the same distance as the clock-layer report's)
set clock_guide_reach_um 1.0

# The routing stage's clock step routes the upper clock nets first, with
# M2 to M4 closed outside windows around their pins. On M2 and M3 a
# first-pass window grows the pin box by 0.7 um on each side, so that its
# corners stay within the reach above, and a repair pass's by 0.5 um. On
# M4, which runs along the rows, a window grows the pin box by 0.3 um
# only: with M4 windows of 0.7 um, nets ran up to 3.4 um along M4 from a
# pin through neighbouring windows, or stepped between M5 tracks on 96 nm
# of M4 inside other nets' windows (S2's global route, 44 nets off after
# pass 1). Such a window, 0.6 um wide and more, is wider than an M5 strap
# pair (0.312 um), so an M5 track stays within reach of every pin.
#
# The step routes once. Further passes of one session routed nothing new
# (trial K5, "Closure runs after R5", section 10) and took 49 of run T1's 78
# minutes, so the nets left off are routed again after the detailed route
# by the fix step, one pass a session. With more than one pass here, a
# later pass keeps the other nets' lower wire open: 32 nm beside it and
# 45 nm beyond its ends and around its vias.
set clock_window_layers    {M2 M3}
set clock_window_um        0.7
set clock_repair_window_um 0.5
set clock_pad_layers       {M4}
set clock_pad_window_um    0.3
set clock_opening_side_um  0.032
set clock_opening_end_um   0.045
set clock_route_passes     1

# The routing layers from the first clock layer up to the last
proc clock_layer_names {} {
    global clock_layers
    set names {}
    set inside 0
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] ne "ROUTING"} continue
        if {[$layer getName] eq [lindex $clock_layers 0]} {
            set inside 1
        }
        if {$inside} {
            lappend names [$layer getName]
        }
        if {[$layer getName] eq [lindex $clock_layers 1]} {
            break
        }
    }
    return $names
}

# Clock nets above the leaf level: every net from the clock port through
# buffers, inverters and clock gates that drives one of them
proc upper_clock_nets {} {
    set block [ord::get_db_block]
    set port  [$block findBTerm clk]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "clock_guides: no clock port net"
    }
    set upper {}
    set seen  [dict create]
    set queue [list [$port getNet]]
    while {[llength $queue] > 0} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set drives_tree 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                    set drives_tree 1
                }
            }
        }
        if {$drives_tree} {
            lappend upper $net
        }
    }
    return $upper
}

proc pin_boxes {net} {
    set boxes {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

# Distance from a box to the nearest pin box, in database units
proc distance_to_pins {x0 y0 x1 y1 boxes} {
    set best inf
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        set dx [expr {max($bx0 - $x1, $x0 - $bx1, 0)}]
        set dy [expr {max($by0 - $y1, $y0 - $by1, 0)}]
        set best [expr {min($best, hypot($dx, $dy))}]
    }
    return $best
}

# Runs body for each step of a net's routed wire, with the shape and the
# step's start and end points set in the caller's variables (a via's
# start and end are its place). The check's own walk in
# checks/clock_layers.tcl is kept apart on purpose.
proc foreach_wire_step {net names body} {
    set wire [$net getWire]
    if {$wire eq "NULL"} return
    upvar 1 [lindex $names 0] shape [lindex $names 1] x [lindex $names 2] y \
        [lindex $names 3] next_x [lindex $names 4] next_y
    set iterator [odb::dbWirePathItr]
    set path     [odb::dbWirePath]
    set step     [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        set point [$path cget -point]
        set x [$point x]
        set y [$point y]
        while {[$iterator getNextShape $step]} {
            set shape  [$step cget -shape]
            set point  [$step cget -point]
            set next_x [$point x]
            set next_y [$point y]
            set code [catch {uplevel 1 $body} result options]
            if {$code == 1} {
                return -options $options $result
            } elseif {$code == 2} {
                return -code return $result
            } elseif {$code == 3} {
                return
            }
            set x $next_x
            set y $next_y
        }
    }
}

# A via's boxes on routing layers off the allowed ones, placed at x y, each
# as {layer x0 y0 x1 y1}
proc via_boxes_off {shape x y allowed} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
        set via [$shape getVia]
    }
    set boxes {}
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
        set name [$layer getName]
        if {$name in $allowed} continue
        lappend boxes [list $name [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
    return $boxes
}

# Routed wire of a net off the clock layers farther than the reach from
# its pins, in database units: segments by their points at steps of 5 nm
# (at a tenth of the reach, 40 nm off on one net of run T1 went unseen),
# and vias whose lower layer is off the range
proc wire_off_layers {net allowed reach} {
    set boxes [pin_boxes $net]
    set off   0.0
    set step  [expr {max(1, int($reach / 200))}]
    foreach_wire_step $net {item x y next_x next_y} {
        if {[$item isVia]} {
            set via [$item getTechVia]
            if {$via eq "NULL"} {
                set via [[$item getVia] getTechVia]
            }
            if {[[$via getBottomLayer] getName] ni $allowed
                && [distance_to_pins $next_x $next_y $next_x $next_y $boxes] > $reach} {
                set off [expr {$off + $step}]
            }
        } elseif {[[$item getTechLayer] getName] ni $allowed} {
            set length [expr {abs($next_x - $x) + abs($next_y - $y)}]
            for {set along 0} {$along < $length} {incr along $step} {
                set px [expr {$x + ($next_x == $x ? 0 : ($next_x > $x ? $along : -$along))}]
                set py [expr {$y + ($next_y == $y ? 0 : ($next_y > $y ? $along : -$along))}]
                if {[distance_to_pins $px $py $px $py $boxes] > $reach} {
                    set off [expr {$off + min($step, $length - $along)}]
                }
            }
        }
    }
    return $off
}

# Guides of one net below the clock layers are cut into gcells. A gcell
# within reach of a pin stays where it is and gets a stack up to the
# second clock layer; any other goes to the first two clock layers, which
# cross each other, so the lifted pieces stay joined. Returns the number
# of gcells lifted.
proc lift_clock_guides {net allowed reach} {
    set tech   [ord::get_db_tech]
    set boxes  [pin_boxes $net]
    set layers {}
    foreach layer [$tech getLayers] {
        if {[$layer getType] eq "ROUTING"} {
            lappend layers $layer
        }
    }
    set top    [$tech findLayer [lindex $allowed 1]]
    set top_at [lsearch -exact [lmap layer $layers {$layer getName}] [lindex $allowed 1]]
    set lifted 0
    set keep   [dict create]
    set add    [dict create]
    foreach guide [$net getGuides] {
        set layer [$guide getLayer]
        if {[$layer getName] in $allowed} continue
        set box  [$guide getBox]
        set size [expr {min([$box dx], [$box dy])}]
        if {$size <= 0} continue
        set at [lsearch -exact [lmap item $layers {$item getName}] [$layer getName]]
        for {set x [$box xMin]} {$x < [$box xMax]} {incr x $size} {
            for {set y [$box yMin]} {$y < [$box yMax]} {incr y $size} {
                set cell [list $x $y [expr {$x + $size}] [expr {$y + $size}]]
                if {[distance_to_pins {*}$cell $boxes] <= $reach} {
                    # Pin access: this gcell keeps its layer and climbs
                    for {set up $at} {$up <= $top_at} {incr up} {
                        dict set keep [list $up {*}$cell] 1
                    }
                } else {
                    foreach name [lrange $allowed 0 1] {
                        dict set add [list $name {*}$cell] 1
                    }
                    incr lifted
                }
            }
        }
        odb::dbGuide_destroy $guide
    }
    set rect [odb::Rect]
    dict for {key unused} $keep {
        lassign $key up x0 y0 x1 y1
        set layer [lindex $layers $up]
        set above [lindex $layers [expr {min($up + 1, $top_at)}]]
        $rect init $x0 $y0 $x1 $y1
        odb::dbGuide_create $net $layer $above $rect 0
    }
    dict for {key unused} $add {
        lassign $key name x0 y0 x1 y1
        set layer [$tech findLayer $name]
        $rect init $x0 $y0 $x1 $y1
        odb::dbGuide_create $net $layer $top $rect 0
    }
    return $lifted
}

# Boxes of a net's routed wire on the layers below the clock layers, in
# database units: wire segments at their width grown by the side halo
# across and the end halo along, and the lower-layer boxes of each via
# grown by the end halo
proc lower_wire_boxes {net allowed side end} {
    set boxes {}
    foreach_wire_step $net {shape x y next_x next_y} {
        if {[$shape isVia]} {
            foreach box [via_boxes_off $shape $next_x $next_y $allowed] {
                lassign $box name x0 y0 x1 y1
                lappend boxes [list [expr {$x0 - $end}] [expr {$y0 - $end}] [expr {$x1 + $end}] [expr {$y1 + $end}]]
            }
        } else {
            set layer [$shape getTechLayer]
            if {[$layer getName] ni $allowed} {
                set half [expr {[$layer getWidth] / 2}]
                if {$y == $next_y} {
                    set grow_x [expr {$half + $end}]
                    set grow_y [expr {$half + $side}]
                } else {
                    set grow_x [expr {$half + $side}]
                    set grow_y [expr {$half + $end}]
                }
                lappend boxes [list [expr {min($x, $next_x) - $grow_x}] [expr {min($y, $next_y) - $grow_y}] \
                    [expr {max($x, $next_x) + $grow_x}] [expr {max($y, $next_y) + $grow_y}]]
            }
        }
    }
    return $boxes
}

# Routing obstructions on the given layers over the whole die except the
# openings. The die is cut into bands of half a cell row; a window keeps
# only the bands that lie wholly inside it (so that it never grows past
# the reach of the pin it opens), a kept wire's box every band it touches
# (so that no obstruction meets the wire). Bands with the same open
# stretches merge into one rectangle. Returns the obstructions.
proc close_outside {windows kept layer_names} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set band  [expr {int(0.135 * [$block getDefUnits])}]
    set die   [$block getDieArea]
    set x0    [$die xMin]
    set y0    [$die yMin]
    set x1    [$die xMax]
    set y1    [$die yMax]
    set count [expr {int(ceil(double($y1 - $y0) / $band))}]
    set open  [dict create]
    foreach {boxes inward} [list $windows 1 $kept 0] {
        foreach box $boxes {
            lassign $box bx0 by0 bx1 by1
            if {$inward} {
                set low  [expr {int(ceil(double($by0 - $y0) / $band))}]
                set high [expr {int(floor(double($by1 - $y0) / $band))}]
            } else {
                set low  [expr {int(floor(double($by0 - $y0) / $band))}]
                set high [expr {int(ceil(double($by1 - $y0) / $band))}]
            }
            for {set at [expr {max(0, $low)}]} {$at < min($count, $high)} {incr at} {
                dict lappend open $at [list [expr {max($x0, $bx0)}] [expr {min($x1, $bx1)}]]
            }
        }
    }
    # Closed stretches band by band, merged upward while they repeat
    set running [dict create]
    set rects   {}
    for {set at 0} {$at <= $count} {incr at} {
        set closed {}
        if {$at < $count} {
            set reached $x0
            set stretches [expr {[dict exists $open $at] ? [dict get $open $at] : {}}]
            foreach stretch [lsort -integer -index 0 $stretches] {
                lassign $stretch start end
                if {$start > $reached} {
                    lappend closed [list $reached $start]
                }
                set reached [expr {max($reached, $end)}]
            }
            if {$reached < $x1} {
                lappend closed [list $reached $x1]
            }
        }
        set now [dict create]
        foreach stretch $closed {
            dict set now $stretch 1
        }
        dict for {stretch first} $running {
            if {![dict exists $now $stretch]} {
                lassign $stretch start end
                lappend rects [list $start [expr {$y0 + $first * $band}] $end [expr {min($y1, $y0 + $at * $band)}]]
                dict unset running $stretch
            }
        }
        foreach stretch $closed {
            if {![dict exists $running $stretch]} {
                dict set running $stretch $at
            }
        }
    }
    set created {}
    foreach name $layer_names {
        set layer [$tech findLayer $name]
        foreach rect $rects {
            lappend created [odb::dbObstruction_create $block $layer {*}$rect]
        }
    }
    return $created
}

# Pin boxes of the nets grown by the margin on each side
proc pin_windows {nets margin} {
    set windows {}
    foreach net $nets {
        foreach box [pin_boxes $net] {
            lassign $box x0 y0 x1 y1
            lappend windows [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
                [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
        }
    }
    return $windows
}
