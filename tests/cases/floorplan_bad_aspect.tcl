# ----------------------------------------------------------------------
# floorplan_bad_aspect.tcl: a 3.91:1 die, rules must fail
# ----------------------------------------------------------------------

source flow/settings.tcl

read_db $build_dir/3_3_place.odb
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ---- bad outline -----------------------------------------------------

# Release 1.2's die, 389.934 x 99.630 um, drawn around the placed core
set width  [expr {round(389.934 * $dbu)}]
set height [expr {round(99.630 * $dbu)}]
$block setDieArea [odb::new_Rect 0 0 $width $height]

file mkdir $build_dir/cases
write_db $build_dir/cases/bad_aspect.odb

# ---- expected failure ------------------------------------------------

set ::env(BSF_CHECK_DB) $build_dir/cases/bad_aspect.odb
set ::env(BSF_CHECK_RULES) outline
set status [catch {exec openroad -no_init -no_splash -exit checks/floorplan_rules.tcl} output]
puts $output
if {$status == 0} {
    error "floorplan rules passed a 3.91:1 die"
}
if {![regexp -line {^FAIL  outline: die 389.934 x 99.630 um, 3.914:1} $output]} {
    error "floorplan rules failed, but not on the outline"
}
puts "floorplan rules failed on the 3.91:1 die, as required"
