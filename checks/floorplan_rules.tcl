# ----------------------------------------------------------------------
# floorplan_rules.tcl: floorplan and scan rules on a layout database
# ----------------------------------------------------------------------

source flow/settings.tcl

if {![info exists ::env(BSF_CHECK_DB)]} {
    puts "FAIL  setup: BSF_CHECK_DB names no database"
    exit 1
}
read_db $::env(BSF_CHECK_DB)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDefUnits]
set failures 0

proc um {value} { return [expr {$value / double($::dbu)}] }

# BSF_CHECK_RULES, when set, names the rules to run. The final database
# is held only to the scan rule, since fill and routing break the
# placement rules there by design.
set selected [expr {[info exists ::env(BSF_CHECK_RULES)] ? $::env(BSF_CHECK_RULES) : ""}]
set ran {}

# Runs one rule; an error inside it counts as a failure
proc rule {name body} {
    if {$::selected ne "" && $name ni $::selected} {
        puts "SKIP  $name: not selected"
        return
    }
    lappend ::ran $name
    if {[catch {uplevel 1 $body} result]} {
        puts "FAIL  $name: could not be checked ($result)"
        incr ::failures
    } elseif {[lindex $result 0]} {
        puts "PASS  $name: [lindex $result 1]"
    } else {
        puts "FAIL  $name: [lindex $result 1]"
        incr ::failures
    }
}

proc find_macro {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp "^$pattern\$" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "pattern '$pattern' matches [llength $found] macros"
    }
    return [lindex $found 0]
}

# Side of the macro that holds its signal pins
proc pin_side {inst} {
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set box [$iterm getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
    }
    if {$count == 0} {
        error "[$inst getName] has no signal pins"
    }
    set x [expr {$x / $count}]
    set y [expr {$y / $count}]
    set box [$inst getBBox]
    set best ""
    foreach {side distance} [list N [expr {[$box yMax] - $y}] S [expr {$y - [$box yMin]}] \
                                  E [expr {[$box xMax] - $x}] W [expr {$x - [$box xMin]}]] {
        if {$best eq "" || $distance < $nearest} {
            set best $side
            set nearest $distance
        }
    }
    return $best
}

