# Trial probe, not part of the flow: register clock arrivals at SS on a tree-stage
# database (placement estimate), split into the registers below clk_regs (the
# register tree) and the rest (below the clock gates), and the arrival at each
# stage of the register tree's root delay chain. The chain's net names are those
# of the 60 um tree; run from a clone whose build holds the database.
source flow/load.tcl
source flow/settings_route.tcl
load_repair_stage 4_1_tree
set ::clock_tree_built 1
read_sdc $sdc_flow
estimate_parasitics -placement
set block [ord::get_db_block]
# sinks below clk_regs
proc sinks_below {net} {
  set out {}
  foreach it [$net getITerms] {
    if {![$it isInputSignal]} continue
    set inst [$it getInst]
    set m [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|ICG)} $m]} {
      foreach o [$inst getITerms] { if {[$o isOutputSignal] && [$o getNet] ne "NULL"} { lappend out {*}[sinks_below [$o getNet]] } }
    } else { lappend out [string map {\\ {}} "[$inst getName]/[[$it getMTerm] getName]"] }
  }
  return $out
}
set regs [dict create]
foreach p [sinks_below [$block findNet clk_regs]] { dict set regs $p 1 }
set a {}; set b {}
foreach pin [sta::all_registers -clock_pins] {
  set n [get_full_name $pin]; set v [get_property $pin arrival_max_rise]
  if {[dict exists $regs $n]} {lappend a $v} else {lappend b $v}
}
proc stats {l} { set s [lsort -real $l]; set n [llength $s]; return [format "n %d min %.1f p50 %.1f p90 %.1f p99 %.1f max %.1f" $n [lindex $s 0] [lindex $s [expr {$n/2}]] [lindex $s [expr {int($n*0.9)}]] [lindex $s [expr {int($n*0.99)}]] [lindex $s end]] }
puts "under clk_regs: [stats $a]"
puts "other registers: [stats $b]"
foreach n {clk_regs delaynet_96_core_clk delaynet_95_core_clk delaynet_94_core_clk net25179} {
  set net [$block findNet $n]
  if {$net eq "NULL"} {puts "$n missing"; continue}
  set d [$net getFirstDriverInst]
  set pin [get_pins [$d getName]/A]
  puts [format "%s driver %s %s arrival at A %.1f" $n [$d getName] [[$d getMaster] getName] [get_property $pin arrival_max_rise]]
}
set p [get_pins clkbuf_0_clk_regs/A]; puts [format "clkbuf_0_clk_regs/A %.1f" [get_property $p arrival_max_rise]]
