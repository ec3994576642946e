# ----------------------------------------------------------------------
# clock_layers.tcl: routing layers of the clock nets above the leaves
# ----------------------------------------------------------------------
#
# The check walks the wires with its own code and shares none with the
# flow's walk (foreach_wire_step in flow/clock_guides.tcl), so that a fault
# in the flow's walk cannot hide in the check that judges its result.

source checks/common.tcl

# Length of the part of an axis-parallel segment that lies within reach of
# any of the boxes, in database units
proc covered_length {x0 y0 x1 y1 boxes reach} {
    set horizontal [expr {$y0 == $y1}]
    if {$horizontal} {
        set low [expr {min($x0, $x1)}]
        set high [expr {max($x0, $x1)}]
        set across $y0
    } else {
        set low [expr {min($y0, $y1)}]
        set high [expr {max($y0, $y1)}]
        set across $x0
    }
    set intervals {}
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$horizontal} {
            set gap [expr {max($by0 - $across, $across - $by1, 0)}]
            set along0 $bx0
            set along1 $bx1
        } else {
            set gap [expr {max($bx0 - $across, $across - $bx1, 0)}]
            set along0 $by0
            set along1 $by1
        }
        if {$gap > $reach} continue
        set extra [expr {sqrt(double($reach) * $reach - double($gap) * $gap)}]
        set start [expr {max($along0 - $extra, $low)}]
        set end   [expr {min($along1 + $extra, $high)}]
        if {$end > $start} {
            lappend intervals [list $start $end]
        }
    }
    set covered 0.0
    set reached $low
    foreach interval [lsort -real -index 0 $intervals] {
        lassign $interval start end
        set start [expr {max($start, $reached)}]
        if {$end > $start} {
            set covered [expr {$covered + $end - $start}]
            set reached $end
        }
    }
    return $covered
}

proc within_reach {x y boxes reach} {
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        set dx [expr {max($bx0 - $x, $x - $bx1, 0)}]
        set dy [expr {max($by0 - $y, $y - $by1, 0)}]
        if {hypot($dx, $dy) <= $reach} {
            return 1
        }
    }
    return 0
}

proc value_of {dictionary key} {
    return [expr {[dict exists $dictionary $key] ? [dict get $dictionary $key] : 0.0}]
}

proc box_of {rect} {
    return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

# Wire length by layer, pin access length by layer, and the vias off the
# allowed layers that are not pin access
proc net_layers {net allowed reach} {
    set boxes {}
    foreach iterm [$net getITerms] {
        lappend boxes [box_of [$iterm getBBox]]
    }
    foreach bterm [$net getBTerms] {
        lappend boxes [box_of [$bterm getBBox]]
    }

    set lengths [dict create]
    set access  [dict create]
    set vias    0
    set wire    [$net getWire]
    if {$wire eq "NULL"} {
        return ""
    }
    set iterator [odb::dbWirePathItr]
    set path     [odb::dbWirePath]
    set step     [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        set point [$path cget -point]
        set x [$point x]
        set y [$point y]
        while {[$iterator getNextShape $step]} {
            set shape [$step cget -shape]
            set point [$step cget -point]
            set next_x [$point x]
            set next_y [$point y]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [[$shape getVia] getTechVia]
                }
                set bottom [[$via getBottomLayer] getName]
                if {$bottom ni $allowed && ![within_reach $next_x $next_y $boxes $reach]} {
                    incr vias
                }
            } else {
                set layer  [[$shape getTechLayer] getName]
                set length [expr {abs($next_x - $x) + abs($next_y - $y)}]
                if {$length > 0} {
                    set near [covered_length $x $y $next_x $next_y $boxes $reach]
                    dict set lengths $layer [expr {[value_of $lengths $layer] + $length}]
                    dict set access  $layer [expr {[value_of $access $layer] + $near}]
                }
            }
            set x $next_x
            set y $next_y
        }
    }
    return [dict create lengths $lengths access $access vias $vias]
}

