# ----------------------------------------------------------------------
# clock_trace.tcl: clock paths to chosen pins, port register arrivals and
# SRAM input hold paths, one corner, on a tree-stage or final database
# ----------------------------------------------------------------------
#
# A report by hand, for diagnosis. TRACE_STAGE is tree (4_1_tree.odb at
# the placement estimate, SS and FF loaded as in the repair sessions) or
# final (6_final.odb with sign-off's extracted parasitics of one corner,
# from TRACE_SIGNOFF). TRACE_REGISTERS lists register instances whose
# clock path is written in full; TRACE_OUT is the report folder.

source flow/load.tcl
source flow/settings_route.tcl
unset -nocomplain ::env(SIGNOFF_ROLE) ::SIGNOFF_ROLE

proc need_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "clock_trace: $name is not set"
    }
    return $::env($name)
}

proc need_file {path} {
    if {![file isfile $path]} {
        error "clock_trace: $path is missing"
    }
    return $path
}

proc plain_name {name} {
    return [string map {\\ {}} $name]
}

set stage     [need_env TRACE_STAGE]
set corner    [need_env TRACE_CORNER]
set out       [need_env TRACE_OUT]
set registers [need_env TRACE_REGISTERS]
file mkdir $out
set session   ${stage}_$corner
set_thread_count $thread_count

switch $stage {
    tree {
        if {$corner ne "SS"} {
            error "clock_trace: the tree stage is read at SS only"
        }
        load_repair_stage 4_1_tree
        set ::clock_tree_built 1
        read_sdc $sdc_flow
        estimate_parasitics -placement
    }
    final {
        switch $corner {
            SS      { set libs $ss_libs; set ::bsf_corner_role slow }
            TT      { set libs [concat [lmap name [kit_libs TT $flow_vts] {string cat $lib_dir/$name}] $macro_libs]
                      set ::bsf_corner_role typical }
            FF      { set libs $ff_libs; set ::bsf_corner_role fast }
            default { error "clock_trace: unknown corner '$corner'" }
        }
        read_db [need_file $build_dir/6_final.odb]
        suppress_message STA 1111
        foreach lib $libs {
            read_liberty [need_file $lib]
        }
        set spef [need_file [need_env TRACE_SIGNOFF]/parasitics/$corner.spef]
        sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
        read_spef $spef
        sta::set_path_divider /
        set ::clock_tree_built 1
        read_sdc [need_file [dict get $sdc_modes func]]
        set_propagated_clock [all_clocks]
    }
    default { error "clock_trace: unknown stage '$stage'" }
}
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
sta::find_timing_cmd 1

# Routed length by layer of a net, from its wire paths
proc wire_lengths {net} {
    set lengths [dict create]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $lengths
    }
    set iterator [odb::dbWirePathItr]
    set path     [odb::dbWirePath]
    set step     [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        set point [$path cget -point]
        set x [$point x]
        set y [$point y]
        while {[$iterator getNextShape $step]} {
            set shape [$step cget -shape]
            set point [$step cget -point]
            if {![$shape isVia]} {
                dict incr lengths [[$shape getTechLayer] getName] [expr {abs([$point x] - $x) + abs([$point y] - $y)}]
            }
            set x [$point x]
            set y [$point y]
        }
    }
    return $lengths
}

# Half perimeter of a net's pins, in um
proc pin_span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] < 2} {
        return 0.0
    }
    return [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $::dbu}]
}

# One line for a clock net: its driver, loads, load slew and wire
proc net_line {net} {
    set driver [$net getFirstDriverInst]
    set name   [expr {$driver eq "NULL" ? "port" : [plain_name [$driver getName]]}]
    set master [expr {$driver eq "NULL" ? "-" : [[$driver getMaster] getName]}]
    set loads  0
    set worst  0.0
    set worst_pin -
    set pin_cap 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq ""} continue
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [plain_name [get_full_name $pin]]
        }
    }
    set layers {}
    set total 0.0
    dict for {layer length} [wire_lengths $net] {
        set um [expr {double($length) / $::dbu}]
        set total [expr {$total + $um}]
        lappend layers [format "%s %.1f" $layer $um]
    }
    set wire [expr {[llength $layers] ? [format "routed %.1f um (%s)" $total [join $layers ", "]] : "no wire"}]
    return [format "net %s: driver %s (%s), %d loads, pins span %.1f um, %s, worst load slew %.1f ps at %s" \
        [plain_name [$net getName]] $name $master $loads [pin_span $net] $wire $worst $worst_pin]
}

