# ----------------------------------------------------------------------
# rail_gaps.tcl: followpin length between strap vias
# ----------------------------------------------------------------------

# Widest stretch of any M2 followpin of a net between the M5 straps that
# cross it, or between a strap and the rail's end, in um, with its place
proc rail_gap {net_name} {
    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]
    set rails  {}
    set straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            switch [[$wire getTechLayer] getName] {
                M2 { lappend rails  [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]] }
                M5 { lappend straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]] }
            }
        }
    }
    if {[llength $rails] == 0 || [llength $straps] == 0} {
        error "$net_name has [llength $rails] M2 rails and [llength $straps] M5 straps"
    }
    set worst 0
    set place ""
    foreach rail $rails {
        lassign $rail x0 y0 x1 y1
        set points [list $x0 $x1]
        foreach strap $straps {
            lassign $strap sx0 sy0 sx1 sy1
            if {$sx1 >= $x0 && $sx0 <= $x1 && $sy0 <= $y0 && $sy1 >= $y1} {
                lappend points [expr {($sx0 + $sx1) / 2}]
            }
        }
        set points [lsort -integer $points]
        for {set i 1} {$i < [llength $points]} {incr i} {
            set gap [expr {[lindex $points $i] - [lindex $points [expr {$i - 1}]]}]
            if {$gap > $worst} {
                set worst $gap
                set place [format "y %.3f um, x %.3f to %.3f um" [expr {double($y0) / $dbu}] \
                    [expr {double([lindex $points [expr {$i - 1}]]) / $dbu}] [expr {double([lindex $points $i]) / $dbu}]]
            }
        }
    }
    return [list [expr {double($worst) / $dbu}] $place]
}
