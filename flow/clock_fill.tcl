# ----------------------------------------------------------------------
# clock_fill.tcl: upper clock nets routed again on the routed database
# ----------------------------------------------------------------------
#
# The fix step of routing (flow/clock_fix.tcl) routes the upper clock nets
# that the detailed route left off M5 to M7 again, with every free stretch
# of the M2 to M4 tracks around them filled by routing obstructions.
#
# Sourced by flow/clock_fix.tcl after flow/clock_guides.tcl.

# After the detailed route, a net still off the range loses its wire and is
# routed again, one pass a session, with M2 to M4 filled over its guides
# (grown by the zone margin, in um) except around its own pins, around
# every other net's wire and around every pin shape on those layers: the
# memories' pins on M4, and the M2 pins of the scan flip-flops (D, SE and
# SI), the clock gates (CLK) and a few NAND3 and NOR3 cells. Pin shapes are
# kept like wire, shape by shape. An opening over a whole memory and a
# margin round it would leave M4 free along its edges that have no pin,
# where a clock net routed again can run off the clock layers; fill over
# a cell's M2 pin that its net's wire does not cover takes away the pin's
# access point, and the router stops (DRT-1231) when it reaches that net.
set clock_fix_zone_um      2.0

# Closing whole areas does not hold such a net: the router counts a wide
# obstruction as wide metal, which needs 72 nm on M4, and the openings
# around two kept wires two tracks apart then leave the track between them
# free (run T1's post-route database: 18 of 29 nets still off, on such
# tracks). So each free stretch of every routing track is closed by an
# obstruction of the layer's minimum width, on the track, like a wire: a
# kept wire on the next track lies at the minimum spacing from it. A track
# is cut over its whole width where kept wire comes nearer to it than the
# clearance across (the minimum spacing, so that a wire on the next track,
# at that spacing, does not cut it), and the cut reaches the clearance
# along beyond the wire (above the end-of-line, end-to-end and keep-out
# spacings: 48 nm on M4, 31 nm on M2 and M3), in um. A kept box that runs
# across the tracks (a wrong-way pin-access stub) is cleared across by the
# clearance along, for the end-of-line keep-out beyond its end.
set clock_fill_clearance_um {M2 {0.018 0.040} M3 {0.018 0.040} M4 {0.024 0.056}}

# A track next to a kept wire's track is cut for this far on both sides of
# each of the wire's ends, so that no end of the fill lies diagonally
# within the convex-corner spacing of the wire's corner (20 nm on M2 and
# M3; a check of the filled database found 43 such corners around one
# net's guides on run T1) or, on M4, within the end-of-line keep-out
# (48 nm behind and beyond a line end, 24.25 nm to its sides, which
# reaches the next track). The gap, 40 to 112 nm, is too short for a new
# wire and its via, in um.
set clock_fill_corner_um   {M2 0.020 M3 0.020 M4 0.056}

# Nets routed again in one pass have no pin within this distance of another
# such net's pin, so that none can leave the clock layers through another
# net's window (on run T1's post-route database, 4 of 29 nets routed
# together stayed off that way, among the streamer's slot clock gates),
# in um
set clock_fix_apart_um     3.0

