# ----------------------------------------------------------------------
# scan_rules_broken.tcl: one scan input moved, scan rule must fail
# ----------------------------------------------------------------------

source flow/settings.tcl

read_db $::env(BSF_CASE_DB)
set block [ord::get_db_block]

# ---- broken chain ----------------------------------------------------

# One flop's scan input moves to the output of another flop, which then
# drives two scan inputs while the first chain loses its tail
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops $inst
        if {[llength $flops] == 2} break
    }
}
if {[llength $flops] < 2} {
    error "no scan flops in $::env(BSF_CASE_DB)"
}
lassign $flops moved source
set input [$moved findITerm SI]
$input disconnect
$input connect [[$source findITerm QN] getNet]

file mkdir $build_dir/cases
write_db $build_dir/cases/scan_broken.odb

# ---- expected failure ------------------------------------------------

set ::env(BSF_CHECK_DB)    $build_dir/cases/scan_broken.odb
set ::env(BSF_CHECK_RULES) scan_chains
set status [catch {exec openroad -no_init -no_splash -exit checks/floorplan_rules.tcl} output]
puts $output
if {$status == 0} {
    error "the scan rule passed a chain with a moved scan input"
}
if {![regexp -line {^FAIL  scan_chains: } $output]} {
    error "the rules failed, but not on the scan chains"
}
puts "the scan rule failed on the moved scan input, as required"
