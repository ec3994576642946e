# ----------------------------------------------------------------------
# cts.tcl: clock tree, SRAM clock drivers and timing repair
# ----------------------------------------------------------------------

source flow/load.tcl
source flow/settings_route.tcl

# The tree step builds the tree and repairs the func mode; the shift step
# repairs hold on the scan paths in a session of its own, because a second
# SDC in one session has crashed the arrival search.
set cts_step [expr {[info exists ::env(BSF_CTS_STEP)] ? $::env(BSF_CTS_STEP) : "tree"}]
set reports  $build_dir/reports

proc repair_hold {mode} {
    global hold_dont_use repair_dont_use hold_margin_ps place_displacement
    set before [count_insts hold*]
    set_dont_use [concat $repair_dont_use $hold_dont_use]
    repair_timing -hold -hold_margin $hold_margin_ps
    set_dont_use $repair_dont_use
    set added [expr {[count_insts hold*] - $before}]
    puts [format "hold buffers added, %s mode: %d" $mode $added]
    return $added
}

proc legalize {} {
    global place_displacement
    detailed_placement -max_displacement $place_displacement
    check_placement -verbose
}

if {$cts_step eq "shift"} {

    # ---- shift mode hold ---------------------------------------------

    load_repair_stage 4_1_cts
    set block [ord::get_db_block]
    set ::clock_tree_built 1
    read_sdc [dict get $sdc_modes shift]
    estimate_parasitics -placement
    check_constrained $reports/cts_shift_check_setup.txt

    set added [repair_hold shift]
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
set_dont_use $repair_dont_use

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

clock_tree_synthesis \
    -root_buf                     $cts_root_buffer \
    -buf_list                     $cts_buffers \
    -sink_clustering_enable \
    -sink_clustering_size         $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_um \
    -sink_clustering_buffer       $cts_leaf_buffer \
    -balance_levels \
    -dont_use_dummy_load \
    -repair_clock_nets

# ---- SRAM clock drivers ----------------------------------------------

# Leaf buffers reached from a net without passing a clock gate
proc leaf_buffers {net} {
    set leaves {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        set below [leaf_buffers $output]
        if {[llength $below] == 0} {
            lappend leaves $inst
        } else {
            lappend leaves {*}$below
        }
    }
    return $leaves
}

# Every input and output pin on the tree, through buffers and clock gates
proc clock_tree_pins {net} {
    set pins {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        lappend pins $pin
        set cell     [get_cells -of_objects $pin]
        set lib_cell [get_lib_cells -quiet -of_objects $cell]
        if {$lib_cell eq ""} continue
        if {![get_property $lib_cell is_buffer] && ![string match ICG* [get_property $cell ref_name]]} continue
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            lappend pins $output
            set next [get_nets -quiet -of_objects $output]
            if {$next ne ""} {
                lappend pins {*}[clock_tree_pins $next]
            }
        }
    }
    return $pins
}

proc centre_of {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each SRAM gets a buffer of the leaf's size at its pin, on the net that
# feeds the nearest leaf buffer, so it is one level deep like the registers
set dbu         [$block getDefUnits]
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

legalize

# ---- func mode repair ------------------------------------------------

# Port budgets follow the tree through at_mean_arrival once it is built
set ::clock_tree_built 1
read_sdc $sdc_flow
set_dont_use $repair_dont_use
estimate_parasitics -placement
check_constrained $reports/cts_check_setup.txt

report_cts -out_file $reports/cts.txt
report_clock_skew -digits 1 > $reports/cts_skew.txt
report_clock_skew -hold -digits 1 >> $reports/cts_skew.txt

if {$setup_repair} {
    repair_timing -setup -setup_margin $setup_margin_ps
}
set hold_added [repair_hold func]
legalize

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
foreach pin [clock_tree_pins [get_nets -of_objects [get_ports clk]]] {
    set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
}
set clock_buffers [expr {[count_insts clkbuf*] + [count_insts clkload*]}]

write_report cts_summary.txt [concat [list \
    [format "clock buffers                 %10d" $clock_buffers] \
    [format "insertion, min and max       %6.1f %6.1f ps" [tcl::mathfunc::min {*}$insertion] [tcl::mathfunc::max {*}$insertion]] \
    [format "worst clock slew, SS          %10.1f ps" $worst_slew] \
    [format "hold buffers, func mode       %10d" $hold_added] \
    [format "setup WNS, func, SS aged      %10.1f ps" [sta::worst_slack -max]] \
    [format "setup TNS, func, SS aged      %10.1f ps" [sta::total_negative_slack -max]] \
    [format "hold WNS, func, SS and FF     %10.1f ps" [sta::worst_slack -min]]] \
    $sram_lines]

save_stage 4_1_cts
