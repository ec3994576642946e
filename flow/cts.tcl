# ----------------------------------------------------------------------
# cts.tcl: clock tree, SRAM clock drivers and timing repair
# ----------------------------------------------------------------------

source flow/load.tcl
source flow/settings_route.tcl
source flow/cts_balance.tcl

# The tree step builds the tree and repairs the func mode; the shift step
# repairs hold on the scan paths in a session of its own, because a second
# SDC in one session has crashed the arrival search.
set cts_step [expr {[info exists ::env(BSF_CTS_STEP)] ? $::env(BSF_CTS_STEP) : "tree"}]
set reports  $build_dir/reports

if {$cts_step eq "shift"} {

    # ---- shift mode hold ---------------------------------------------

    load_repair_stage 4_1_tree
    set block [ord::get_db_block]
    set ::clock_tree_built 1
    read_sdc [dict get $sdc_modes shift]
    estimate_parasitics -placement
    check_constrained $reports/cts_shift_check_setup.txt

    set added [repair_hold shift]
    repair_design -slew_margin $slew_margin_pct -cap_margin $cap_margin_pct
    legalize
    estimate_parasitics -placement

    write_report cts_shift.txt [list \
        [format "hold buffers, shift mode    %10d" $added] \
        [format "hold WNS, shift, SS and FF  %10.1f ps" [sta::worst_slack -min]] \
        [format "setup WNS, shift, SS        %10.1f ps" [sta::worst_slack -max]]]
    save_stage 4_cts
    exit
}

load_repair_stage 3_3_place
set block [ord::get_db_block]
read_sdc $sdc_flow
set_dont_use $timing_dont_use

# ---- SRAM clock pins -------------------------------------------------

# The tree builder puts macros on a tree of their own, clocked well apart
# from the registers. Their clock pins leave the net here and return on
# their own drivers once the register tree stands.
set srams {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm $cts_sram_pin]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        error "[$inst getName]/$cts_sram_pin has no net"
    }
    lappend srams [list $inst $net]
    $pin disconnect
}

# ---- clock tree ------------------------------------------------------

# Levels are not balanced across the gates: with 20 sinks, 40 um and
# balancing, the insertion delay spread from 350 to 730 ps. With two
# corners loaded the builder finds no master for its dummy loads
# (CTS-0118), so it runs without them.
clock_tree_synthesis \
    -root_buf  $cts_buffer \
    -buf_list  $cts_buffers \
    -sink_clustering_enable \
    -sink_clustering_size         $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -macro_clustering_size        $cts_gate_cluster_size \
    -macro_clustering_max_diameter $cts_gate_cluster_diameter \
    -dont_use_dummy_load

# ---- trunk -----------------------------------------------------------

# The root net runs from the west pin to the root buffers near the middle.
# Repeated by the resizer it took nine small buffers and 280 ps, so BUFx12
# repeaters are placed along the pin's row instead.
set dbu       [$block getDefUnits]
set clock_pin [$block findBTerm clk]
lassign [centre_of [$clock_pin getBBox]] trunk_x trunk_y
set trunk_net [$clock_pin getNet]
set root_x    0.0
foreach iterm [$trunk_net getITerms] {
    set root_x [expr {$root_x + [lindex [[$iterm getInst] getLocation] 0]}]
}
set root_x    [expr {$root_x / [llength [$trunk_net getITerms]]}]
set trunk_count 0
set step [expr {$trunk_first_um * $dbu}]
while {$trunk_x + $step + 0.5 * $trunk_step_um * $dbu < $root_x} {
    set trunk_x [expr {$trunk_x + $step}]
    set step    [expr {$trunk_step_um * $dbu}]
    set repeater [sta::sta_to_db_inst [insert_buffer \
        -buffer_cell $trunk_buffer \
        -net         [get_nets [$trunk_net getName]] \
        -location    [list [expr {double($trunk_x) / $dbu}] [expr {double($trunk_y) / $dbu}]] \
        -buffer_name clkbuf_trunk \
        -net_name    clknet_trunk]]
    set trunk_net [[$repeater findITerm Y] getNet]
    incr trunk_count
}
repair_clock_nets -max_wire_length $cts_max_wire_um

