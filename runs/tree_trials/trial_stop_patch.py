# Patch a trial clone's flow/cts.tcl: with BSF_CTS_TRIAL set, stop after the tree's own moves,
# report insertion and slews at the SS estimate and save 4_1_tree.odb (no func repair). Trial only.
import sys
p = sys.argv[1] + '/flow/cts.tcl'
s = open(p).read()
anchor = '# ---- func mode repair ------------------------------------------------'
stop = r'''
if {[info exists ::env(BSF_CTS_TRIAL)]} {
    set ::clock_tree_built 1
    read_sdc $sdc_flow
    set_dont_use $timing_dont_use
    estimate_parasitics -placement
    set rows {}
    foreach pin [sta::all_registers -clock_pins] {
        lappend rows [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
    }
    set rows [lsort -real -decreasing -index 0 $rows]
    set worst_slew 0.0
    foreach pin [clock_tree_pins [get_nets [[$clock_pin getNet] getName]]] {
        set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
    }
    set h [open $reports/trial_summary.txt w]
    puts $h [format "insertion min %.1f max %.1f ps, worst clock slew %.1f ps, over target %d worst %.1f" \
        [lindex $rows end 0] [lindex $rows 0 0] $worst_slew $over_target $over_worst]
    set n509 0; set n545 0
    foreach r $rows { if {[lindex $r 0] >= 509.3} {incr n509}; if {[lindex $r 0] >= 545.4} {incr n545} }
    puts $h "pins >= 509.3 ps: $n509, >= 545.4 ps: $n545, port mean $port_mean"
    foreach r [lrange $rows 0 40] { puts $h [format "%7.1f %s" {*}$r] }
    puts $h "--- over target"
    puts $h [join $over_lines \n]
    close $h
    save_stage 4_1_tree
    exit
}
'''
assert anchor in s
s = s.replace(anchor, stop + anchor, 1)
open(p, 'w').write(s)
