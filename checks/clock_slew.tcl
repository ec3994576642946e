# ----------------------------------------------------------------------
# clock_slew.tcl: slew at every clock tree pin, one corner and mode
# ----------------------------------------------------------------------

source checks/common.tcl

check_run clock_slew {
    set database [check_env CHECK_DB]
    set corner   [check_env CHECK_CORNER]
    set limit    [check_env CHECK_SLEW_PS $clock_slew_ps]
    set mode     [check_env CHECK_MODE]
    set roles    {SS slow TT typical FF fast}
    if {![dict exists $roles $corner]} {
        check_fail "unknown corner '$corner' (SS, TT or FF)"
    }
    if {$mode ni $timing_modes} {
        check_fail "unknown mode '$mode'"
    }
    set block [load_database $database]
    read_kit_liberty $corner

    # ---- parasitics --------------------------------------------------

    # Slews before routing are estimates, so an unrouted database passes
    # only as a dry run.
    set routed 0
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    set spef [check_env CHECK_SPEF none]
    if {$spef ne "none"} {
        read_spef [check_file $spef]
        set source "SPEF $spef"
    } elseif {$routed} {
        extract_routed
        set source "extracted from the routed wires"
    } elseif {[check_env CHECK_DRY_RUN 0]} {
        source $platform_dir/setRC.tcl
        set_wire_rc -clock -layer [lindex $clock_layers 0]
        estimate_parasitics -placement
        set source "estimated from placement (dry run)"
    } else {
        check_fail "$database is not routed"
    }
    puts "clock_slew: $database, corner $corner, mode $mode, parasitics $source, limit $limit ps"

    # ---- clock tree pins ---------------------------------------------

    set network [clock_network]
    set pins {}
    dict for {name entry} $network {
        foreach load [dict get $entry loads] {
            lassign $load pin kind
            lappend pins $pin $kind
            if {$kind in {buffer inverter gate}} {
                foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
                    lappend pins $output $kind
                }
            }
        }
    }

    # ---- slew --------------------------------------------------------

    # One mode a session: reading a second SDC after delete_clock crashed
    # OpenROAD in the arrival search.
    set ::SIGNOFF_MODE     $mode
    set ::SIGNOFF_ROLE     [dict get $roles $corner]
    set ::SIGNOFF_CORNER   $corner
    set ::clock_tree_built 1
    read_sdc [check_file [sdc_of $mode]]
    set_propagated_clock [all_clocks]

    # Pin properties read before a full timing update crashed OpenROAD
    sta::find_timing_cmd 1

    set slews {}
    foreach {pin kind} $pins {
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} {
            check_fail "no slew at [get_full_name $pin]"
        }
        lappend slews [list [get_full_name $pin] $kind $slew]
    }
    set slews [lsort -real -decreasing -index 2 $slews]
    set over 0
    foreach item $slews {
        if {[lindex $item 2] > $limit} {
            incr over
        }
    }

    puts [format "mode %-8s corner %s  pins %6d  over %3d ps %6d  worst %6.1f ps" \
        $mode $corner [llength $slews] $limit $over [lindex $slews 0 2]]
    foreach item [lrange $slews 0 19] {
        lassign $item name kind slew
        puts [format "  %6.1f  %-9s %s" $slew $kind $name]
    }
    if {$over > 0} {
        check_fail "clock slew over $limit ps at $over pins, $corner $mode"
    }
    puts "PASS"
}