# The clock nets from the clk port down to a pin's net, root first
proc nets_above {iterm} {
    set nets {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set nets [linsert $nets 0 $net]
        set driver [$net getFirstDriverInst]
        if {$driver eq "NULL"} break
        set input NULL
        foreach candidate [$driver getITerms] {
            if {[$candidate isInputSignal] && [[$candidate getMTerm] getName] in {A CLK}} {
                set input $candidate
            }
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return $nets
}

proc clock_pin_of {inst} {
    foreach name {CLK clk A} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    error "clock_trace: [$inst getName] has no clock pin"
}

proc arrival_of {iterm} {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    return [get_property $pin arrival_max_rise]
}

# ---- clock paths to the chosen registers -----------------------------

set lines {}
foreach name $registers {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "clock_trace: no instance $name"
    }
    set clock [clock_pin_of $inst]
    set nets  [nets_above $clock]
    lappend lines [format "== %s: clock pin arrival %.1f ps, slew %.1f ps, %d nets from the clk port" \
        [plain_name $name] [arrival_of $clock] \
        [get_property [get_pins "[$inst getName]/[[$clock getMTerm] getName]"] slew_max] [llength $nets]]
    set level 0
    foreach net $nets {
        lappend lines [format "  level %2d %s" $level [net_line $net]]
        incr level
    }
}

# ---- port registers --------------------------------------------------

# Registers that capture from an input port or launch to an output port,
# found through the timing graph with the func mode's case analysis
set port_pins [dict create]
foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
        -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[llength [get_ports -quiet [get_full_name $pin]]]} continue
    dict set port_pins [get_full_name [get_cells -of_objects $pin]] 1
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max \
        -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_property $path startpoint]
    if {[llength [get_ports -quiet [get_full_name $pin]]]} continue
    dict set port_pins [get_full_name [get_cells -of_objects $pin]] 1
}
set rows {}
set sum 0.0
foreach cell [dict keys $port_pins] {
    set inst [$block findInst $cell]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $cell]]
    }
    if {$inst eq "NULL"} {
        error "clock_trace: no instance $cell"
    }
    if {[[$inst getMaster] isBlock]} continue
    set clock  [clock_pin_of $inst]
    set arrival [arrival_of $clock]
    set nets   [nets_above $clock]
    set leaf   [[$clock getNet] getFirstDriverInst]
    lappend rows [list [plain_name $cell] $arrival [expr {[llength $nets] - 1}] \
        [expr {$leaf eq "NULL" ? "-" : [plain_name [$leaf getName]]}]]
    set sum [expr {$sum + $arrival}]
}
if {[llength $rows] == 0} {
    error "clock_trace: no port registers found"
}
set mean [expr {$sum / [llength $rows]}]
set rows [lsort -decreasing -command {apply {{a b} {
    set da [expr {abs([lindex $a 1] - $::mean)}]
    set db [expr {abs([lindex $b 1] - $::mean)}]
    expr {$da < $db ? -1 : ($da > $db ? 1 : 0)}}}} $rows]
