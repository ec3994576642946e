# ----------------------------------------------------------------------
# scan_stitch.tcl: scan chains stitched by placement
# ----------------------------------------------------------------------

source flow/load.tcl

load_stage 3_1_global_place ss
set block [ord::get_db_block]

# ---- chain order -----------------------------------------------------

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops [list $inst {*}[centre $inst]]
    }
}
set flop_count [llength $flops]
if {$flop_count < $scan_chains} {
    error "$flop_count scan flops for $scan_chains chains"
}

# Each chain takes an equal horizontal stripe, runs east along its lower half
# and back west along its upper half, so it starts and ends by the west pins
set flops [lsort -integer -index 2 $flops]
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set length [expr {$flop_count / $scan_chains + ($chain < $flop_count % $scan_chains)}]
    set stripe [lrange $flops $start [expr {$start + $length - 1}]]
    set half   [expr {$length / 2}]
    set east   [lsort -integer -index 1 [lrange $stripe 0 [expr {$half - 1}]]]
    set west   [lsort -integer -decreasing -index 1 [lrange $stripe $half end]]
    lappend chains [lmap entry [concat $east $west] {lindex $entry 0}]
    incr start $length
}

# ---- stitching -------------------------------------------------------

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

set chain_lines {}
set report_lines {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members [lindex $chains $chain]

    # scan_in drives the first flop's SI
    set net [port_net "scan_in\[$chain\]"]
    foreach inst $members {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_chain_${chain}_[llength $chain_lines]"]
            [$inst findITerm QN] connect $net
        }
        lappend chain_lines "$chain [$inst getName]"
    }

    # The RTL ties scan_out low; the port moves to the last flop's QN
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    if {$bterm eq "NULL"} {
        error "no port scan_out\[$chain\]"
    }
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $net

    # Once the last scan_out has left it, the tie net drives nothing
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0 && [llength [$old getITerms]] <= 1} {
        foreach iterm [$old getITerms] {
            odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $old
    }

    lappend report_lines [format "chain %d  %6d flops  %s -> %s" $chain [llength $members] \
        [[lindex $members 0] getName] [[lindex $members end] getName]]
}
write_report scan_chains.txt $report_lines

set handle [open $build_dir/scan_chains.txt w]
puts $handle [join $chain_lines \n]
close $handle

# ---- shift-mode repair -----------------------------------------------

# The shift SDC leaves scan_en free, so its port buffer, its tree and the
# chain nets are built here against scan_clk. In func and capture mode
# buffer_ports would skip scan_en, which is held by case analysis there.
read_sdc [dict get $sdc_modes shift]
check_constrained $build_dir/reports/shift_check_setup.txt
set_dont_use $repair_dont_use

# ---- scan_en tree ----------------------------------------------------

# Left to repair_design, scan_en's 10,000 loads became one chain of about
# 90 slew buffers, 5 ns long in shift mode (run R7). The tree is built
# instead in three levels, each buffer placed at the centre of its loads.
set scan_net [[$block findBTerm scan_en] getNet]
set dbu      [$block getDefUnits]
foreach {level cell bin_x bin_y} $scan_tree {
    set bins [dict create]
    foreach iterm [$scan_net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        set key [list [expr {int($x / ($bin_x * $dbu))}] [expr {int($y / ($bin_y * $dbu))}]]
        dict lappend bins $key $iterm
    }
    set count 0
    dict for {key iterms} $bins {
        set pins {}
        set sum_x 0.0
        set sum_y 0.0
        foreach iterm $iterms {
            lassign [$iterm getAvgXY] found x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
        set size [llength $iterms]
        insert_buffer -buffer_cell $cell -load_pins $pins \
            -location [list [expr {$sum_x / $size / $dbu}] [expr {$sum_y / $size / $dbu}]] \
            -buffer_name scan_${level} -net_name scan_${level}_net
        incr count
    }
    puts "scan_en tree, $level level: $count buffers"
}

buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
report_design_area

save_stage 3_2_scan_stitch