# ---- wide leaves -----------------------------------------------------

# The builder's clusters can hold two groups of registers far apart: on
# run Y1 one leaf of 20 held 13 registers beside its buffer and 7 more
# 24 to 38 um away, whose routed slew reached 57.9 ps at SS against 29.9
# ps at the estimate. Such leaves are cut by span before the SRAM drivers
# are hung, so that each SRAM sees the final leaves.
lassign [split_wide_leaves [$clock_pin getNet] $cts_leaf_span_um] span_nets span_buffers
puts "leaves cut by span: $span_nets, with $span_buffers buffers"
global_connect

# ---- SRAM clock drivers ----------------------------------------------

# Buffers that drive flip-flops, reached from a net without passing a gate
proc leaf_buffers {net} {
    set leaves {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        lappend leaves {*}[leaf_buffers $output]
        foreach load [$output getITerms] {
            if {[string match SDF* [[[$load getInst] getMaster] getName]]} {
                lappend leaves $inst
                break
            }
        }
    }
    return $leaves
}

# Each SRAM gets a buffer of the leaf's size at its pin, on the net that
# feeds the nearest leaf buffer, so it is one level deep like the registers
set sram_lines  {}
foreach entry $srams {
    lassign $entry inst net
    set leaves [leaf_buffers $net]
    if {[llength $leaves] == 0} {
        error "no leaf buffer below [$net getName] for [$inst getName]"
    }
    set pin [$inst findITerm $cts_sram_pin]
    lassign [centre_of [$pin getBBox]] pin_x pin_y
    set nearest ""
    foreach leaf $leaves {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $leaf
            set best $distance
        }
    }
    set parent [[$nearest findITerm A] getNet]
    $pin connect $parent
    set name [$inst getName]
    set driver [insert_buffer \
        -buffer_cell [[$nearest getMaster] getName] \
        -load_pins   [get_pins $name/$cts_sram_pin] \
        -location    [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
        -buffer_name clkbuf_sram \
        -net_name    clknet_sram]
    lappend sram_lines [format "%-32s %-20s %-26s %8.1f um from leaf %s" $name \
        [get_full_name $driver] [[$nearest getMaster] getName] [expr {double($best) / $dbu}] [$nearest getName]]
}

# ---- clock net types -------------------------------------------------


# Nets that the resizer inserted come as signal nets. The global router
# keeps only clock nets above the leaves on the clock layers.
foreach net [clock_nets [$clock_pin getNet]] {
    $net setSigType CLOCK
}
global_connect

# ---- clock driver sizes ----------------------------------------------

# Worst slew at the input pins that a net drives, at the placement estimate
proc worst_load_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin ne ""} {
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
    }
    return $worst
}

# Buffers whose loads see more than the target slew at the placement
# estimate move up one size. Each pass times the tree again, since a
# larger buffer also loads its own driver. A buffer outside the tree's
# sizes (the repeaters that repair_clock_nets adds, BUFx4f on the release
# build, whose loads saw 50.3 and 50.7 ps at SS when routed) moves to the
# smallest tree size.
proc upsize_clock_drivers {clock_net} {
    global cts_sizes
    estimate_parasitics -placement
    set upsized 0
    for {set pass 0} {$pass < 3} {incr pass} {
        set changed 0
        foreach net [clock_nets $clock_net] {
            set driver [$net getFirstDriverInst]
            if {$driver eq "NULL"} continue
            set master [[$driver getMaster] getName]
            if {![string match BUF* $master]} continue
            set size [lsearch -exact $cts_sizes $master]
            if {$size == [llength $cts_sizes] - 1} continue
            if {[worst_load_slew $net] > [slew_target $net]} {
                replace_cell [get_cells [$driver getName]] [lindex $cts_sizes [expr {$size + 1}]]
                incr changed
            }
        }
        incr upsized $changed
        if {$changed == 0} break
        estimate_parasitics -placement
    }
    return $upsized
}