proc box_text {box} {
    return [format "(%.3f %.3f %.3f %.3f)" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

set core    [$block getCoreArea]
set die     [$block getDieArea]
set digit   [find_macro $digit_buffer]
set lists   [lmap pattern $index_lists {find_macro $pattern}]
set banks   [lmap pattern [concat {*}$bank_pairs] {find_macro $pattern}]
set macros  [concat [list $digit] $lists $banks]
set halo    [expr {round($fp_macro_halo * $dbu)}]
set tol     [expr {round($rule_flush_tol * $dbu)}]

# ---- utilization -----------------------------------------------------

rule utilization {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    }
    set core_area [expr {double([$core dx]) * [$core dy]}]
    set util [expr {$area / $core_area}]
    list [expr {$util >= $rule_util_min && $util <= $rule_util_max}] \
        [format "%.3f of the core (limits %.2f to %.2f)" $util $rule_util_min $rule_util_max]
}

# ---- outline ---------------------------------------------------------

rule outline {
    set width  [um [$die dx]]
    set height [um [$die dy]]
    set ratio  [expr {$width / $height}]
    set area   [expr {$width * $height}]
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    list [expr {abs($ratio - $rule_aspect) <= $rule_aspect_tol && $area <= $rule_die_area_max &&
               $core_area <= $rule_core_area_max}] \
        [format "die %.3f x %.3f um, %.3f:1 (%.1f:1 within %.3f), %.0f um2 (at most %.0f), core %.0f um2 (at most %.0f)" \
            $width $height $ratio $rule_aspect $rule_aspect_tol $area $rule_die_area_max $core_area $rule_core_area_max]
}

# ---- keep-outs -------------------------------------------------------

rule halos {
    set intruders {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        set box [$inst getBBox]
        foreach macro $macros {
            set keep [$macro getBBox]
            if {[$box xMin] < [$keep xMax] + $halo && [$box xMax] > [$keep xMin] - $halo &&
                [$box yMin] < [$keep yMax] + $halo && [$box yMax] > [$keep yMin] - $halo} {
                lappend intruders "[$inst getName] in [$macro getName]"
            }
        }
    }
    list [expr {[llength $intruders] == 0}] \
        [expr {[llength $intruders] ? "[llength $intruders] cells inside a halo, first [lindex $intruders 0]" \
            : "no cell within $fp_macro_halo um of a macro"}]
}

rule pin_channels {
    set missing {}
    set occupied {}
    foreach strip [concat [list $digit] $lists] {
        set box  [$strip getBBox]
        set side [pin_side $strip]
        set edge [expr {$side eq "S" ? [$box yMin] - $halo : [$box yMax] + $halo}]
        set found 0
        foreach blockage [$block getBlockages] {
            set area [$blockage getBBox]
            set near [expr {$side eq "S" ? [$area yMax] : [$area yMin]}]
            if {abs($near - $edge) <= $tol && [$area xMin] <= [$box xMin] && [$area xMax] >= [$box xMax] &&
                [$area getDY] >= round($fp_pin_channel * $dbu) - $tol} {
                set found 1
            }
        }
        if {!$found} {
            lappend missing [$strip getName]
        }
        set y0 [expr {$side eq "S" ? $edge - round($fp_pin_channel * $dbu) : $edge}]
        set y1 [expr {$y0 + round($fp_pin_channel * $dbu)}]
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getType] ne "CORE" || ![$inst isPlaced]} continue
            set cell [$inst getBBox]
            if {[$cell yMin] < $y1 && [$cell yMax] > $y0 && [$cell xMin] < [$box xMax] && [$cell xMax] > [$box xMin]} {
                lappend occupied [$inst getName]
            }
        }
    }
    list [expr {[llength $missing] == 0 && [llength $occupied] == 0}] \
        [expr {[llength $missing] ? "no $fp_pin_channel um channel along [join $missing {, }]" \
            : [llength $occupied] ? "[llength $occupied] logic cells in the channels, first [lindex $occupied 0]" \
            : "a $fp_pin_channel um channel free of logic along each strip's pin edge"}]
}

# ---- pins ------------------------------------------------------------

proc port_edge {bterm} {
    set box [$bterm getBBox]
    set die $::die
    if {[$box yMax] >= [$die yMax]} { return N }
    if {[$box yMin] <= [$die yMin]} { return S }
    if {[$box xMin] <= [$die xMin]} { return W }
    if {[$box xMax] >= [$die xMax]} { return E }
    return inside
}

proc port_layer {bterm} {
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            return [[$shape getTechLayer] getName]
        }
    }
    error "[$bterm getName] has no pin shape"
}

rule pin_sides {
    set wrong {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {[string match s_axis_* $name]} {
            set want N
        } elseif {[string match m_axis* $name]} {
            set want S
        } else {
            set want W
        }
        set edge  [port_edge $bterm]
        set layer [port_layer $bterm]
        if {$edge ne $want || $layer ni [dict get $rule_pin_layers $want]} {
            lappend wrong "$name on $edge $layer"
        }
    }
    list [expr {[llength $wrong] == 0}] \
        [expr {[llength $wrong] ? "[llength $wrong] ports misplaced, first [lindex $wrong 0]" \
            : "north s_axis, south m_axis, west clock, reset and scan, none east"}]
}

