# ----------------------------------------------------------------------
# floorplan.tcl: outline, macros, keep-outs, taps and pins
# ----------------------------------------------------------------------

source flow/load.tcl

read_kit_lefs
read_corner ss
read_verilog $build_dir/1_synth.v
link_design $design_top

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ---- unread macro outputs --------------------------------------------

# A macro output that nothing reads is disconnected, so that the router looks
# for no access to it: rd_out[0] of the rotated 2048x39 strips has none.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND} || ![$iterm isOutputSignal]} continue
        if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            puts "unread macro output [$inst getName]/[[$iterm getMTerm] getName] disconnected"
            $iterm disconnect
        }
    }
}

proc um {value} { return [expr {round($value * $::dbu)}] }
proc snap {value step} { return [expr {round($value / $step) * $step}] }
proc snap_down {value step} { return [expr {floor($value / $step + 1e-9) * $step}] }

# ---- area and outline ------------------------------------------------

# Each DFFHQNxN is counted as the SDFHxN that scan replacement makes of it
set db          [ord::get_db]
set cell_area   0.0
set scan_area   0.0
set macro_area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} [$master getName] -> drive vt]} {
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        if {$twin eq "NULL"} {
            error "no scan twin for [$master getName]"
        }
        set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    }
    set scan_area [expr {$scan_area + $area}]
}

set core_area   [expr {($scan_area + $macro_area) / $fp_utilization}]
set core_height [snap [expr {sqrt($core_area / $fp_aspect)}] $fp_row_height]
set core_width  [snap [expr {$core_area / $core_height}] $fp_grid]

# After RTL freeze the outline stays put, and the derived one is only reported
set derived_core [list $core_width $core_height]
if {[llength $fp_frozen_core] == 2} {
    lassign $fp_frozen_core core_width core_height
}

set margin      [expr {5 * $fp_row_height}]
set core_x0     $margin
set core_y0     $margin
set core_x1     [expr {$core_x0 + $core_width}]
set core_y1     [expr {$core_y0 + $core_height}]
set die_x1      [expr {$core_x1 + $margin}]
set die_y1      [expr {$core_y1 + $margin}]

initialize_floorplan \
    -die_area  [list 0 0 $die_x1 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
    -site      $fp_site
source $platform_dir/openRoad/make_tracks.tcl

# ---- macros ----------------------------------------------------------

proc find_macro {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp "^$pattern\$" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macro pattern '$pattern' matches [llength $found] instances"
    }
    return [lindex $found 0]
}