# The slew target at the placement estimate for a net: nets whose pins
# span more than cts_long_net_um aim lower, since routing raised their
# slew further above the estimate (settings_route.tcl)
proc slew_target {net} {
    global cts_slew_target_ps cts_slew_target_long_ps cts_long_net_um
    set points {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend points [list $x $y]
        }
    }
    set dbu [[ord::get_db_block] getDefUnits]
    if {[llength $points] > 1 && [pin_span_of $points] > $cts_long_net_um * $dbu} {
        return $cts_slew_target_long_ps
    }
    return $cts_slew_target_ps
}

# Loads split by position into groups of at most limit, halving along the
# longer side each time
proc position_groups {loads limit} {
    if {[llength $loads] <= $limit} {
        return [list $loads]
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
    set half   [expr {[llength $sorted] / 2}]
    return [concat \
        [position_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [position_groups [lrange $sorted $half end] $limit]]
}

# A net whose driver is already the largest size and whose loads, all
# buffers, still see more than the target gets one more level: its loads
# go in groups of at most cts_split_loads by position, each group on a new
# buffer of the smallest tree size at its centre, which the upsizing then
# sizes. On the release build such a net (below a count bank's word gate,
# a BUFx24 to 16 BUFx16f over 32 x 28 um) gave 62.6 ps at SS when routed.
# Twins of the driver on its own input net (trial on the release
# placement) loaded the parents instead, and were not kept.
proc add_clock_levels {clock_net} {
    global cts_sizes cts_split_loads
    set block [ord::get_db_block]
    set added 0
    set nets  0
    foreach net [clock_nets $clock_net] {
        set driver [$net getFirstDriverInst]
        if {$driver eq "NULL" || [[$driver getMaster] getName] ne [lindex $cts_sizes end]} continue
        set loads {}
        set buffers 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set buffers 0
                break
            }
            lassign [$iterm getAvgXY] found x y
            lappend loads [list $iterm $x $y]
        }
        if {!$buffers || [llength $loads] <= $cts_split_loads} continue
        if {[worst_load_slew $net] <= [slew_target $net]} continue
        incr nets
        set master [[ord::get_db] findMaster [lindex $cts_sizes 0]]
        foreach group [position_groups $loads $cts_split_loads] {
            set name   "clkbuf_level_$added"
            set buffer [odb::dbInst_create $block $master $name]
            set output [odb::dbNet_create $block "clknet_level_$added"]
            $output setSigType CLOCK
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $output
            set sum_x 0
            set sum_y 0
            foreach load $group {
                lassign $load iterm x y
                $iterm disconnect
                $iterm connect $output
                incr sum_x $x
                incr sum_y $y
            }
            $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
            $buffer setPlacementStatus PLACED
            incr added
        }
    }
    return [list $nets $added]
}

# Worst load slew on a net and on the net that feeds its driver
proc local_slew {net} {
    set driver [$net getFirstDriverInst]
    set parent [[$driver findITerm A] getNet]
    return [expr {max([worst_load_slew $net] / [slew_target $net], \
        [worst_load_slew $parent] / [slew_target $parent])}]
}