rule output_gap {
    lassign [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $lists] west east
    set gap_x0 [[$west getBBox] xMax]
    set gap_x1 [[$east getBBox] xMin]
    set lane0_max -1
    set lane1_min [$die xMax]
    set outside {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![string match m_axis* $name]} continue
        set box [$bterm getBBox]
        if {[$box xMin] < $gap_x0 || [$box xMax] > $gap_x1} {
            lappend outside $name
        }
        if {[string match m_axis0* $name]} { set lane0_max [expr {max($lane0_max, [$box xMax])}] }
        if {[string match m_axis1* $name]} { set lane1_min [expr {min($lane1_min, [$box xMin])}] }
    }
    set gap [um [expr {$gap_x1 - $gap_x0}]]
    set clk_y [um [[[$block findBTerm clk] getBBox] yCenter]]
    set mid_y [um [$die yCenter]]
    list [expr {[llength $outside] == 0 && $lane0_max < $lane1_min && $gap >= $fp_output_min &&
               $gap <= $fp_output_max && abs($clk_y - $mid_y) <= 0.05 * [um [$die dy]]}] \
        [format "gap %.2f um (%.0f to %.0f), %d outputs outside it, lane 0 west of lane 1: %s, clk at %.2f um of %.2f" \
            $gap $fp_output_min $fp_output_max [llength $outside] [expr {$lane0_max < $lane1_min}] $clk_y [um [$die dy]]]
}

# ---- macros ----------------------------------------------------------

rule macro_orientation {
    set wrong {}
    if {[$digit getOrient] ni {R90 R270 MXR90 MYR90} || [pin_side $digit] ne "S"} {
        lappend wrong "[$digit getName] [$digit getOrient] pins [pin_side $digit]"
    }
    foreach strip $lists {
        if {[$strip getOrient] ni {R90 R270 MXR90 MYR90} || [pin_side $strip] ne "N"} {
            lappend wrong "[$strip getName] [$strip getOrient] pins [pin_side $strip]"
        }
    }
    foreach pair $bank_pairs {
        lassign [lmap pattern $pair {find_macro $pattern}] even odd
        set west [expr {[[$even getBBox] xMin] < [[$odd getBBox] xMin] ? $even : $odd}]
        set east [expr {$west eq $even ? $odd : $even}]
        foreach bank [list $west $east] want {E W} {
            if {[$bank getOrient] ni {R0 R180 MX MY} || [pin_side $bank] ne $want} {
                lappend wrong "[$bank getName] [$bank getOrient] pins [pin_side $bank]"
            }
        }
    }
    list [expr {[llength $wrong] == 0}] \
        [expr {[llength $wrong] ? [join $wrong {; }] : "strips rotated with pins to the band, banks upright facing each other"}]
}

rule macro_positions {
    set wrong {}
    set box [$digit getBBox]
    if {abs([$box yMax] - [$core yMax]) > $tol} {
        lappend wrong "[$digit getName] not flush north"
    }
    if {abs([um [expr {([$box xMin] + [$box xMax]) / 2.0 - [$core xCenter]}]]) > $rule_centre_tol} {
        lappend wrong "[$digit getName] not centred"
    }
    foreach strip $lists {
        if {abs([[$strip getBBox] yMin] - [$core yMin]) > $tol} {
            lappend wrong "[$strip getName] not flush south"
        }
    }
    if {[[[lindex $lists 0] getBBox] xMax] > [[[lindex $lists 1] getBBox] xMin]} {
        lappend wrong "index list 0 is not west of index list 1"
    }
    set band_y0 [expr {[[[lindex $lists 0] getBBox] yMax] + $halo}]
    set band_y1 [expr {[$box yMin] - $halo}]
    foreach pair $bank_pairs strip $lists {
        foreach pattern $pair {
            set bank [[find_macro $pattern] getBBox]
            set home [$strip getBBox]
            if {[$bank yMin] - $halo < $band_y0 || [$bank yMax] + $halo > $band_y1 ||
                [$bank xMin] < [$home xMin] || [$bank xMax] > [$home xMax]} {
                lappend wrong "$pattern outside its lane's band [box_text $bank]"
            }
        }
    }
    foreach inst $macros {
        set keep [$inst getBBox]
        if {[$keep xMin] < [$core xMin] || [$keep xMax] > [$core xMax] ||
            [$keep yMin] < [$core yMin] || [$keep yMax] > [$core yMax]} {
            lappend wrong "[$inst getName] outside the core"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend wrong "[$inst getName] is [$inst getPlacementStatus]"
        }
    }
    list [expr {[llength $wrong] == 0}] \
        [expr {[llength $wrong] ? [join $wrong {; }] : "flush north and south, digit buffer centred, banks in their lanes"}]
}