proc pins_centre {inst {prefix ""}} {
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
        if {$prefix ne "" && ![string match "$prefix*" [$mterm getName]]} continue
        set box [$iterm getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
    }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Side of the box that a point lies nearest to
proc side_of {box point} {
    lassign $point x y
    set distances [list \
        N [expr {[$box yMax] - $y}] S [expr {$y - [$box yMin]}] \
        E [expr {[$box xMax] - $x}] W [expr {$x - [$box xMin]}]]
    set best ""
    foreach {side distance} $distances {
        if {$best eq "" || $distance < $nearest} {
            set best $side
            set nearest $distance
        }
    }
    return $best
}

# Places a macro at its lower left corner, in the first orientation that puts
# its pins on pin_side and its read data toward data_end (N, S, E, W or any)
proc place_facing {inst x y pin_side data_end} {
    set box_w [[$inst getMaster] getWidth]
    set box_h [[$inst getMaster] getHeight]
    set candidates [expr {$pin_side in {N S} ? {R90 R270 MXR90 MYR90} : {R0 MY MX R180}}]
    foreach orient $candidates {
        $inst setOrient $orient
        $inst setLocation [um $x] [um $y]
        set box [$inst getBBox]
        if {[side_of $box [pins_centre $inst]] ne $pin_side} continue
        if {$data_end ne "any"} {
            lassign [pins_centre $inst rd_out] data_x data_y
            lassign [pins_centre $inst addr_in] addr_x addr_y
            set toward [expr {$pin_side in {N S} \
                ? ($data_x > $addr_x ? "E" : "W") : ($data_y > $addr_y ? "N" : "S")}]
            if {$toward ne $data_end} continue
        }
        $inst setPlacementStatus FIRM
        puts [format "macro %-40s %-6s at (%.3f, %.3f)" [$inst getName] $orient $x $y]
        return
    }
    error "no orientation of [$inst getName] puts its pins $pin_side with data $data_end"
}

set strip_master [$db findMaster fakeram7_2048x39]
set bank_master  [$db findMaster fakeram_256x64]
set strip_long   [expr {[$strip_master getHeight] / double($dbu)}]
set strip_short  [expr {[$strip_master getWidth] / double($dbu)}]
set bank_width   [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height  [expr {[$bank_master getHeight] / double($dbu)}]
set core_mid_x   [expr {($core_x0 + $core_x1) / 2.0}]

# Digit buffer, flush north and centred
set x [snap [expr {$core_mid_x - $strip_long / 2}] $fp_grid]
set y [expr {$core_y1 - $strip_short}]
place_facing [find_macro $digit_buffer] $x $y S any

# Index lists, flush south either side of the output gap, read data toward it
set list_west_x [snap [expr {$core_mid_x - $fp_output_gap / 2 - $strip_long}] $fp_grid]
set list_east_x [snap [expr {$core_mid_x + $fp_output_gap / 2}] $fp_grid]
place_facing [find_macro [lindex $index_lists 0]] $list_west_x $core_y0 N E
place_facing [find_macro [lindex $index_lists 1]] $list_east_x $core_y0 N W

# A rotated strip's pins are reached only by a via up to M5, whose wire must
# leave on an M5 track, so each strip moves east until its pins sit on them
proc align_pins {inst layer_name} {
    set tracks [[$::block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]] getGridX]
    set pitch  [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
    set box    [[$inst findITerm {rd_out[1]}] getBBox]
    set shift  [expr {([lindex $tracks 0] - ([$box xMin] + [$box xMax]) / 2) % $pitch}]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $shift}] $y
    $inst setPlacementStatus FIRM
    puts [format "macro %-40s moved %d nm east onto %s tracks" [$inst getName] $shift $layer_name]
}

foreach pattern [concat [list $digit_buffer] $index_lists] {
    align_pins [find_macro $pattern] M5
}

# Each strip pin must also cross an M4 track, or the router finds it on no
# grid (DRT-0418). On the 4:1 outline the digit buffer's pins sat 10 to 34
# nm above the nearest track, so a strip whose pins miss the tracks moves
# into the core until their centres sit on one.
proc align_pins_across {inst layer_name} {
    set tracks [[$::block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]] getGridY]
    set pitch  [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
    set box    [[$inst findITerm {rd_out[1]}] getBBox]
    set below  [expr {([$box yMin] - [lindex $tracks 0]) % $pitch}]
    if {$below == 0 || $pitch - $below <= [$box dy]} {
        return
    }
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    set offset [expr {($centre - [lindex $tracks 0]) % $pitch}]
    set shift  [expr {[side_of [$inst getBBox] [pins_centre $inst]] eq "S" ? -$offset : $pitch - $offset}]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + $shift}]
    $inst setPlacementStatus FIRM
    puts [format "macro %-40s moved %d nm %s onto %s tracks" [$inst getName] [expr {abs($shift)}] \
        [expr {$shift < 0 ? "south" : "north"}] $layer_name]
}

foreach pattern [concat [list $digit_buffer] $index_lists] {
    align_pins_across [find_macro $pattern] M4
}

# Banks centred in the middle band, clear of the strips' halos; they may cut
# into a pin channel where the band is lower than bank, halos and channels.
# The bank's pins lie on the M4 tracks, and so get planar access, only when
# its origin is on the 48 nm M4 pitch.
set band_y0 [expr {$core_y0 + $strip_short + $fp_macro_halo}]
set band_y1 [expr {$core_y1 - $strip_short - $fp_macro_halo}]
set bank_y  [snap_down [expr {($band_y0 + $band_y1 - $bank_height) / 2}] $fp_row_height]
set bank_y  [snap_down $bank_y $fp_m4_pitch]
if {$bank_y - $fp_macro_halo < $band_y0 || $bank_y + $bank_height + $fp_macro_halo > $band_y1} {
    error [format "middle band %.2f um is too low for the banks (%.2f um with halos)" \
        [expr {$band_y1 - $band_y0}] [expr {$bank_height + 2 * $fp_macro_halo}]]
}