# Boxes of a net's routed wire on the layers below the clock layers, each
# as {layer x0 y0 x1 y1} in database units: wire segments as drawn (with
# their end extensions) grown by the side halo across and the end halo
# along, and the boxes of each via on those layers grown by the end halo.
# Halos, a dictionary from layer name to {side end}, overrides the two
# halos on its layers.
proc lower_wire_layer_boxes {net allowed side end {halos {}}} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set boxes {}
    foreach_wire_step $net {shape x y next_x next_y} {
        if {[$shape isVia]} {
            foreach box [via_boxes_off $shape $next_x $next_y $allowed] {
                lassign $box name x0 y0 x1 y1
                set grow [expr {[dict exists $halos $name] ? [lindex [dict get $halos $name] 1] : $end}]
                lappend boxes [list $name [expr {$x0 - $grow}] [expr {$y0 - $grow}] [expr {$x1 + $grow}] [expr {$y1 + $grow}]]
            }
        } else {
            set name [[$shape getTechLayer] getName]
            if {$name ni $allowed} {
                lassign [expr {[dict exists $halos $name] ? [dict get $halos $name] : [list $side $end]}] across along
                if {$y == $next_y} {
                    set grow_x $along
                    set grow_y $across
                } else {
                    set grow_x $across
                    set grow_y $along
                }
                lappend boxes [list $name [expr {[$shape xMin] - $grow_x}] [expr {[$shape yMin] - $grow_y}] \
                    [expr {[$shape xMax] + $grow_x}] [expr {[$shape yMax] + $grow_y}]]
            }
        }
    }
    foreach patch [wire_patches $wire] {
        lassign $patch name x0 y0 x1 y1
        if {$name in $allowed} continue
        set grow [expr {[dict exists $halos $name] ? [lindex [dict get $halos $name] 1] : $end}]
        lappend boxes [list $name [expr {$x0 - $grow}] [expr {$y0 - $grow}] [expr {$x1 + $grow}] [expr {$y1 + $grow}]]
    }
    return $boxes
}

# A wire's patches ("RECT" in DEF: the router's minimum-area fills), each
# as {layer x0 y0 x1 y1}. The path iterator skips them: on run T1 an M4
# patch that reached 61 nm past a via lay under an obstruction. The
# wire's codes are read directly; the router writes each patch as a path
# of its own (layer, x, y, patch), and a patch in any other place stops
# the stage.
proc wire_patches {wire} {
    global wire_layer_names
    if {![info exists wire_layer_names]} {
        set wire_layer_names [dict create]
        foreach layer [[ord::get_db_tech] getLayers] {
            dict set wire_layer_names [$layer getId] [$layer getName]
        }
    }
    # Codes of the wire encoding: path, x, y, patch, operand, colours
    set patches {}
    set since   {}
    set count   [$wire length]
    for {set at 0} {$at < $count} {incr at} {
        set code [expr {[$wire getOpcode $at] & 31}]
        switch $code {
            0 {
                set since [list 0]
                set layer [dict get $wire_layer_names [$wire getData $at]]
            }
            4 { lappend since 4; set x [$wire getData $at] }
            5 { lappend since 5; set y [$wire getData $at] }
            14 {
                if {$since ne {0 4 5}} {
                    error "wire_patches: patch after codes {$since} on net [[$wire getNet] getName]"
                }
                set dx0 [$wire getData $at]
                set dy0 [$wire getData [expr {$at + 1}]]
                set dx1 [$wire getData [expr {$at + 2}]]
                set dy1 [$wire getData [expr {$at + 3}]]
                lappend patches [list $layer [expr {$x + min($dx0, $dx1)}] [expr {$y + min($dy0, $dy1)}] \
                    [expr {$x + max($dx0, $dx1)}] [expr {$y + max($dy0, $dy1)}]]
                incr at 3
                set since {}
            }
            11 - 16 - 17 {}
            default { lappend since $code }
        }
    }
    return $patches
}

# ---- procedures ------------------------------------------------------