set arrivals [lmap row $rows {lindex $row 1}]
lappend lines [format "== port registers: %d, clock pin arrival mean %.1f ps, min %.1f, max %.1f ps" \
    [llength $rows] $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
foreach row [lrange $rows 0 19] {
    lassign $row cell arrival depth leaf
    lappend lines [format "  %+6.1f ps from the mean  %7.1f ps  %2d nets deep  leaf %-44s %s" \
        [expr {$arrival - $mean}] $arrival $depth $leaf $cell]
}
set handle [open $out/port_registers_$session.tsv w]
puts $handle "register\tarrival_ps\tdepth\tleaf"
foreach row $rows {
    puts $handle [join $row \t]
}
close $handle

# ---- SRAM inputs with hold cells -------------------------------------

# For each SRAM input pin behind a hold cell: the worst hold path's
# launch register, the clock arrival at both ends and the hold cells on it
if {$stage eq "final"} {
    set sram_rows {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set sram_clock [arrival_of [clock_pin_of $inst]]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set driver [[$iterm getNet] getFirstDriverInst]
            set behind 0
            while {$driver ne "NULL" && [regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
                if {[string match hold* [$driver getName]]} {
                    incr behind
                }
                set input [[$driver findITerm A] getNet]
                set driver [expr {$input eq "NULL" ? "NULL" : [$input getFirstDriverInst]}]
            }
            if {$behind == 0} continue
            set pin   [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
            set paths [find_timing_paths -to $pin -path_delay min -group_path_count 1 -endpoint_path_count 1]
            if {[llength $paths] == 0} {
                lappend sram_rows [list [plain_name [get_full_name $pin]] - - [format %.1f $sram_clock] $behind -]
                continue
            }
            # Every property of the path end is read before the launch
            # register's arrival, whose timing update frees the path end
            set path  [lindex $paths 0]
            set start [get_property $path startpoint]
            set slack [get_property $path slack]
            set holds 0
            foreach point [get_property $path points] {
                set through [get_property $point pin]
                if {[string match hold* [get_full_name [get_cells -of_objects $through]]] \
                        && [get_property $through direction] eq "output"} {
                    incr holds
                }
            }
            set launch_clock -
            set start_cell [get_cells -quiet -of_objects $start]
            if {$start_cell ne ""} {
                set launch_inst [$block findInst [get_full_name $start_cell]]
                if {$launch_inst eq "NULL"} {
                    set launch_inst [$block findInst [string map {[ \\[ ] \\]} [get_full_name $start_cell]]]
                }
                if {$launch_inst ne "NULL" && ![[$launch_inst getMaster] isBlock]} {
                    set launch_clock [format %.1f [arrival_of [clock_pin_of $launch_inst]]]
                }
            }
            lappend sram_rows [list [plain_name [get_full_name $pin]] [plain_name [get_full_name $start]] \
                $launch_clock [format %.1f $sram_clock] $holds [format %.1f $slack]]
        }
    }
    set handle [open $out/sram_hold_$session.tsv w]
    puts $handle "sram_pin\tlaunch\tlaunch_clock_ps\tsram_clock_ps\thold_cells_on_path\tslack_ps"
    foreach row $sram_rows {
        puts $handle [join $row \t]
    }
    close $handle
    lappend lines [format "== SRAM input pins driven by a hold cell: %d (table sram_hold_%s.tsv)" [llength $sram_rows] $session]
}

set handle [open $out/clock_trace_$session.txt w]
puts $handle "# clock_trace.tcl, stage $stage, corner $corner, on [file normalize $build_dir]"
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]

# ---- clock nets ------------------------------------------------------

# Every net of the tree with its worst load slew, for the estimate of the
# tree stage against the routed block. TRACE_LEAF_LAYER, at the tree stage,
# estimates every clock wire on that layer instead of the flow's M5.
if {$stage eq "tree" && [info exists ::env(TRACE_LEAF_LAYER)] && $::env(TRACE_LEAF_LAYER) ne ""} {
    set_wire_rc -clock -layer $::env(TRACE_LEAF_LAYER)
    estimate_parasitics -placement
    set session ${session}_$::env(TRACE_LEAF_LAYER)
}
set net_rows {}
set queue [list [[$block findBTerm clk] getNet]]
while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    set leaf 0
    set loads 0
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$pin ne ""} {
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
        if {[regexp {^(SDF|DFF|DHL|DLL)} $master]} {
            set leaf 1
        } elseif {[regexp {^(BUF|ICG)} $master] && [[$iterm getMTerm] getName] in {A CLK}} {
            set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
            if {[$output getNet] ne "NULL"} {
                lappend queue [$output getNet]
            }
        }
    }
    set driver [$net getFirstDriverInst]
    set total 0.0
    dict for {layer length} [wire_lengths $net] {
        set total [expr {$total + double($length) / $dbu}]
    }
    lappend net_rows [list [plain_name [$net getName]] \
        [expr {$driver eq "NULL" ? "-" : [[$driver getMaster] getName]}] \
        [expr {$leaf ? "leaf" : "upper"}] $loads [format %.2f [pin_span $net]] [format %.2f $total] [format %.2f $worst]]
}
set handle [open $out/clock_nets_$session.tsv w]
puts $handle "net\tdriver_master\tkind\tloads\tpin_span_um\trouted_um\tworst_load_slew_ps"
foreach row $net_rows {
    puts $handle [join $row \t]
}
close $handle