proc load_centre {loads} {
    set sum_x 0
    set sum_y 0
    foreach load $loads {
        incr sum_x [lindex $load 1]
        incr sum_y [lindex $load 2]
    }
    return [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
}

# A net at the largest size that still misses its target has no level left
# to add. In run Z3 the worst (net25845, a repeater from repair_clock_nets
# 23 to 46 um east of its four leaf buffers) routed at 48.6 ps. Its driver
# first moves to the loads' centre; if the net is still over and its loads
# are all clock cells, a twin on the parent net takes the half of the loads
# farther from the driver. A leaf's driver moves too, which keeps its
# registers' depth: without the repeaters that repair_clock_nets adds at
# 60 um, a leaf's driver can lie far from its registers. Each step is kept
# only if the worse of the net and its parent, each against its own
# target, drops.
proc relieve_clock_nets {clock_net} {
    global cts_sizes twin_serial
    if {![info exists twin_serial]} {
        set twin_serial 0
    }
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster [lindex $cts_sizes end]]
    set centred 0
    set twins   0
    set lines   {}
    estimate_parasitics -placement
    foreach net [clock_nets $clock_net] {
        set driver [$net getFirstDriverInst]
        if {$driver eq "NULL" || [[$driver getMaster] getName] ne [lindex $cts_sizes end]} continue
        if {[worst_load_slew $net] <= [slew_target $net]} continue
        set loads {}
        set clock_cells 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {![regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
                set clock_cells 0
            }
            lassign [$iterm getAvgXY] found x y
            lappend loads [list $iterm $x $y]
        }
        if {[llength $loads] == 0} continue
        set before [worst_load_slew $net]
        set ratio  [local_slew $net]
        set home   [$driver getLocation]

        # Driver to the loads' centre
        $driver setLocation {*}[load_centre $loads]
        estimate_parasitics -placement
        set moved [local_slew $net]
        if {$moved < $ratio} {
            set ratio $moved
            incr centred
            set step centred
        } else {
            $driver setLocation {*}$home
            estimate_parasitics -placement
            set step kept
        }

        # Twin for the farther half, of clock cells only
        if {$clock_cells && [worst_load_slew $net] > [slew_target $net] && [llength $loads] > 1} {
            set home   [$driver getLocation]
            set parent [[$driver findITerm A] getNet]
            set groups [position_groups $loads [expr {([llength $loads] + 1) / 2}]]
            set name   "clkbuf_twin_$twin_serial"
            set twin   [odb::dbInst_create $block $master $name]
            set output [odb::dbNet_create $block "clknet_twin_$twin_serial"]
            $output setSigType CLOCK
            [$twin findITerm A] connect $parent
            [$twin findITerm Y] connect $output
            foreach load [lindex $groups 1] {
                [lindex $load 0] disconnect
                [lindex $load 0] connect $output
            }
            $driver setLocation {*}[load_centre [lindex $groups 0]]
            $twin setLocation {*}[load_centre [lindex $groups 1]]
            $twin setPlacementStatus PLACED
            estimate_parasitics -placement
            set split [expr {max([local_slew $net], [local_slew $output])}]
            if {$split < $ratio} {
                set ratio $split
                incr twins
                incr twin_serial
                append step ", twin $name"
            } else {
                foreach load [lindex $groups 1] {
                    [lindex $load 0] disconnect
                    [lindex $load 0] connect $net
                }
                [$twin findITerm A] disconnect
                odb::dbInst_destroy $twin
                odb::dbNet_destroy $output
                $driver setLocation {*}$home
                estimate_parasitics -placement
            }
        }
        lappend lines [format "relieved %-56s %d loads  %5.1f -> %5.1f ps  %s" \
            [$net getName] [llength $loads] $before [worst_load_slew $net] $step]
    }
    return [list $centred $twins $lines]
}

set upsized [upsize_clock_drivers [$clock_pin getNet]]
lassign [add_clock_levels [$clock_pin getNet]] level_nets level_buffers
puts "clock nets given one more level: $level_nets, with $level_buffers buffers"
global_connect
incr upsized [upsize_clock_drivers [$clock_pin getNet]]
lassign [relieve_clock_nets [$clock_pin getNet]] centred_nets twin_buffers relieve_lines
puts "clock drivers centred on their loads: $centred_nets, twins added: $twin_buffers"
foreach line $relieve_lines {
    puts $line
}
global_connect
incr upsized [upsize_clock_drivers [$clock_pin getNet]]
puts "clock drivers upsized: $upsized"

legalize

# ---- scan order ------------------------------------------------------

# Stitched by placement, neighbours in a chain could hang from leaves whose
# common clock path ends near the root, and the derated uncommon path then
# took delay cells on the link. The chains are cut again in tree order.
source flow/scan_order.tcl
lassign [reorder_scan_chains $block [$clock_pin getNet] $scan_chains] order_lines order_summary
write_report scan_order.txt $order_summary
set handle [open $build_dir/scan_order.txt w]
puts $handle [join $order_lines \n]
close $handle