check_run clock_layers {
    set database [check_env CHECK_DB]
    set block    [load_database $database]
    read_kit_liberty TT

    # ---- limits ------------------------------------------------------

    set tech    [ord::get_db_tech]
    set dbu     [$block getDefUnits]
    set reach   [expr {1.0 * $dbu}]
    set allowed {}
    set layers  {}
    foreach layer [$tech getLayers] {
        if {[$layer getType] ne "ROUTING"} continue
        lappend layers [$layer getName]
    }
    set in_range 0
    foreach name $layers {
        if {$name eq [lindex $clock_layers 0]} {
            set in_range 1
        }
        if {$in_range} {
            lappend allowed $name
        }
        if {$name eq [lindex $clock_layers 1]} {
            set in_range 0
        }
    }
    if {[llength $allowed] == 0} {
        check_fail "clock layers $clock_layers not found in the technology"
    }
    puts "clock_layers: $database, upper clock nets on [join $allowed {, }] apart from pin access within 1 um"

    # ---- nets --------------------------------------------------------

    set network [clock_network]
    set upper_rows {}
    set leaf_rows  {}
    set totals     [dict create upper [dict create] leaf [dict create]]
    set failures   0
    set unrouted   0
    dict for {name entry} $network {
        if {[llength [dict get $entry loads]] == 0} {
            puts "clock_layers: $name has no loads and is not counted"
            continue
        }
        set net    [sta::sta_to_db_net [dict get $entry net]]
        set level  [expr {[is_leaf_net $entry] ? "leaf" : "upper"}]
        set result [net_layers $net $allowed $reach]
        if {$result eq ""} {
            puts "clock_layers: $name has no routed wire"
            incr unrouted
            continue
        }
        set outside 0.0
        set near    0.0
        set cells   {}
        foreach layer $layers {
            set length [value_of [dict get $result lengths] $layer]
            set access [value_of [dict get $result access] $layer]
            lappend cells [expr {$length / $dbu}]
            dict set totals $level $layer [expr {[value_of [dict get $totals $level] $layer] + $length}]
            if {$layer ni $allowed} {
                set outside [expr {$outside + $length - $access}]
                set near    [expr {$near + $access}]
            }
        }
        set status ""
        if {$level eq "upper"} {
            set status ok
            if {$outside > 0.5 || [dict get $result vias] > 0} {
                set status off
                incr failures
            }
        }
        set row [list $name [expr {$near / $dbu}] [expr {$outside / $dbu}] [dict get $result vias] $cells $status]
        if {$level eq "leaf"} {
            lappend leaf_rows $row
        } else {
            lappend upper_rows $row
        }
    }

    # ---- report ------------------------------------------------------

    # Columns from M1 up to the highest layer in use or allowed
    set shown {}
    foreach layer $layers {
        lappend shown $layer
        set used [expr {$layer in $allowed}]
        foreach level {upper leaf} {
            if {[value_of [dict get $totals $level] $layer] > 0} {
                set used 1
            }
        }
        if {$used} {
            set columns [llength $shown]
        }
    }
    set shown [lrange $shown 0 [expr {$columns - 1}]]

    set header [format "%-44s %8s %8s %5s" net access_um off_um vias]
    foreach layer $shown {
        append header [format " %8s" $layer]
    }
    foreach {title rows} [list "upper nets" $upper_rows "leaf nets" $leaf_rows] {
        puts "$title: [llength $rows]"
        puts $header
        foreach row $rows {
            lassign $row name near outside vias cells status
            set line [format "%-44s %8.2f %8.2f %5d" $name $near $outside $vias]
            foreach cell [lrange $cells 0 [expr {$columns - 1}]] {
                append line [format " %8.1f" $cell]
            }
            puts "$line  $status"
        }
    }
    foreach level {upper leaf} {
        set line [format "%-44s %8s %8s %5s" "total, $level nets (um)" "" "" ""]
        foreach layer $shown {
            append line [format " %8.1f" [expr {[value_of [dict get $totals $level] $layer] / $dbu}]]
        }
        puts $line
    }

    if {[llength $upper_rows] == 0 && $unrouted == 0} {
        check_fail "no clock net above the leaf level"
    }
    if {$unrouted > 0} {
        check_fail "$unrouted clock nets have no routed wire"
    }
    if {$failures > 0} {
        check_fail "$failures upper clock nets route outside [join $allowed {, }] away from pins"
    }
    puts "PASS"
}
