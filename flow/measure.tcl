# ----------------------------------------------------------------------
# measure.tcl: clock tree and hold repair figures, one corner
# ----------------------------------------------------------------------

source flow/settings.tcl
source flow/settings_route.tcl

# The corner alone sets the derate role, as in the views stage
unset -nocomplain ::env(SIGNOFF_ROLE) ::SIGNOFF_ROLE

proc need_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "measure: $name is not set"
    }
    return $::env($name)
}

proc need_file {path} {
    if {![file isfile $path]} {
        error "measure: $path is missing"
    }
    return $path
}

proc plain_name {name} {
    return [string map {\\ {}} $name]
}

set corner   [need_env MEASURE_CORNER]
set mode     [need_env MEASURE_MODE]
set signoff  [need_env MEASURE_SIGNOFF]
set work     [need_env MEASURE_WORK]
set session  ${corner}_$mode
file mkdir $work

# ---- corner ----------------------------------------------------------

# SS and FF take the flow's files, TT the kit's with the SRAMs' own views
switch $corner {
    SS      { set libs $ss_libs; set ::bsf_corner_role slow }
    TT      { set libs [concat [lmap name [kit_libs TT $flow_vts] {string cat $lib_dir/$name}] $macro_libs]
              set ::bsf_corner_role typical }
    FF      { set libs $ff_libs; set ::bsf_corner_role fast }
    default { error "measure: unknown corner '$corner'" }
}
if {![dict exists $sdc_modes $mode]} {
    error "measure: unknown mode '$mode'"
}

set_thread_count $thread_count
read_db [need_file $build_dir/6_final.odb]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
suppress_message STA 1111
foreach lib $libs {
    read_liberty [need_file $lib]
}

set spef [need_file $signoff/parasitics/$corner.spef]
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

set ::clock_tree_built 1
read_sdc [need_file [dict get $sdc_modes $mode]]
set_propagated_clock [all_clocks]
sta::find_timing_cmd 1

# ---- procedures ------------------------------------------------------

proc is_repeater {inst} {
    return [expr {[string match hold* [$inst getName]] || [regexp {^(BUF|HB)} [[$inst getMaster] getName]]}]
}

proc is_register {inst} {
    return [regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]]
}

proc sta_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc pin_name {iterm} {
    return [plain_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc input_ports_behind {inst} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return 1
        }
    }
    set driver [$net getFirstDriverInst]
    if {$driver ne "NULL" && [is_repeater $driver]} {
        return [input_ports_behind $driver]
    }
    return 0
}

# Endpoints past buffers and hold cells, as {kind pin} pairs. A chain
# that ends on a logic gate is marked logic, and its cone is not walked.
proc endpoints_ahead {inst} {
    set net [[$inst findITerm Y] getNet]
    set ends {}
    if {$net eq "NULL"} {
        return $ends
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend ends [list port_output [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[[$load getMaster] isBlock]} {
            lappend ends [list sram [pin_name $iterm]]
        } elseif {[is_repeater $load]} {
            lappend ends {*}[endpoints_ahead $load]
        } elseif {[is_register $load]} {
            set kind [expr {[[$iterm getMTerm] getName] eq "SI" ? "scan" : "register"}]
            lappend ends [list $kind [pin_name $iterm]]
        } else {
            lappend ends [list logic [pin_name $iterm]]
        }
    }
    return $ends
}

proc slack_of {pin} {
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
        return inf
    }
    return $slack
}

