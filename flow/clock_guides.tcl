# ----------------------------------------------------------------------
# clock_guides.tcl: route guides of the upper clock nets on the clock layers
# ----------------------------------------------------------------------
#
# The specification keeps every clock net above the leaf level on M5 to M7
# apart from pin access. The global router's clock layer range leaves
# some of these nets with guides on M1 to M4 away from their pins (27 of
# 866 nets on the release build, up to 18 um each), and the detailed
# router leaves its guides on others (71 nets off the range on the release
# build in all). The procedures below pick the nets whose routed wire
# leaves the range, and lift their guides onto the clock layers, for the
# ECO stage to route them again. On run S1 that left 66 of 76 such nets
# off the range: the router did not keep to the lifted guides
# (runs/closure.rst, section 8).
#
# Sourced by flow/eco.tcl after flow/settings.tcl.

# Pin access: the part of a net within this distance of one of its pins
# may use any layer (the same distance as the clock-layer report's)
set clock_guide_reach_um 1.0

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

# Routed wire of a net off the clock layers farther than the reach from
# its pins, in database units: segments by their points at steps of a
# tenth of the reach, and vias whose lower layer is off the range
proc wire_off_layers {net allowed reach} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0.0
    }
    set boxes    [pin_boxes $net]
    set off      0.0
    set step     [expr {max(1, int($reach / 10))}]
    set iterator [odb::dbWirePathItr]
    set path     [odb::dbWirePath]
    set shape    [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        set point [$path cget -point]
        set x [$point x]
        set y [$point y]
        while {[$iterator getNextShape $shape]} {
            set item  [$shape cget -shape]
            set point [$shape cget -point]
            set next_x [$point x]
            set next_y [$point y]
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
            set x $next_x
            set y $next_y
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
