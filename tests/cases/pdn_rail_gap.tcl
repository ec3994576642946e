# ----------------------------------------------------------------------
# pdn_rail_gap.tcl: straps cut over 100 um, the rail check must fail
# ----------------------------------------------------------------------

source flow/load.tcl
source flow/rail_gaps.tcl

read_db $build_dir/2_2_pdn.odb
set block [ord::get_db_block]

# ---- bad grid --------------------------------------------------------

# Every VSS strap on M5 between x 150 and 250 um goes
set removed 0
foreach swire [[$block findNet VSS] getSWires] {
    foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} continue
        set centre [expr {([$wire xMin] + [$wire xMax]) / 2.0 / [$block getDefUnits]}]
        if {$centre > 150 && $centre < 250} {
            odb::dbSBox_destroy $wire
            incr removed
        }
    }
}
if {$removed == 0} {
    error "no VSS strap on M5 between x 150 and 250 um"
}

# ---- expected failure ------------------------------------------------

lassign [rail_gap VSS] gap place
puts [format "rail gap VSS %.3f um at %s, with %d straps removed" $gap $place $removed]
if {$gap <= $pdn_rail_gap_max} {
    error "the rail check passed a grid without straps over 100 um"
}
puts "the rail check failed on the cut grid, as required"