# ---- port registers and SRAM clocks ----------------------------------

# Timed with the tree's own arrivals, at SS (the repair session's late
# corner). The chains are cut first, because their new first and last
# flops join the port registers (in run Y1 a chain's first flop was the
# register 53 ps late).
set ::clock_tree_built 1
read_sdc $sdc_flow
set_dont_use $timing_dont_use
estimate_parasitics -placement
set port_lines [balance_port_registers [$clock_pin getNet] $cts_port_window_ps $cts_port_reach_um \
    $cts_leaf_span_um $cts_port_max_loads]
set sram_balance_lines [balance_sram_clocks [$clock_pin getNet] [lmap entry $srams {lindex $entry 0}] \
    $cts_sram_window_ps $cts_sram_reach_um]
foreach line [concat $port_lines $sram_balance_lines] {
    puts $line
}

# The moved sinks load their new drivers, which are sized and relieved again
set resized [upsize_clock_drivers [$clock_pin getNet]]
lassign [relieve_clock_nets [$clock_pin getNet]] centred_again twins_again relieve_lines
incr centred_nets $centred_again
incr twin_buffers $twins_again
foreach line $relieve_lines {
    puts $line
}
global_connect
incr resized [upsize_clock_drivers [$clock_pin getNet]]
incr upsized $resized
puts "clock drivers upsized after the moves: $resized"
legalize
estimate_parasitics -placement

# The sizing moves the mean (6 ps in trial Z2e), so the port registers are
# held to the window once more. These moves add a load or two to nets
# already sized, and no sizing follows.
lappend port_lines {*}[balance_port_registers [$clock_pin getNet] $cts_port_window_ps $cts_port_reach_um \
    $cts_leaf_span_um $cts_port_max_loads ", sized"]
estimate_parasitics -placement

# ---- unloaded clock buffers ------------------------------------------

# The port moves can take every register off a leaf (run Z3 kept
# clknet_leaf_7_u_ingress.scalar_clock with no load), so buffers left
# without a load go, and then any parent that this leaves empty
set unloaded {}
for {set removed 1} {$removed} {} {
    set removed 0
    foreach net [clock_nets [$clock_pin getNet]] {
        set driver [$net getFirstDriverInst]
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} continue
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} continue
        lappend unloaded [$driver getName]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set removed 1
        break
    }
}
puts "clock buffers without a load removed: [llength $unloaded] ([join $unloaded {, }])"
estimate_parasitics -placement

# ---- nets over their target ------------------------------------------

# Every net left over its sizing target is listed with its reason
proc over_target_reason {net} {
    global cts_sizes cts_split_loads
    set driver [$net getFirstDriverInst]
    if {$driver eq "NULL"} {
        return "driven by the clk port"
    }
    set master [[$driver getMaster] getName]
    if {![string match BUF* $master]} {
        return "driven by clock gate $master, which the stage does not size"
    }
    if {$master ne [lindex $cts_sizes end]} {
        return "driver $master; loads were added by the port moves after the last sizing"
    }
    set registers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        if {![regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
            incr registers
        }
    }
    if {$registers > 0} {
        return "leaf at [lindex $cts_sizes end] with $registers register or SRAM loads of $loads, which no level may split without changing their depth, still over after the relief moves"
    }
    return "[lindex $cts_sizes end] with $loads clock-cell loads, still over after the relief moves"
}

set over_target 0
set over_worst  0.0
set over_lines  {}
foreach net [clock_nets [$clock_pin getNet]] {
    set slew [worst_load_slew $net]
    if {$slew > [slew_target $net]} {
        incr over_target
        set over_worst [expr {max($over_worst, $slew)}]
        lappend over_lines [format "%-60s %5.1f ps  target %2d ps  %s" [$net getName] $slew \
            [slew_target $net] [over_target_reason $net]]
    }
}
set handle [open $reports/cts_over_target.txt w]
puts $handle "# clock nets over their sizing target at SS, placement estimate, after the tree stage's moves"
puts $handle [join $over_lines \n]
close $handle

