# ----------------------------------------------------------------------
# settings_route.tcl: clock tree to finish settings and procedures
# ----------------------------------------------------------------------

# ---- clock tree ------------------------------------------------------

# SLVT buffers give the tree sharper edges and a shorter insertion, so
# that less of it falls under the clock derates
set cts_buffer         BUFx12_ASAP7_75t_SL
set cts_buffers        {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set cts_sram_pin       clk
set cts_leaf_limit     [expr {[info exists ::env(BSF_CTS_LEAF_LIMIT)] ? $::env(BSF_CTS_LEAF_LIMIT) : 8}]

# Leaf clusters, bounded so that no register hangs far from its buffer.
# Twenty registers a leaf took 17% of the clock buffers out of the tree on
# X1's placement (trial T9, 1,531 against 1,845) with the worst tree slew
# at 46.1 ps at the placement estimate.
set cts_cluster_size     [expr {[info exists ::env(BSF_CTS_CLUSTER_SIZE)] ? $::env(BSF_CTS_CLUSTER_SIZE) : 20}]
set cts_cluster_diameter [expr {[info exists ::env(BSF_CTS_CLUSTER_DIAMETER)] ? $::env(BSF_CTS_CLUSTER_DIAMETER) : 30}]

# Clock gates, which the builder clusters as macros, in groups of eight
# within 80 um. Its default of four within 333 um put the gates five
# levels under the root; eight within 80 um took one level off and 17 ps
# off the latest register (trial T9). Sixteen within 120 um broke the
# 50 ps slew at the gates' leaf buffers (trial T5, 67.2 ps).
set cts_gate_cluster_size     [expr {[info exists ::env(BSF_CTS_GATE_CLUSTER_SIZE)] ? $::env(BSF_CTS_GATE_CLUSTER_SIZE) : 8}]
set cts_gate_cluster_diameter [expr {[info exists ::env(BSF_CTS_GATE_CLUSTER_DIAMETER)] ? $::env(BSF_CTS_GATE_CLUSTER_DIAMETER) : 80}]

# Drivers on the tree move up these sizes until their loads' slew at the
# placement estimate is within the target, which leaves room for the
# routed wires under the 50 ps limit. The targets come from run Y1's tree
# stage against its routed block at SS (1,188 leaves and 745 upper nets
# matched by name; TT and FF were at most 0.954 of SS on every net, so SS
# binds): the routed slew was up to 1.56 times the estimate on nets whose
# pins span 40 um or less, and up to 1.78 times on longer ones. With 5 ps
# kept under the 50 ps limit, the targets are 45 / 1.56 = 28.8 ps and
# 45 / 1.78 = 25.3 ps, rounded down.
set cts_sizes          {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set cts_slew_target_ps      [expr {[info exists ::env(BSF_CTS_SLEW_TARGET)] ? $::env(BSF_CTS_SLEW_TARGET) : 28}]
set cts_slew_target_long_ps [expr {[info exists ::env(BSF_CTS_SLEW_TARGET_LONG)] ? $::env(BSF_CTS_SLEW_TARGET_LONG) : 25}]
set cts_long_net_um    40

# Leaves whose loads span more than this (half perimeter) are cut in two
# at their widest gap, and again until each part is within it. On run Y1
# the one leaf over 50 ps held two groups 24 um apart within a span of
# 50.7 um; leaves within 40 um routed at most 1.56 times their estimate.
set cts_leaf_span_um   [expr {[info exists ::env(BSF_CTS_LEAF_SPAN)] ? $::env(BSF_CTS_LEAF_SPAN) : 40}]

# Port registers are held within this window of their mean clock arrival
# at SS at the estimate, by moving outliers to another leaf or gate output
# of the same clock gate, in reach. Sign-off's window is 50 ps (5% of the
# period). On run Y1 each port register's distance from the mean moved by
# -9.7 to +5.8 ps from the tree-stage estimate to the routed block at SS,
# the binding corner (Y1's worst: 53.1 ps at SS, 37.9 at TT, 31.3 at FF),
# so 50 - 10 - 5 ps of margin gives 35 ps.
set cts_port_window_ps [expr {[info exists ::env(BSF_CTS_PORT_WINDOW)] ? $::env(BSF_CTS_PORT_WINDOW) : 35}]
set cts_port_reach_um  40

# A port register may join a full leaf. Leaves are built with 20
# registers, so a limit of 20 loads left only split leaves as candidates,
# and in run A3 two chain ends at x 361 um stayed 76.7 ps late although
# 19 full leaves in reach lay 12.8 to 22.1 ps from the mean.
set cts_port_max_loads 22

# An SRAM's clock pin is held within this of a target lead_ps before the
# earliest register that launches into it, by moving its clock driver to
# another upper net in reach. Each input's hold is set by its own launch
# register, and on run Z4 a bank 6 ps after its launch registers' mean
# still had all 74 inputs behind hold cells. In trial O2 an index list
# 63 ps late had no candidate within 40 um, so the reach is 60 um.
set cts_sram_window_ps 10
set cts_sram_lead_ps   5
set cts_sram_reach_um  60

# A net whose largest driver still misses the target gets one more level,
# with at most this many loads on each new buffer
set cts_split_loads    [expr {[info exists ::env(BSF_CTS_SPLIT_LOADS)] ? $::env(BSF_CTS_SPLIT_LOADS) : 4}]

# Clock wires longer than this get repeaters after the tree. The builder
# has balanced the tree by then, so each repeater delays only the branch
# below it, and the register clock insertion rises with it: 80 um leaves
# the repeaters that the clock slew needs (at 100 um one builder's net
# stays far over its target after the relief moves)
set cts_max_wire_um    [expr {[info exists ::env(BSF_CTS_MAX_WIRE)] ? $::env(BSF_CTS_MAX_WIRE) : 80}]

# Trunk repeaters from the west clock pin toward the tree's root buffers
set trunk_buffer       BUFx12_ASAP7_75t_SL
set trunk_first_um     10.0
set trunk_step_um      40.0

# ---- timing repair ---------------------------------------------------

set hold_margin_ps     10
set hold_buffer_pct    40
set setup_margin_ps    10

# Routed wires raised data slews past the estimates of global route (146
# pins over 90 ps at SS in run R5), so repair aims below the limit
set slew_margin_pct    20
set cap_margin_pct     10
set setup_repair       [expr {![info exists ::env(BSF_SKIP_SETUP_REPAIR)] || !$::env(BSF_SKIP_SETUP_REPAIR)}]

# Hold buffers are RVT. The HB delay cells, barred elsewhere with every xp
# cell, are freed for hold alone: with BUFx2 only, the repair stopped at its
# buffer limit (RSZ-0060) after 12,800 buffers with hold still 54 ps short.
set hold_dont_use      {BUF*_ASAP7_75t_L BUF*_ASAP7_75t_SL}
set hold_cells         {HB*xp67_ASAP7_75t_R}

# Legalization reaches as far as the placement stage's
set place_displacement {50 40}

# ---- routing ---------------------------------------------------------

set grt_adjustments    {M2 0.50 M3 0.30 M4 0.25 M5 0.20 M6 0.20 M7 0.20}
set grt_iterations     100
set drt_end_iteration  64
set rcx_rules          $platform_dir/rcx_patterns.rules

# The platform gives M8 and M9 no resistance; values of the extraction rules
set upper_layer_rc     {M8 8.4e-3 M9 8.9e-3}

# ---- finish ----------------------------------------------------------

# Plain fill only: decap cells placed after routing can break spacing to
# wires. Each Vt gets its own fill, so that a gap keeps its neighbours' implant.
set fill_masters       [concat {*}[lmap vt {L R SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
set gds_files          [lmap vt {L R SL} {string cat $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds}]
set klayout_tech       $platform_dir/KLayout/asap7.lyt
set picture_width      1200

# ---- timing reports --------------------------------------------------

set report_paths       20

# ---- procedures ------------------------------------------------------

# Repair sessions load SS and FF together. The SDC's derates have no corner
# argument, so both take the SS role, which only adds pessimism to FF hold.
proc load_repair_stage {name} {
    global build_dir ss_libs ff_libs
    read_db $build_dir/$name.odb
    define_corners ss ff

    # The FF files of the RVT XOR, XNOR and HA cells add an unconditional
    # non-unate arc beside the unate arcs that both corners share. The
    # extra arc is dropped with a warning that is suppressed here.
    suppress_message STA 1111
    foreach corner {ss ff} libs [list $ss_libs $ff_libs] {
        foreach lib $libs {
            if {![file exists $lib]} {
                error "load_repair_stage: $lib is missing"
            }
            read_liberty -corner $corner $lib
        }
    }
    set ::bsf_corner_role slow
    set_parasitic_model
}

proc count_insts {pattern} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} {
            incr count
        }
    }
    return $count
}

proc repair_hold {mode} {
    global hold_dont_use hold_cells hold_margin_ps hold_buffer_pct
    set before [count_insts hold*]
    set_dont_use [get_lib_cells $hold_dont_use]
    unset_dont_use [get_lib_cells $hold_cells]
    repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_pct
    unset_dont_use [get_lib_cells $hold_dont_use]
    set_dont_use $::timing_dont_use
    set added [expr {[count_insts hold*] - $before}]
    puts [format "hold buffers added, %s mode: %d" $mode $added]
    return $added
}

proc centre_of {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc legalize {} {
    global place_displacement
    detailed_placement -max_displacement $place_displacement
    check_placement -verbose
}

# ---- routing again on a routed database ------------------------------

proc signal_nets_without_wires {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} {
            incr count
        }
    }
    return $count
}

# Only nets without wires keep their guides, so that track assignment
# works on them alone (3,673 wires on R5 against 497,270 with all guides)
proc drop_routed_guides {} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        foreach guide [$net getGuides] {
            odb::dbGuide_destroy $guide
        }
    }
}