# Routing obstructions of the layer's minimum width on its tracks over the
# zone (boxes), except within the open boxes and around the kept boxes,
# which are grown by the clearance across the tracks and along them.
# OpenDB's polygon sets cut the tracks exactly. Returns the obstructions.
proc fill_tracks {zone open kept across along corner layer_name} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set width [$layer getWidth]
    set half  [expr {$width / 2}]
    set along_x [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set grid  [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
        error "fill_tracks: no tracks on $layer_name"
    }
    set zones [odb::Polygon90Sets]
    foreach box $zone {
        $zones push [odb::newSetFromRect {*}$box]
    }
    set area [odb::orSets $zones]
    set x0 inf
    set y0 inf
    set x1 -inf
    set y1 -inf
    foreach box $zone {
        lassign $box bx0 by0 bx1 by1
        set x0 [expr {min($x0, $bx0)}]
        set y0 [expr {min($y0, $by0)}]
        set x1 [expr {max($x1, $bx1)}]
        set y1 [expr {max($y1, $by1)}]
    }
    set tracks [odb::Polygon90Sets]
    foreach at [expr {$along_x ? [$grid getGridY] : [$grid getGridX]}] {
        if {$along_x} {
            if {$at + $half < $y0 || $at - $half > $y1} continue
            $tracks push [odb::newSetFromRect $x0 [expr {$at - $half}] $x1 [expr {$at + $half}]]
        } else {
            if {$at + $half < $x0 || $at - $half > $x1} continue
            $tracks push [odb::newSetFromRect [expr {$at - $half}] $y0 [expr {$at + $half}] $y1]
        }
    }
    set holes [odb::Polygon90Sets]
    foreach box $open {
        $holes push [odb::newSetFromRect {*}$box]
    }
    # A grown kept box cuts every track that it meets over the track's
    # whole width, so that no sliver of a track is left beside it
    set lines [lsort -integer -unique [expr {$along_x ? [$grid getGridY] : [$grid getGridX]}]]
    # The tracks next to the wire's own are cut around its ends only
    set reach [expr {$across + [$layer getPitch]}]
    set across_min $across
    foreach box $kept {
        lassign $box bx0 by0 bx1 by1
        set wrong [expr {$along_x ? ($by1 - $by0 > $bx1 - $bx0) : ($bx1 - $bx0 > $by1 - $by0)}]
        set across [expr {$wrong ? max($across_min, $along) : $across_min}]
        if {$along_x} {
            lassign [track_span $lines [expr {$by0 - $across}] [expr {$by1 + $across}] $half] low high
            if {$low ne ""} {
                $holes push [odb::newSetFromRect [expr {$bx0 - $along}] $low [expr {$bx1 + $along}] $high]
            }
            lassign [track_span $lines [expr {$by0 - $reach}] [expr {$by1 + $reach}] $half] low high
            if {$low ne ""} {
                foreach end [list $bx0 $bx1] {
                    $holes push [odb::newSetFromRect [expr {$end - $corner}] $low [expr {$end + $corner}] $high]
                }
            }
        } else {
            lassign [track_span $lines [expr {$bx0 - $across}] [expr {$bx1 + $across}] $half] low high
            if {$low ne ""} {
                $holes push [odb::newSetFromRect $low [expr {$by0 - $along}] $high [expr {$by1 + $along}]]
            }
            lassign [track_span $lines [expr {$bx0 - $reach}] [expr {$bx1 + $reach}] $half] low high
            if {$low ne ""} {
                foreach end [list $by0 $by1] {
                    $holes push [odb::newSetFromRect $low [expr {$end - $corner}] $high [expr {$end + $corner}]]
                }
            }
        }
    }
    set fill [odb::subtractSet [odb::andSet [odb::orSets $tracks] $area] [odb::orSets $holes]]
    set created {}
    foreach rect [odb::getRectangles $fill] {
        lappend created [odb::dbObstruction_create $block $layer \
            [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    return $created
}

# The span across the tracks (sorted centre lines, half width each) that
# meet the interval from low to high: from the lower edge of the first to
# the upper edge of the last, or empty if none meets it
proc track_span {lines low high half} {
    set first [expr {[lsearch -sorted -integer -bisect $lines [expr {$low - $half}]] + 1}]
    if {$first > 0 && [lindex $lines [expr {$first - 1}]] + $half > $low} {
        incr first -1
    }
    set last [lsearch -sorted -integer -bisect $lines [expr {$high + $half - 1}]]
    if {$last >= 0 && [lindex $lines $last] - $half >= $high} {
        incr last -1
    }
    if {$first > $last || $first >= [llength $lines] || $last < 0} {
        return {}
    }
    return [list [expr {[lindex $lines $first] - $half}] [expr {[lindex $lines $last] + $half}]]
}

# Guide boxes of the nets grown by the margin on each side
proc guide_zone {nets margin} {
    set zone {}
    foreach net $nets {
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend zone [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        }
    }
    return $zone
}

# Every instance's pin shapes on the given layers, each as {layer x0 y0 x1
# y1} in database units, in the die's coordinates; only masters with a pin
# shape on those layers are read. A memory without a pin shape there stops
# the stage.
proc pin_shape_boxes {layer_names} {
    set boxes   {}
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set name   [$master getName]
        if {![dict exists $masters $name]} {
            set found 0
            foreach mterm [$master getMTerms] {
                foreach mpin [$mterm getMPins] {
                    foreach shape [$mpin getGeometry] {
                        set layer [$shape getTechLayer]
                        if {$layer ne "NULL" && [$layer getName] in $layer_names} {
                            set found 1
                        }
                    }
                }
            }
            dict set masters $name $found
        }
        if {![dict get $masters $name]} {
            if {[$master isBlock]} {
                error "pin_shape_boxes: no pin shape on [join $layer_names {, }] on [$inst getName]"
            }
            continue
        }
        foreach iterm [$inst getITerms] {
            foreach {layer rect} [join [$iterm getGeometries]] {
                if {$layer eq "NULL" || [$layer getName] ni $layer_names} continue
                lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            }
        }
    }
    return $boxes
}

# Routes the given upper clock nets again: each loses its wire and gets
# guides lifted to the clock layers, and the tracks of M2 to M4 are filled
# over the zone except within the windows around the nets' pins and around
# every pin shape and every other net's wire on each layer. Every other net
# keeps its wire and loses its guides, so that the router's first pass
# routes these nets alone; its repair passes work on the tiles with
# violations. The zone is the nets' lifted guides grown by the margin.
# Returns {obstructions violations}.
proc route_clock_nets_again {nets zone_margin drc_report} {
    global clock_fill_clearance_um clock_fill_corner_um
    global clock_window_layers clock_repair_window_um
    global clock_pad_layers clock_pad_window_um clock_guide_reach_um
    set block   [ord::get_db_block]
    set dbu     [$block getDefUnits]
    set allowed [clock_layer_names]
    set reach   [expr {int(round($clock_guide_reach_um * $dbu))}]
    set names   [dict create]
    foreach net $nets {
        dict set names [$net getName] 1
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lift_clock_guides $net $allowed $reach
        widen_clock_guides $net $allowed
    }
    set zone [guide_zone $nets $zone_margin]
    set kept [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $names [$net getName]]} continue
        foreach box [lower_wire_layer_boxes $net $allowed 0 0] {
            dict lappend kept [lindex $box 0] [lrange $box 1 end]
        }
    }
    # Pin shapes on the filled layers, signal and supply, are kept like wire
    foreach box [pin_shape_boxes [concat $clock_window_layers $clock_pad_layers]] {
        dict lappend kept [lindex $box 0] [lrange $box 1 end]
    }
    set closed {}
    foreach {layers window} [list $clock_window_layers $clock_repair_window_um \
                                 $clock_pad_layers $clock_pad_window_um] {
        set windows [pin_windows $nets [expr {int(round($window * $dbu))}]]
        foreach layer $layers {
            lassign [lmap um [dict get $clock_fill_clearance_um $layer] {expr {int(round($um * $dbu))}}] across along
            set corner [expr {int(round([dict get $clock_fill_corner_um $layer] * $dbu))}]
            set wire   [expr {[dict exists $kept $layer] ? [dict get $kept $layer] : {}}]
            lappend closed {*}[fill_tracks $zone $windows $wire $across $along $corner $layer]
        }
    }
    puts "clock_guides: [llength $nets] nets to route again, [llength $closed] obstructions"

    # Pin access is that of the global step: run again here it would meet
    # the obstructions
    drop_routed_guides
    set violations [route_nets_without_wires $drc_report 1 -no_pin_access]
    foreach obstruction $closed {
        odb::dbObstruction_destroy $obstruction
    }
    return [list [llength $closed] $violations]
}