# A chain that ends on logic protects the endpoint of the worst hold path
# through it. The path is read at once, because the next search frees it.
proc endpoint_beyond {inst} {
    set paths [find_timing_paths -through [get_pins [$inst getName]/Y] -path_delay min \
        -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        return {unconstrained -}
    }
    set pin  [get_property [lindex $paths 0] endpoint]
    set name [get_full_name $pin]
    if {[llength [get_ports -quiet $name]] == 1 && [string first / $name] < 0} {
        return [list port_output $name]
    }
    set cell   [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    set port   [get_property $pin lib_pin_name]
    if {$master in $::sram_masters} {
        return [list sram [plain_name $name]]
    }
    if {[regexp {^(SDF|DFF|DHL|DLL)} $master]} {
        return [list [expr {$port eq "SI" ? "scan" : "register"}] [plain_name $name]]
    }
    return [list other [plain_name $name]]
}

proc write_table {path header rows} {
    set handle [open $path w]
    puts $handle [join $header \t]
    foreach row $rows {
        puts $handle [join $row \t]
    }
    close $handle
}

# ---- hold cells ------------------------------------------------------

# Every session records the least hold slack at each hold cell's
# endpoints, so that the binding mode and corner can be picked later
set hold_rows {}
set hold_insts {}
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    lappend hold_insts $inst
    set ends   [lsort -unique [endpoints_ahead $inst]]
    set worst  inf
    set where  -
    foreach end $ends {
        lassign $end kind name
        if {$kind eq "port_output"} {
            set slack [slack_of [get_ports $name]]
        } else {
            set slack [slack_of [get_pins $name]]
        }
        if {$slack ne "inf" && ($worst eq "inf" || $slack < $worst)} {
            set worst $slack
            set where $name
        }
    }
    set master [$inst getMaster]
    set kinds  [lsort -unique [lmap end $ends {lindex $end 0}]]
    set beyond [expr {$kinds eq "logic" ? [endpoint_beyond $inst] : {- -}}]
    lappend hold_rows [list [plain_name [$inst getName]] [$master getName] \
        [format %.4f [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]] \
        [input_ports_behind $inst] [join $kinds ,] [llength $ends] $worst $where {*}$beyond]
}
if {[llength $hold_rows] == 0} {
    error "measure: no hold cells (hold*) on [$block getName]"
}
write_table $work/hold_$session.tsv {cell master area_um2 port_source endpoint_kinds endpoints slack_ps worst_endpoint beyond_kind beyond_endpoint} $hold_rows
puts "measure: [llength $hold_rows] hold cells, $corner $mode"

if {$mode ne "func"} {
    exit
}

# ---- clock tree ------------------------------------------------------

# Walks from the clk port through buffers, inverters and clock gates. The
# parent of a tree cell is the tree cell that drives its clock input.
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
    error "measure: port clk has no net"
}
set tree_rows  {}
set sink_rows  {}
set tree_nets  {}
set queue      [list [list [$clock_port getNet] - 0]]
while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net parent level
    lappend tree_nets [list $net $parent]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin    [[$iterm getMTerm] getName]
        if {[regexp {^(BUF|INV|ICG)} $master] && $pin in {A CLK}} {
            set kind   [expr {[string match ICG* $master] ? "gate" : "buffer"}]
            set output [expr {$kind eq "gate" ? "GCLK" : "Y"}]
            set arrival [get_property [get_pins [$inst getName]/$output] arrival_max_rise]
            lappend tree_rows [list [plain_name [$inst getName]] $master $kind [expr {$level + 1}] $parent \
                [format %.2f $arrival]]
            set next [[$inst findITerm $output] getNet]
            if {$next ne "NULL"} {
                lappend queue [list $next [plain_name [$inst getName]] [expr {$level + 1}]]
            }
        } elseif {[is_register $inst] || [[$inst getMaster] isBlock]} {
            set sta_pin [sta_pin $iterm]
            set kind [expr {[[$inst getMaster] isBlock] ? "sram" : "register"}]
            lappend sink_rows [list [pin_name $iterm] $kind $level $parent \
                [format %.2f [get_property $sta_pin arrival_min_rise]] \
                [format %.2f [get_property $sta_pin arrival_max_rise]]]
        } else {
            lappend sink_rows [list [pin_name $iterm] other $level $parent - -]
        }
    }
}
write_table $work/sinks_$corner.tsv {pin kind level driver arrival_min_ps arrival_max_ps} $sink_rows
puts "measure: [llength $sink_rows] clock sinks, $corner"

if {$corner ne "SS"} {
    exit
}
write_table $work/tree.tsv {cell master kind level parent arrival_max_ps} $tree_rows

# ---- clock wires -----------------------------------------------------

# Lengths by layer of every routed segment, from the wire paths
set wire_rows {}
set unloaded_rows {}
foreach entry $tree_nets {
    lassign $entry net parent
    set wire [$net getWire]
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }

    # A net whose loads the tree stage moved away has nothing to route
    if {$wire eq "NULL" && $loads == 0} {
        set driver [$net getFirstDriverInst]
        lappend unloaded_rows [list [plain_name [$net getName]] \
            [expr {$driver eq "NULL" ? "-" : [plain_name [$driver getName]]}] \
            [expr {$driver eq "NULL" ? "-" : [[$driver getMaster] getName]}]]
        continue
    }
    if {$wire eq "NULL"} {
        error "measure: clock net [$net getName] has no routed wire"
    }
    set lengths  [dict create]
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
    set leaf 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_register [$iterm getInst]]} {
            set leaf 1
        }
    }
    dict for {layer length} $lengths {
        lappend wire_rows [list [plain_name [$net getName]] [expr {$leaf ? "leaf" : "upper"}] $layer \
            [format %.3f [expr {double($length) / $dbu}]]]
    }
}
write_table $work/clock_wires.tsv {net kind layer length_um} $wire_rows
write_table $work/clock_unloaded.tsv {net driver master} $unloaded_rows