# The router's first pass leaves nets with wires in place and routes the
# rest, but it still works through every tile of the block (14 minutes at
# 4 threads on R5). The router's own schedule runs three such passes and
# rips up whole tiles again every eighth pass, so here the first pass is
# followed only by the schedule's repair passes 3 to 24, less pass 17,
# which work on tiles with violations. Columns: tile size in gcells,
# offset, maze iterations, DRC cost, marker cost, fixed-shape cost, marker
# decay, rip-up mode (0 violations, 2 near violations, 3 nets without
# wires), follow guides.
set route_first_pass    {7  0 3  8  0  8 0.95 3 1}
set route_repair_passes {
    {7  0 8  8 32 16 0.95 0 0}
    {7 -1 8  8 32 16 0.95 0 0}
    {7 -2 8  8 32 16 0.95 0 0}
    {7 -3 8  8 32 16 0.95 0 0}
    {7 -4 8  8 32 16 0.95 0 0}
    {7 -5 8  8 32 16 0.95 0 0}
    {7 -6 8  8 32 16 0.95 0 0}
    {7  0 8 16 32 24 0.95 0 0}
    {7 -1 8 16 32 24 0.95 0 0}
    {7 -2 8 16 32 24 0.95 0 0}
    {7 -3 8 16 32 24 0.95 0 0}
    {7 -4 8 16 32 24 0.95 0 0}
    {7 -5 8 16 32 32 0.95 0 0}
    {7 -6 8 16 32 32 0.95 0 0}
    {7  0 8 32 32 32 0.95 0 0}
    {7 -1 8 32 32 32 0.95 0 0}
    {7 -2 8 32 32 80 0.95 0 0}
    {7 -3 8 32 32 80 0.95 0 0}
    {7 -4 8 32 32 80 0.95 0 0}
    {7 -5 8  8 32 80 0.95 2 0}
    {7 -6 8 32 32 80 0.95 0 0}
}