# A net's guides on the two lower clock layers, grown by one gcell on every
# side, on both layers. The lifted guides keep a net in the gcells of its
# global route, which can leave it hardly any M6 track: on run V1, pass 1,
# three nets were left in the 11 violations between nets (of 48), which no
# cost up to the router's fixed-shape cost 800 settled. The one traced,
# clknet_leaf_47_clk, has its pins within 1 um in y over 20 um in x, and
# its 0.57 um gcell row on M4 (y 55.86 to 56.43 um) lies under the VSS and
# VDD straps on M6 (55.719 to 56.007 and 56.103 to 56.391 um) but for gaps
# of 96 and 39 nm. It shorted to both straps and, at its V4 vias, to kept
# wire on M4. Returns the number of grown guides.
proc widen_clock_guides {net allowed} {
    set tech  [ord::get_db_tech]
    set die   [[ord::get_db_block] getDieArea]
    set names [lrange $allowed 0 1]
    set grown [dict create]
    foreach guide [$net getGuides] {
        if {[[$guide getLayer] getName] ni $names} continue
        set box  [$guide getBox]
        set size [expr {min([$box dx], [$box dy])}]
        dict set grown [list [expr {max([$box xMin] - $size, [$die xMin])}] \
                            [expr {max([$box yMin] - $size, [$die yMin])}] \
                            [expr {min([$box xMax] + $size, [$die xMax])}] \
                            [expr {min([$box yMax] + $size, [$die yMax])}]] 1
    }
    set top  [$tech findLayer [lindex $names end]]
    set rect [odb::Rect]
    dict for {box unused} $grown {
        $rect init {*}$box
        foreach name $names {
            odb::dbGuide_create $net [$tech findLayer $name] $top $rect 0
        }
    }
    return [dict size $grown]
}