# Banks upright above their lane's index list, facing across the count channel
foreach pair $bank_pairs list_x [list $list_west_x $list_east_x] lane {0 1} {
    set pair_mid   [expr {$list_x + $strip_long / 2}]
    set west_x     [snap [expr {$pair_mid - $fp_bank_channel / 2 - $bank_width}] $fp_grid]
    set east_x     [snap [expr {$pair_mid + $fp_bank_channel / 2}] $fp_grid]
    lassign $pair even odd

    # Lane 1 mirrors lane 0, so its even bank stands east
    if {$lane == 0} {
        place_facing [find_macro $even] $west_x $bank_y E S
        place_facing [find_macro $odd]  $east_x $bank_y W S
    } else {
        place_facing [find_macro $odd]  $west_x $bank_y E S
        place_facing [find_macro $even] $east_x $bank_y W S
    }
}

# ---- keep-outs -------------------------------------------------------

# Rows stop at the halo; short row pieces beside a macro could get no tap.
# Above and below a macro they stop half a row short of it, since a rail
# within about 60 nm of the halo gets no via from the straps, which end
# at the halo (build A: VSS under the digit buffer, 178 um without a via).
cut_rows -halo_width_x $fp_macro_halo -halo_width_y [expr {$fp_macro_halo + $fp_row_height / 2}] \
    -row_min_width 14

# A placement blockage along each strip's pin edge keeps room for the hold
# buffers that the macros' 50 ps hold needs. It is hard through placement
# and turns soft for the hold repair.
foreach pattern [concat [list $digit_buffer] $index_lists] {
    set box [[find_macro $pattern] getBBox]
    set x0  [expr {[$box xMin] / double($dbu)}]
    set x1  [expr {[$box xMax] / double($dbu)}]
    if {[side_of $box [pins_centre [find_macro $pattern]]] eq "S"} {
        set y1 [expr {[$box yMin] / double($dbu) - $fp_macro_halo}]
        set y0 [expr {$y1 - $fp_pin_channel}]
    } else {
        set y0 [expr {[$box yMax] / double($dbu) + $fp_macro_halo}]
        set y1 [expr {$y0 + $fp_pin_channel}]
    }
    set blockage [odb::dbBlockage_create $block [um $x0] [um $y0] [um $x1] [um $y1]]
    puts [format "pin channel %.3f %.3f %.3f %.3f" $x0 $y0 $x1 $y1]
}

# ---- taps ------------------------------------------------------------

tapcell \
    -distance       $fp_tap_distance \
    -tapcell_master $fp_tap_master \
    -endcap_master  $fp_tap_master

# ---- pins ------------------------------------------------------------

# Pin centres on the layer's own tracks
proc track {layer_name value axis} {
    set grid [$::block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
    set list [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    set target [um $value]
    set best [lindex $list 0]
    foreach candidate $list {
        if {abs($candidate - $target) < abs($best - $target)} {
            set best $candidate
        }
    }
    return [expr {$best / double($::dbu)}]
}

proc place_edge_pins {names edge start end layers} {
    set count [llength $names]
    set pitch [expr {($end - $start) / double($count)}]
    set index 0
    foreach name $names {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set along [expr {$start + ($index + 0.5) * $pitch}]
        switch $edge {
            N { set location [list [track $layer $along x] $::die_y1] }
            S { set location [list [track $layer $along x] 0] }
            W { set location [list 0 [track $layer $along y]] }
        }
        set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($::dbu)}]
        set size  [expr {$edge in {N S} ? [list $width 0.4] : [list 0.4 $width]}]
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
            -force_to_die_boundary
        incr index
    }
}