rule south_row {
    set row [expr {2 * [um [[[lindex $lists 0] getMaster] getHeight]] + \
        [um [expr {[[[lindex $lists 1] getBBox] xMin] - [[[lindex $lists 0] getBBox] xMax]}]] + 2 * $fp_macro_halo}]
    set width [um [$core dx]]
    list [expr {$width >= $row}] [format "core width %.2f um against south row %.2f um with halos" $width $row]
}

# ---- scan chains -----------------------------------------------------

# Scan inputs and ports reached from a net, through repair buffers
proc scan_loads {net} {
    set inputs {}
    set ports  [lmap bterm [$net getBTerms] {$bterm getName}]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend inputs $inst
        } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lassign [scan_loads [$output getNet]] more_inputs more_ports
                    lappend inputs {*}$more_inputs
                    lappend ports {*}$more_ports
                }
            }
        }
    }
    return [list $inputs $ports]
}

rule scan_chains {
    set lengths {}
    set problems {}
    set flops 0
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} { incr flops }
    }
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set bterm [$block findBTerm "scan_in\[$chain\]"]
        set net   [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
        set length 0
        set ended 0
        while {$net ne "NULL" && $length <= $flops} {
            lassign [scan_loads $net] inputs ports
            if {[llength $inputs] > 1} {
                lappend problems "chain $chain forks at [$net getName]"
            }
            if {[llength $inputs] == 0} {
                set ended [expr {"scan_out\[$chain\]" in $ports}]
                break
            }
            incr length
            set net [[[lindex $inputs 0] findITerm QN] getNet]
        }
        if {!$ended} {
            lappend problems "chain $chain does not reach scan_out\[$chain\]"
        }
        lappend lengths $length
    }
    set total [tcl::mathop::+ {*}$lengths]
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    if {$total != $flops} {
        lappend problems "$total of $flops scan flops are in chains"
    }
    if {$spread > 1} {
        lappend problems "lengths differ by $spread"
    }
    list [expr {[llength $problems] == 0}] \
        "[llength $lengths] chains of [join $lengths /] flops[expr {[llength $problems] ? ", [join [lrange $problems 0 3] {; }]" : ""}]"
}

# ---- routing layers --------------------------------------------------

rule routing_layers {
    set top_level [[$tech findLayer $rule_top_signal] getRoutingLevel]
    set wrong {}
    if {[[$tech findLayer [lindex $signal_layers end]] getRoutingLevel] > $top_level} {
        lappend wrong "signal layers reach [lindex $signal_layers end]"
    }
    if {[[$tech findLayer [lindex $clock_layers end]] getRoutingLevel] > $top_level} {
        lappend wrong "clock layers reach [lindex $clock_layers end]"
    }
    foreach bterm [$block getBTerms] {
        set layer [port_layer $bterm]
        set level [[$tech findLayer $layer] getRoutingLevel]
        if {[$bterm getSigType] in {POWER GROUND}} {
            if {$layer ne $rule_supply_pin} { lappend wrong "[$bterm getName] pin on $layer" }
        } elseif {$level > $top_level} {
            lappend wrong "[$bterm getName] pin on $layer"
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        foreach shape [$wire getShapes] {
            if {[$shape isVia]} continue
            if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
                lappend wrong "[$net getName] routed on [[$shape getTechLayer] getName]"
                break
            }
        }
    }
    list [expr {[llength $wrong] == 0}] \
        [expr {[llength $wrong] ? [join [lrange $wrong 0 4] {; }] : "signals $signal_layers, clock $clock_layers, supply pins on $rule_supply_pin"}]
}

# ---- verdict ---------------------------------------------------------

foreach name $selected {
    if {$name ni $ran} {
        puts "FAIL  $name: no such rule"
        incr failures
    }
}
if {$failures > 0} {
    puts "floorplan rules: $failures failed"
    exit 1
}
puts [expr {$selected eq "" ? "floorplan rules: all passed" : "floorplan rules: [join $selected {, }] passed, the others not run"}]
