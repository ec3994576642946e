# ----------------------------------------------------------------------
# cell_report.tcl: cell counts, utilization and clock arrival figures
# ----------------------------------------------------------------------

source checks/common.tcl

# Counts and areas of one block
proc block_figures {block} {
    set dbu        [$block getDefUnits]
    set cells      0
    set macros     0
    set flops      0
    set cell_area  0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name   [$master getName]
        set area   [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
        if {[$master isBlock]} {
            incr macros
            set macro_area [expr {$macro_area + $area}]
        } elseif {![is_physical_only $name]} {
            incr cells
            set cell_area [expr {$cell_area + $area}]
            if {[regexp {^(DFF|SDF)} $name]} {
                incr flops
            }
        }
    }
    set core      [$block getCoreArea]
    set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
    if {$core_area <= 0} {
        check_fail "[$block getName] has no core area"
    }
    return [dict create cells $cells flops $flops macros $macros \
        cell_area $cell_area macro_area $macro_area core_area $core_area \
        utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
}

proc print_figures {label figures} {
    dict with figures {
        puts [format "%-10s cells %7d  flops %6d  macros %2d  cell area %9.1f um2  macro area %9.1f um2  core %9.1f um2  utilization %5.1f%%" \
            $label $cells $flops $macros $cell_area $macro_area $core_area $utilization]
    }
}

proc statistics {values} {
    set count [llength $values]
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    return [list [tcl::mathfunc::min {*}$values] [expr {$sum / $count}] [tcl::mathfunc::max {*}$values]]
}

check_run cell_report {

    # ---- scan-stitched netlist before the tree -----------------------

    # The earlier database goes into a database object of its own, so that
    # the session keeps the later one for timing.
    set before_path [check_file [check_env CHECK_DB_BEFORE]]
    set before_db   [odb::dbDatabase_create]
    odb::read_db $before_db $before_path
    set before      [[$before_db getChip] getBlock]
    if {[$before getInsts] eq ""} {
        check_fail "$before_path holds no instances"
    }
    puts "cell_report: before the tree $before_path"
    print_figures before [block_figures $before]
    set scan_cells 0
    foreach inst [$before getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]]} {
            incr scan_cells
        }
    }
    if {$scan_cells == 0} {
        check_fail "$before_path has no scan flip-flops, so it is not the scan-stitched netlist"
    }

    # ---- after the tree ----------------------------------------------

    set after_path [check_env CHECK_DB_AFTER]
    set block      [load_database $after_path]
    puts "cell_report: after the tree $after_path"
    print_figures after [block_figures $block]

    read_kit_liberty SS
    source $platform_dir/setRC.tcl
    set routed 0
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    if {$routed} {
        extract_routed
        puts "cell_report: parasitics extracted from the routed wires"
    } else {
        set_wire_rc -clock -layer [lindex $clock_layers 0]
        estimate_parasitics -placement
        puts "cell_report: parasitics estimated from placement"
    }

    # ---- clock arrival at SS -----------------------------------------

    # One mode a session: reading a second SDC after delete_clock crashed
    # OpenROAD in the arrival search.
    set mode [check_env CHECK_MODE func]
    if {$mode ni $timing_modes} {
        check_fail "unknown mode '$mode'"
    }
    set ::SIGNOFF_MODE     $mode
    set ::SIGNOFF_ROLE     slow
    set ::SIGNOFF_CORNER   SS
    set ::clock_tree_built 1
    read_sdc [check_file [sdc_of $mode]]
    set_propagated_clock [all_clocks]
    set network [clock_network]
    set insertion_limit [check_env CHECK_INSERTION_PS $insertion_ps]
    set over  0
    set worst 0.0

    # Pin arrivals read before a full timing update crashed OpenROAD
    sta::find_timing_cmd 1

    puts [format "%-10s %-6s %-9s %7s %9s %9s %9s %9s" clock mode sinks count min_ps mean_ps max_ps skew_ps]
    foreach clock [all_clocks] {
        set clock_name [get_name $clock]
        set arrivals [dict create register {} macro {}]
        set late {}
        dict for {name entry} $network {
            foreach load [dict get $entry loads] {
                lassign $load pin kind
                if {$kind ni {register macro}} continue
                set arrival [get_property $pin arrival_max_rise]
                if {![string is double -strict $arrival]} {
                    check_fail "no clock arrival at [get_full_name $pin] in mode $mode"
                }
                dict lappend arrivals $kind $arrival
                if {$kind eq "register" && $arrival >= $insertion_limit} {
                    lappend late [list [get_full_name $pin] $arrival]
                }
            }
        }
        if {[llength [dict get $arrivals register]] == 0} {
            check_fail "clock $clock_name reaches no register in mode $mode"
        }
        foreach kind {register macro} {
            set values [dict get $arrivals $kind]
            if {[llength $values] == 0} continue
            lassign [statistics $values] low mean high
            puts [format "%-10s %-6s %-9s %7d %9.1f %9.1f %9.1f %9.1f" \
                $clock_name $mode ${kind}s [llength $values] $low $mean $high [expr {$high - $low}]]
        }

        # ---- insertion limit ----------------------------------------

        set late [lsort -real -decreasing -index 1 $late]
        foreach item [lrange $late 0 9] {
            puts [format "late       %-60s %9.1f" {*}$item]
        }
        if {[llength $late] > 0} {
            puts [format "cell_report: %d register clock pins of %s at or over %.1f ps in mode %s" \
                [llength $late] $clock_name $insertion_limit $mode]
        }
        incr over [llength $late]
        if {[llength $late] > 0 && [lindex $late 0 1] > $worst} {
            set worst [lindex $late 0 1]
        }
    }
    if {$over > 0} {
        check_fail [format "register clock insertion at SS reaches %.1f ps, limit below %.1f ps" \
            $worst $insertion_limit]
    }
    puts [format "cell_report: register clock insertion at SS below %.1f ps in mode %s" $insertion_limit $mode]
    puts "PASS"
}