# ---- instances -------------------------------------------------------

set tree_kind [dict create]
foreach row $tree_rows {
    dict set tree_kind [lindex $row 0] [lindex $row 2]
}
set inst_rows {}
foreach inst [$block getInsts] {
    set name   [plain_name [$inst getName]]
    set master [$inst getMaster]
    if {[dict exists $tree_kind $name]} {
        set class [expr {[dict get $tree_kind $name] eq "gate" ? "clock_gate" : "clock_buffer"}]
    } elseif {[string match hold* $name]} {
        set class hold
    } elseif {[$master isBlock]} {
        set class sram
    } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        set class physical
    } elseif {[string match ICG* [$master getName]]} {
        set class clock_gate
    } elseif {[is_register $inst]} {
        set class register
    } else {
        set class logic
    }
    lappend inst_rows [list $name [$master getName] $class \
        [format %.4f [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]]]
}
write_table $work/instances.tsv {instance master class area_um2} $inst_rows

# ---- scan links ------------------------------------------------------

# Cells on the scan path from a flop's QN to the next flop's SI, through
# buffers, hold cells and inverters
proc scan_path {net target {depth 0}} {
    if {$depth > 64} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {$inst eq $target && [[$iterm getMTerm] getName] eq "SI"} {
            return [list found]
        }
        if {![is_repeater $inst] && ![string match INV* [[$inst getMaster] getName]]} continue
        set next [[$inst findITerm Y] getNet]
        if {$next eq "NULL"} continue
        set rest [scan_path $next $target [expr {$depth + 1}]]
        if {$rest ne ""} {
            return [linsert $rest 0 $inst]
        }
    }
    return ""
}

proc rise_fall_min {pin} {
    return [list [get_property $pin arrival_min_rise] [get_property $pin arrival_min_fall]]
}

# The clock tree stage writes the chains in tree order; a build from
# before that step has only the order of placement
set order_file [expr {[file exists $build_dir/scan_order.txt] ? "$build_dir/scan_order.txt" : "$build_dir/scan_chains.txt"}]
puts "measure: chain order from $order_file"
set chains [dict create]
set handle [open [need_file $order_file]]
foreach line [split [read $handle] \n] {
    if {![regexp {^(\S+)\s+(\S+)$} [string trim $line] -> chain name]} continue
    if {[$block findInst $name] eq "NULL"} {
        set name [plain_name $name]
    }
    dict lappend chains $chain $name
}
close $handle
if {[dict size $chains] == 0} {
    error "measure: $order_file lists no chains"
}

set link_rows {}
dict for {chain names} $chains {
    for {set index 1} {$index < [llength $names]} {incr index} {
        set launch  [$block findInst [lindex $names [expr {$index - 1}]]]
        set capture [$block findInst [lindex $names $index]]
        if {$launch eq "NULL" || $capture eq "NULL"} {
            error "measure: chain $chain flop $index or the one before is not in the database"
        }
        set output [[$launch findITerm QN] getNet]
        set cells  [scan_path $output $capture]
        if {$cells eq ""} {
            error "measure: no scan path from [$launch getName]/QN to [$capture getName]/SI"
        }
        set holds 0
        set hold_delay 0.0
        foreach inst [lrange $cells 0 end-1] {
            if {![string match hold* [$inst getName]]} continue
            incr holds
            lassign [rise_fall_min [get_pins [$inst getName]/A]] in_rise in_fall
            lassign [rise_fall_min [get_pins [$inst getName]/Y]] out_rise out_fall
            set hold_delay [expr {$hold_delay + max($out_rise - $in_rise, $out_fall - $in_fall)}]
        }
        lassign [rise_fall_min [get_pins [$launch getName]/QN]] from_rise from_fall
        lassign [rise_fall_min [get_pins [$capture getName]/SI]] to_rise to_fall
        set path_delay [expr {max($to_rise - $from_rise, $to_fall - $from_fall)}]
        lappend link_rows [list $chain $index [plain_name [$launch getName]] [plain_name [$capture getName]] \
            [expr {[llength $cells] - 1}] $holds [format %.2f $hold_delay] [format %.2f $path_delay]]
    }
}
write_table $work/scan_paths.tsv {chain index launch capture cells hold_cells hold_delay_ps path_delay_ps} $link_rows
puts "measure: [llength $link_rows] scan links"