# Upper clock nets without wire or with wire off the clock layers
proc clock_nets_off {upper} {
    global clock_guide_reach_um
    set allowed [clock_layer_names]
    set reach   [expr {int(round($clock_guide_reach_um * [[ord::get_db_block] getDefUnits]))}]
    set off {}
    foreach net $upper {
        if {[$net getWire] eq "NULL" || [wire_off_layers $net $allowed $reach] > 0} {
            lappend off $net
        }
    }
    return $off
}

# A greedy choice, in the given order, of nets whose pins all lie farther
# than the distance from every pin of the nets chosen before
proc clock_nets_apart {nets distance} {
    set chosen {}
    set taken  {}
    foreach net $nets {
        set near 0
        foreach box [pin_boxes $net] {
            if {[distance_to_any $box $taken] <= $distance} {
                set near 1
                break
            }
        }
        if {$near} continue
        lappend chosen $net
        lappend taken {*}[pin_boxes $net]
    }
    return $chosen
}

proc distance_to_any {box boxes} {
    lassign $box x0 y0 x1 y1
    return [distance_to_pins $x0 $y0 $x1 $y1 $boxes]
}

# The router's violation count that the last fix pass left in the database
# and that pass's kind (0 routed clock nets again among obstructions, 1
# repaired with the wires kept, 2 repaired with the clock nets routed
# again), as block properties; {0 0} before the first pass
proc fix_pass_left {} {
    set block  [ord::get_db_block]
    set values {}
    foreach name {clock_fix_violations clock_fix_kind} {
        set property [odb::dbIntProperty_find $block $name]
        if {$property eq "NULL"} {
            lappend values 0
            continue
        }
        lappend values [$property getValue]
        odb::dbProperty_destroy $property
    }
    return $values
}

proc fix_pass_record {violations kind} {
    set block [ord::get_db_block]
    odb::dbIntProperty_create $block clock_fix_violations $violations
    odb::dbIntProperty_create $block clock_fix_kind $kind
}

# Signal nets of the violations in a router report that involve no
# routing obstruction, by name
proc violation_nets {report} {
    if {![file exists $report]} {
        error "violation_nets: $report is missing"
    }
    set handle [open $report]
    set text   [read $handle]
    close $handle
    set block [ord::get_db_block]
    set names [dict create]
    foreach line [split $text \n] {
        if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
        if {[string match *obstruction:* $sources]} continue
        foreach token [regexp -all -inline {net:\S+} $sources] {
            # The report writes names as the database holds them, with
            # escaped brackets
            set name [string range $token 4 end]
            set net  [$block findNet $name]
            if {$net eq "NULL"} {
                set net [$block findNet [string map {\\ {}} $name]]
            }
            if {$net eq "NULL"} {
                error "violation_nets: no net $name in the database"
            }
            set name [$net getName]
            if {[$net isSpecial]} continue
            dict set names $name 1
        }
    }
    return [dict keys $names]
}
