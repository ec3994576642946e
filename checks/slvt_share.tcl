# ----------------------------------------------------------------------
# slvt_share.tcl: SLVT share of the standard cells
# ----------------------------------------------------------------------

source checks/common.tcl

check_run slvt_share {
    set database [check_env CHECK_DB]
    set block    [load_database $database]

    # ---- counts by Vt ------------------------------------------------

    set counts   [dict create LVT 0 RVT 0 SLVT 0 SRAM 0]
    set total    0
    set macros   0
    set physical 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name   [$master getName]
        if {[$master isBlock]} {
            incr macros
            continue
        }
        if {[is_physical_only $name]} {
            incr physical
            continue
        }
        set vt [vt_of $name]
        if {$vt eq ""} {
            check_fail "no Vt in master name $name ([$inst getName])"
        }
        dict incr counts $vt
        incr total
    }
    if {$total == 0} {
        check_fail "$database has no standard cells"
    }

    # ---- report ------------------------------------------------------

    set limit [expr {100.0 * $max_slvt_share}]
    set share [expr {100.0 * [dict get $counts SLVT] / $total}]
    puts "slvt_share: $database"
    foreach vt {LVT RVT SLVT SRAM} {
        puts [format "%-6s %8d  %5.1f%%" $vt [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / $total}]]
    }
    puts [format "%-6s %8d" total $total]
    puts [format "not counted: %d macros, %d tap, fill and decap cells" $macros $physical]
    puts [format "SLVT share %.2f%%, limit %.0f%%" $share $limit]
    if {$share > $limit} {
        check_fail [format "SLVT share %.2f%% is over %.0f%%" $share $limit]
    }
    puts "PASS"
}