# Each port register's clock arrival against their mean, SS at the estimate
set port_clocks [lmap inst [port_registers] {$inst findITerm CLK}]
lassign [arrival_summary $port_clocks] port_mean port_low port_high port_worst
set handle [open $reports/cts_port_registers.txt w]
puts $handle [format "# port registers' clock arrival at SS, placement estimate, mean %.1f ps" $port_mean]
foreach iterm [lsort -command {apply {{a b} {
        expr {[late_arrival $a] < [late_arrival $b] ? 1 : -1}}}} $port_clocks] {
    set arrival [late_arrival $iterm]
    puts $handle [format "%7.1f ps  %+6.1f ps  %s" $arrival [expr {$arrival - $port_mean}] [[$iterm getInst] getName]]
}
close $handle

# ---- func mode repair ------------------------------------------------

# Port budgets follow the tree through at_mean_arrival once it is built
set ::clock_tree_built 1
read_sdc $sdc_flow
set_dont_use $timing_dont_use
estimate_parasitics -placement
check_constrained $reports/cts_check_setup.txt

report_cts -out_file $reports/cts.txt
report_clock_skew -digits 1 > $reports/cts_skew.txt
report_clock_skew -hold -digits 1 >> $reports/cts_skew.txt

repair_design -slew_margin $slew_margin_pct -cap_margin $cap_margin_pct
if {$setup_repair} {
    repair_timing -setup -setup_margin $setup_margin_ps
}
set hold_added [repair_hold func]
repair_design -slew_margin $slew_margin_pct -cap_margin $cap_margin_pct
legalize
save_stage 4_1_tree

# ---- report ----------------------------------------------------------

estimate_parasitics -placement
report_checks -path_delay max -group_path_count $report_paths -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/cts_setup_paths.txt
report_checks -path_delay min -group_path_count $report_paths -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/cts_hold_paths.txt
report_check_types -max_slew -max_capacitance -violators > $reports/cts_electrical.txt

# Clock figures at SS: insertion delay to every register, SRAM and gate pin,
# and the worst slew anywhere on the tree
set insertion {}
foreach pin [sta::all_registers -clock_pins] {
    lappend insertion [get_property $pin arrival_max_rise]
}
set worst_slew 0.0
foreach pin [clock_tree_pins [get_nets [[$clock_pin getNet] getName]]] {
    set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
}
set clock_buffers [expr {[count_insts clkbuf*] + [count_insts clkload*]}]

write_report cts_summary.txt [concat [list \
    [format "clock buffers                 %10d" $clock_buffers] \
    [format "trunk repeaters               %10d" $trunk_count] \
    [format "clock drivers upsized         %10d" $upsized] \
    [format "clock levels added, nets      %10d" $level_nets] \
    [format "clock level buffers           %10d" $level_buffers] \
    [format "insertion, min and max       %6.1f %6.1f ps" [tcl::mathfunc::min {*}$insertion] [tcl::mathfunc::max {*}$insertion]] \
    [format "worst clock slew, SS          %10.1f ps" $worst_slew] \
    [format "hold buffers, func mode       %10d" $hold_added] \
    [format "setup WNS, func, SS aged      %10.1f ps" [sta::worst_slack -max]] \
    [format "setup TNS, func, SS aged      %10.1f ps" [sta::total_negative_slack -max]] \
    [format "hold WNS, func, SS and FF     %10.1f ps" [sta::worst_slack -min]]] \
    [list [format "leaves cut by span, nets      %10d" $span_nets] \
        [format "leaf span buffers             %10d" $span_buffers] \
        [format "clock drivers centred         %10d" $centred_nets] \
        [format "clock driver twins            %10d" $twin_buffers] \
        [format "unloaded buffers removed      %10d" [llength $unloaded]] \
        [format "clock nets over their target  %10d, worst %.1f ps" $over_target $over_worst]] \
    $port_lines \
    [lmap {cause count} [hold_cell_causes] {format "hold cells, %-18s %10d" $cause $count}] \
    [clock_level_lines [clock_level_slews [$clock_pin getNet]]] \
    $sram_lines \
    $sram_balance_lines]
