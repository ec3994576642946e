# ----------------------------------------------------------------------
# slvt_swap.tcl: database copy with 40% of its cells swapped to SLVT
# ----------------------------------------------------------------------

read_db $::env(CASE_DB_IN)
set db    [ord::get_db]
set block [ord::get_db_block]

# Every standard cell with an SLVT twin is swapped until 40% are SLVT
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    lappend cells $inst
}
set target  [expr {int(ceil(0.40 * [llength $cells]))}]
set swapped 0
foreach inst $cells {
    if {$swapped >= $target} break
    if {![regexp {^(.*)_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] -> base]} continue
    set twin [$db findMaster ${base}_ASAP7_75t_SL]
    if {$twin eq "NULL"} continue
    $inst swapMaster $twin
    incr swapped
}
puts "slvt_swap: $swapped of [llength $cells] cells swapped to SLVT"
if {$swapped < $target} {
    puts "slvt_swap: only $swapped cells have an SLVT twin"
    exit 1
}
write_db $::env(CASE_DB_OUT)
