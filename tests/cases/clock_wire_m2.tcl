# ----------------------------------------------------------------------
# clock_wire_m2.tcl: routed database copy with a clock trunk wire on M2
# ----------------------------------------------------------------------

read_db $::env(CASE_DB_IN)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDefUnits]

proc far_point {net reach} {
    set boxes {}
    foreach iterm [$net getITerms] {
        lappend boxes [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
        lappend boxes [$bterm getBBox]
    }
    set iterator [odb::dbWirePathItr]
    set path     [odb::dbWirePath]
    set step     [odb::dbWirePathShape]
    $iterator begin [$net getWire]
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $step]} {
            set point [$step cget -point]
            set far 1
            foreach box $boxes {
                set dx [expr {max([$box xMin] - [$point x], [$point x] - [$box xMax], 0)}]
                set dy [expr {max([$box yMin] - [$point y], [$point y] - [$box yMax], 0)}]
                if {hypot($dx, $dy) < $reach} {
                    set far 0
                    break
                }
            }
            if {$far} {
                return [list [$point x] [$point y]]
            }
        }
    }
    return ""
}

# A routed clock net that drives a clock buffer, inverter or gate, and a
# point of its wire at least 3 um from every one of its pins
set chosen ""
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
    set upper 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|ICG)} [[[$iterm getInst] getMaster] getName]]} {
            set upper 1
        }
    }
    if {!$upper} continue
    set start [far_point $net [expr {3.0 * $dbu}]]
    if {$start ne ""} {
        set chosen $net
        break
    }
}
if {$chosen eq ""} {
    puts "clock_wire_m2: no routed clock net above the leaves with wire 3 um from its pins"
    exit 1
}

# Ten microns of M2 from that point
lassign $start x y
set encoder [odb::dbWireEncoder]
$encoder append [$chosen getWire]
$encoder newPath [$tech findLayer M2] ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + 10 * $dbu}] $y
$encoder end
puts [format "clock_wire_m2: 10 um of M2 added to %s at (%.3f, %.3f)" [$chosen getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
write_db $::env(CASE_DB_OUT)