# Routes the nets without wires around every other net's wire, on their
# guides, and returns the router's violation count. With stall set, the
# repair passes stop once a pass leaves as many violations as the one
# before: the router's own stubborn-tile pass, which follows such a pass,
# grew to the machine's 47 GB among the clock step's obstructions (run T1's
# post-route database). Higher costs after such a pass (the router's later
# rows, up to fixed-shape cost 800) changed no violation and no via among
# the fix step's obstructions on run V3, so the run stops there. Further
# arguments go to the router.
proc route_nets_without_wires {drc_report {stall 0} args} {
    global route_first_pass route_repair_passes
    detailed_route \
        -output_drc     $drc_report \
        -single_step_dr \
        -verbose        1 \
        {*}$args
    drt::step_dr {*}$route_first_pass
    set before [drt::detailed_route_num_drvs]
    set done   0
    foreach row $route_repair_passes {
        if {$before == 0} break
        drt::step_dr {*}$row
        incr done
        set now [drt::detailed_route_num_drvs]
        puts [format "route_nets_without_wires: repair pass %d (costs %s): %d violations" $done [lrange $row 2 end] $now]
        if {$stall && $now >= $before} break
        set before $now
    }
    drt::step_end
    return [drt::detailed_route_num_drvs]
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
            if {$next ne "" && $next ne "NULL"} {
                lappend pins {*}[clock_tree_pins $next]
            }
        }
    }
    return $pins
}

