# Trial, not part of the flow: the builder's delay buffers removed where every clock pin below
# them is late, on a tree-stage database, SS at the placement estimate.
# REBALANCE_GOAL (ps): a delay buffer is a candidate
# when the latest pin below it is at or after the goal; it goes only if the
# earliest pin below it stays at or after the floor (the earliest register
# clock pin of the database) once its own stage delay is taken off.
source flow/load.tcl
source flow/settings_route.tcl
set goal $::env(REBALANCE_GOAL)
load_repair_stage 4_1_tree
set ::clock_tree_built 1
read_sdc $sdc_flow
estimate_parasitics -placement
set block [ord::get_db_block]

proc plain {name} { string map {\\ {}} $name }
proc sinks_below {net} {
    set out {}
    foreach it [$net getITerms] {
        if {![$it isInputSignal]} continue
        set inst [$it getInst]
        if {[regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
            foreach o [$inst getITerms] {
                if {[$o isOutputSignal] && [$o getNet] ne "NULL"} { lappend out {*}[sinks_below [$o getNet]] }
            }
        } else {
            lappend out [plain "[$inst getName]/[[$it getMTerm] getName]"]
        }
    }
    return $out
}
proc arrivals {} {
    set a [dict create]
    foreach pin [sta::all_registers -clock_pins] {
        dict set a [get_full_name $pin] [get_property $pin arrival_max_rise]
    }
    return $a
}
proc summary {a} {
    set v [lsort -real [dict values $a]]
    set n [llength $v]
    set late 0
    foreach x $v { if {$x >= 509.3} { incr late } }
    return [format "min %.1f p50 %.1f max %.1f, %d pins at 509.3 ps or later" [lindex $v 0] [lindex $v [expr {$n/2}]] [lindex $v end] $late]
}
set a [arrivals]
puts "before: [summary $a]"
set floor [tcl::mathfunc::min {*}[dict values $a]]
set removed 0
for {set round 1} {$round <= 20} {incr round} {
    set cands {}
    foreach inst [$block getInsts] {
        if {![string match delaybuf_* [$inst getName]]} continue
        set out [[$inst findITerm Y] getNet]
        set sinks [lmap s [sinks_below $out] {expr {[dict exists $a $s] ? $s : [continue]}}]
        if {[llength $sinks] == 0} continue
        set vals [lmap s $sinks {dict get $a $s}]
        set hi [tcl::mathfunc::max {*}$vals]
        set lo [tcl::mathfunc::min {*}$vals]
        set in_arr [get_property [get_pins [$inst getName]/A] arrival_max_rise]
        set d 0.0
        foreach it [$out getITerms] {
            if {![$it isInputSignal]} continue
            set p [get_pins -quiet [plain "[[$it getInst] getName]/[[$it getMTerm] getName]"]]
            if {$p ne ""} { set d [expr {max($d, [get_property $p arrival_max_rise] - $in_arr)}] }
        }
        if {$hi >= $goal && $lo - $d >= $floor} {
            lappend cands [list $hi $inst $sinks $d]
        }
    }
    # Highest first; one buffer per set of pins in a round
    set taken [dict create]
    set batch 0
    foreach c [lsort -real -decreasing -index 0 $cands] {
        lassign $c hi inst sinks d
        set clash 0
        foreach s $sinks { if {[dict exists $taken $s]} { set clash 1; break } }
        if {$clash} continue
        foreach s $sinks { dict set taken $s 1 }
        set in  [[$inst findITerm A] getNet]
        set out [[$inst findITerm Y] getNet]
        set loads [lmap it [$out getITerms] {expr {[$it isInputSignal] ? $it : [continue]}}]
        foreach it $loads { $it disconnect }
        [$inst findITerm A] disconnect
        [$inst findITerm Y] disconnect
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out
        foreach it $loads { $it connect $in }
        incr batch
    }
    if {$batch == 0} break
    incr removed $batch
    estimate_parasitics -placement
    set a [arrivals]
    puts "round $round: $batch removed, $removed in all: [summary $a]"
}
puts "after: [summary $a]"
report_clock_skew -digits 1
