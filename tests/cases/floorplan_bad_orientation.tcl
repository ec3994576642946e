# ----------------------------------------------------------------------
# floorplan_bad_orientation.tcl: digit buffer turned, rules must fail
# ----------------------------------------------------------------------

source flow/settings.tcl

read_db $build_dir/3_3_place.odb
set block [ord::get_db_block]

# ---- bad floorplan ---------------------------------------------------

# The digit buffer keeps its place but turns its pins north, away from the band
set digit {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "^$digit_buffer\$" [$inst getName]]} {
        set digit $inst
    }
}
if {$digit eq ""} {
    error "no digit buffer in the placed database"
}
set box [$digit getBBox]
set x [$box xMin]
set y [$box yMin]
$digit setPlacementStatus PLACED
$digit setOrient [expr {[$digit getOrient] eq "R270" ? "R90" : "R270"}]
$digit setLocation $x $y
$digit setPlacementStatus FIRM

file mkdir $build_dir/cases
write_db $build_dir/cases/bad_orientation.odb

# ---- expected failure ------------------------------------------------

set ::env(BSF_CHECK_DB) $build_dir/cases/bad_orientation.odb
set status [catch {exec openroad -no_init -no_splash -exit checks/floorplan_rules.tcl} output]
puts $output
if {$status == 0} {
    error "floorplan rules passed a turned digit buffer"
}
if {![regexp -line {^FAIL  macro_orientation: .*pins N} $output]} {
    error "floorplan rules failed, but not on the digit buffer's orientation"
}
puts "floorplan rules failed on the turned digit buffer, as required"