# Hold cells by cause: a chain of hold cells is counted once for each
# cell, by what lies at its two ends after skipping buffers
proc hold_cell_causes {} {
    set causes [dict create port 0 sram 0 register 0]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match hold* [$inst getName]]} continue
        set source [chain_end $inst A backward]
        set sinks  [chain_end $inst Y forward]
        if {$source eq "port"} {
            dict incr causes port
        } elseif {"sram" in $sinks} {
            dict incr causes sram
        } else {
            dict incr causes register
        }
    }
    return $causes
}

# What a buffer chain reaches: "port", "sram" or "cell" at each end
proc chain_end {inst pin direction} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        return cell
    }
    if {$direction eq "backward"} {
        if {[llength [$net getBTerms]] > 0} {
            return port
        }
        set driver [$net getFirstDriverInst]
        if {$driver ne "NULL" && [regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
            return [chain_end $driver A backward]
        }
        return cell
    }
    set ends {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[[$load getMaster] isBlock]} {
            lappend ends sram
        } elseif {[regexp {^(BUF|HB)} [[$load getMaster] getName]]} {
            lappend ends {*}[chain_end $load Y forward]
        } else {
            lappend ends cell
        }
    }
    return [lsort -unique $ends]
}

# Worst slew and net count at each level of the clock tree, from the clock
# pin's net down through buffers and gates
proc clock_level_slews {net {level 0} {table {}}} {
    set worst 0.0
    set next {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin  [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$pin ne ""} {
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
        if {![regexp {^(BUF|ICG|INV)} [[$inst getMaster] getName]]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend next [$output getNet]
            }
        }
    }
    if {[dict exists $table $level]} {
        lassign [dict get $table $level] count previous
        dict set table $level [list [expr {$count + 1}] [expr {max($previous, $worst)}]]
    } else {
        dict set table $level [list 1 $worst]
    }
    foreach child $next {
        set table [clock_level_slews $child [expr {$level + 1}] $table]
    }
    return $table
}

proc clock_level_lines {table} {
    set lines {}
    foreach level [lsort -integer [dict keys $table]] {
        lassign [dict get $table $level] count worst
        lappend lines [format "tree level %2d: %4d nets, worst load slew %6.1f ps" $level $count $worst]
    }
    return $lines
}