proc bus {name msb} {
    set bits {}
    for {set bit 0} {$bit <= $msb} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# North: scalar stream spread over the digit buffer's width and crossing it
# on M5/M7, so that the input register sits above the ingress. The handshake
# sits just west of the buffer, above the ingress control, which placement
# puts beside the buffer's address pins. In the middle of the edge it was
# 90 um from that control, and s_axis_tvalid missed by 66 ps (run R3).
set digit_box [[find_macro $digit_buffer] getBBox]
set digit_x0  [expr {[$digit_box xMin] / double($dbu)}]
place_edge_pins [bus s_axis_tdata 255] N [expr {$digit_x0 + 1}] \
    [expr {[$digit_box xMax] / double($dbu) - 1}] $fp_pin_layer_v
place_edge_pins {s_axis_tuser s_axis_tvalid s_axis_tready} N \
    [expr {$digit_x0 - $fp_handshake}] [expr {$digit_x0 - 1}] $fp_pin_layer_v

# South: both lanes in the output gap, lane 0 to the west
set south {}
foreach lane {0 1} {
    lappend south {*}[bus m_axis${lane}_tdata 39] m_axis${lane}_tlast m_axis${lane}_tvalid m_axis${lane}_tready
}
set gap_x0 [expr {$list_west_x + $strip_long + $fp_macro_halo}]
set gap_x1 [expr {$list_east_x - $fp_macro_halo}]
place_edge_pins $south S $gap_x0 $gap_x1 $fp_pin_layer_v

# West: clock at mid-height on M6 for the trunk, reset and scan around it
set mid_y [expr {($core_y0 + $core_y1) / 2.0}]
place_pin -pin_name clk -layer M6 -location [list 0 [track M6 $mid_y y]] \
    -pin_size [list 0.4 [expr {[[[ord::get_db_tech] findLayer M6] getWidth] / double($dbu)}]] \
    -force_to_die_boundary
set west_below [concat rst_n scan_en [bus scan_in 7]]
set west_above [bus scan_out 7]
place_edge_pins $west_below W [expr {$mid_y - 12}] [expr {$mid_y - 1}] $fp_pin_layer_h
place_edge_pins $west_above W [expr {$mid_y + 1}] [expr {$mid_y + 9}] $fp_pin_layer_h

# ---- checks and report -----------------------------------------------

read_sdc $sdc_flow

# Macros inside the core and apart by two halos
set macro_insts [lsearch -all -inline -not [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? $inst : ""}}] {}]
set core [$block getCoreArea]
foreach inst $macro_insts {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "[$inst getName] lies outside the core"
    }
    foreach other $macro_insts {
        if {$other eq $inst} continue
        set near [$other getBBox]
        set gap [um [expr {2 * $fp_macro_halo}]]
        if {[$box xMin] < [$near xMax] + $gap && [$near xMin] < [$box xMax] + $gap &&
            [$box yMin] < [$near yMax] + $gap && [$near yMin] < [$box yMax] + $gap} {
            error "[$inst getName] and [$other getName] are closer than two halos"
        }
    }
}

set south_row  [expr {2 * $strip_long + $fp_output_gap + 2 * $fp_macro_halo}]
write_report floorplan.txt [list \
    [format "cell area, synthesis        %10.1f um2" $cell_area] \
    [format "cell area, scan flops       %10.1f um2" $scan_area] \
    [format "macro area                  %10.1f um2" $macro_area] \
    [format "target utilization          %10.2f" $fp_utilization] \
    [format "core                        %10.3f x %.3f um" $core_width $core_height] \
    [format "core derived from netlist   %10.3f x %.3f um" {*}$derived_core] \
    [format "die                         %10.3f x %.3f um" $die_x1 $die_y1] \
    [format "utilization, scan cells     %10.3f" [expr {($scan_area + $macro_area) / ($core_width * $core_height)}]] \
    [format "middle band                 %10.3f um" [expr {$band_y1 - $band_y0}]] \
    [format "south row with halos        %10.3f um (core width %.3f um)" $south_row $core_width] \
    [format "macros placed               %10d" [llength $macro_insts]]]

save_stage 2_1_floorplan
