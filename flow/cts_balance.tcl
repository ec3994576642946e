# ----------------------------------------------------------------------
# cts_balance.tcl: leaf splitting by span, and the clock arrival of port
# registers and SRAMs, for the clock tree stage
# ----------------------------------------------------------------------
#
# Sourced by cts.tcl. The reasons and the figures behind each limit are in
# settings_route.tcl, beside the limits.

# The clock nets from a net down through buffers and clock gates
proc clock_nets {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend nets {*}[clock_nets [$output getNet]]
            }
        }
    }
    return $nets
}

proc is_register_master {name} {
    return [regexp {^(SDF|DFF|DHL|DLL)} $name]
}

proc pin_span_of {points} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Loads as {iterm x y}, cut at the widest gap along the longer side of
# their box until each group's half perimeter is within limit (dbu)
proc span_groups {loads limit} {
    if {[llength $loads] < 2} {
        return [list $loads]
    }
    set points [lmap load $loads {lrange $load 1 2}]
    if {[pin_span_of $points] <= $limit} {
        return [list $loads]
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set index  [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $index $loads]
    set cut 1
    set widest -1
    for {set i 1} {$i < [llength $sorted]} {incr i} {
        set gap [expr {[lindex $sorted $i $index] - [lindex $sorted [expr {$i - 1}] $index]}]
        if {$gap > $widest} {
            set widest $gap
            set cut $i
        }
    }
    return [concat \
        [span_groups [lrange $sorted 0 [expr {$cut - 1}]] $limit] \
        [span_groups [lrange $sorted $cut end] $limit]]
}

# A leaf is a buffer-driven clock net with a register among its loads.
# One whose loads span more than the limit (half perimeter) is cut into
# groups within it. The first group keeps the driver, moved to its centre;
# each other group gets a buffer of the same master at its centre, on the
# driver's input net, so that every register stays at the same depth.
proc split_wide_leaves {clock_net limit_um} {
    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]
    set limit [expr {round($limit_um * $dbu)}]
    set nets  0
    set added 0

    # repair_clock_nets reaches a far register of a leaf through a repeater,
    # which clocks it one level deeper than the rest (in trial O2 the latest
    # register, 30 ps after the next, sat 54 um from its leaf behind one).
    # Such repeaters go, and their registers rejoin the leaf before the cut.
    set repeaters {}
    foreach net [clock_nets $clock_net] {
        set driver [$net getFirstDriverInst]
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} continue
        set registers 0
        set buffers {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_register_master [[$inst getMaster] getName]]} {
                incr registers
            } elseif {[string match wire* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
                lappend buffers $inst
            }
        }
        if {$registers == 0} continue
        foreach buffer $buffers {
            set only_registers 1
            foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
                if {[$iterm isInputSignal] && ![is_register_master [[[$iterm getInst] getMaster] getName]]} {
                    set only_registers 0
                }
            }
            if {$only_registers} {
                lappend repeaters [list $buffer $net]
            }
        }
    }
    foreach entry $repeaters {
        lassign $entry buffer net
        set output [[$buffer findITerm Y] getNet]
        foreach iterm [$output getITerms] {
            if {![$iterm isInputSignal]} continue
            $iterm disconnect
            $iterm connect $net
        }
        puts "leaf repeater [$buffer getName] removed from [$net getName]"
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
    }
    foreach net [clock_nets $clock_net] {
        set driver [$net getFirstDriverInst]
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} continue
        set loads {}
        set leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[is_register_master [[[$iterm getInst] getMaster] getName]]} {
                set leaf 1
            }
            lassign [$iterm getAvgXY] found x y
            lappend loads [list $iterm $x $y]
        }
        if {!$leaf} continue
        set groups [span_groups $loads $limit]
        if {[llength $groups] < 2} continue
        incr nets
        set parent [[$driver findITerm A] getNet]
        set master [$driver getMaster]
        set first 1
        foreach group $groups {
            set sum_x 0
            set sum_y 0
            foreach load $group {
                incr sum_x [lindex $load 1]
                incr sum_y [lindex $load 2]
            }
            set centre_x [expr {$sum_x / [llength $group]}]
            set centre_y [expr {$sum_y / [llength $group]}]
            if {$first} {
                $driver setLocation $centre_x $centre_y
                set first 0
                continue
            }
            set name   "clkbuf_span_$added"
            set buffer [odb::dbInst_create $block $master $name]
            set output [odb::dbNet_create $block "clknet_span_$added"]
            $output setSigType CLOCK
            [$buffer findITerm A] connect $parent
            [$buffer findITerm Y] connect $output
            foreach load $group {
                set iterm [lindex $load 0]
                $iterm disconnect
                $iterm connect $output
            }
            $buffer setLocation $centre_x $centre_y
            $buffer setPlacementStatus PLACED
            incr added
        }
    }
    return [list $nets $added]
}

# ---- clock arrival of chosen sinks -----------------------------------

proc sta_pin_of {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc late_arrival {iterm} {
    return [get_property [sta_pin_of $iterm] arrival_max_rise]
}

proc db_inst_of {sta_cell} {
    set block [ord::get_db_block]
    set name  [get_full_name $sta_cell]
    set inst  [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "db_inst_of: no instance $name"
    }
    return $inst
}

# Registers that capture from an input port or launch to an output port
proc port_registers {} {
    set cells [dict create]
    foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
            -group_path_count 1000000 -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        if {[llength [get_ports -quiet [get_full_name $pin]]]} continue
        dict set cells [get_full_name [get_cells -of_objects $pin]] [get_cells -of_objects $pin]
    }
    foreach path [find_timing_paths -to [all_outputs] -path_delay max \
            -group_path_count 1000000 -endpoint_path_count 1] {
        set pin [get_property $path startpoint]
        if {[llength [get_ports -quiet [get_full_name $pin]]]} continue
        dict set cells [get_full_name [get_cells -of_objects $pin]] [get_cells -of_objects $pin]
    }
    set registers {}
    dict for {name cell} $cells {
        set inst [db_inst_of $cell]
        if {[is_register_master [[$inst getMaster] getName]]} {
            lappend registers $inst
        }
    }
    return $registers
}

# The clock gate above a net, or "-" for the free tree
proc gate_domain {net} {
    while {$net ne "NULL"} {
        set driver [$net getFirstDriverInst]
        if {$driver eq "NULL"} {
            return -
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            return [$driver getName]
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            return -
        }
        set net [$input getNet]
    }
    return -
}

# Whether a net lies on the register tree: the tree builder's root buffer
# of the registers that no gate drives (clkbuf_regs_*) is above it
proc on_register_tree {net} {
    while {$net ne "NULL"} {
        set driver [$net getFirstDriverInst]
        if {$driver eq "NULL"} {
            return 0
        }
        if {[string match clkbuf_regs_* [$driver getName]]} {
            return 1
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            return 0
        }
        set net [$input getNet]
    }
    return 0
}

proc output_of {inst} {
    set name [[$inst getMaster] getName]
    return [$inst findITerm [expr {[string match ICG* $name] ? "GCLK" : "Y"}]]
}

# Nets that a register may move to: leaves and clock gate outputs, by
# clock gate domain, each as {net driver_x driver_y output_arrival}
proc register_candidates {clock_net} {
    set table [dict create]
    foreach net [clock_nets $clock_net] {
        set driver [$net getFirstDriverInst]
        if {$driver eq "NULL"} continue
        set master [[$driver getMaster] getName]
        set leaf [string match ICG* $master]
        if {!$leaf && ![string match BUF* $master]} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [is_register_master [[[$iterm getInst] getMaster] getName]]} {
                set leaf 1
                break
            }
        }
        if {!$leaf} continue
        lassign [$driver getLocation] x y
        dict lappend table [gate_domain $net] [list $net $x $y [late_arrival [output_of $driver]]]
    }
    return $table
}

# Half perimeter of a net's pins with one more pin at x y, in dbu
proc span_with {net x y} {
    set points [list [list $x $y]]
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found px py
        if {$found} {
            lappend points [list $px $py]
        }
    }
    return [pin_span_of $points]
}

# Moves sinks whose clock arrival lies more than window_ps from target to
# the candidate net in their domain whose driver output arrival, plus the
# sink's own delay below its present driver, comes nearest the target,
# within reach_um of the sink, with the net's span within span_um and
# fewer than max_loads loads. Each sink is {iterm target}. Returns the
# number moved.
proc move_sinks {sinks candidates window_ps reach_um span_um max_loads} {
    set dbu [[ord::get_db_block] getDefUnits]
    set moved 0
    foreach entry $sinks {
        lassign $entry iterm target
        set arrival [late_arrival $iterm]
        if {abs($arrival - $target) <= $window_ps} continue
        set net    [$iterm getNet]
        set driver [$net getFirstDriverInst]
        set below  [expr {$arrival - [late_arrival [output_of $driver]]}]
        lassign [$iterm getAvgXY] found x y
        set domain [gate_domain $net]
        if {![dict exists $candidates $domain]} continue
        set best ""
        set best_error [expr {abs($arrival - $target) - 5.0}]
        foreach candidate [dict get $candidates $domain] {
            lassign $candidate other dx dy out
            if {$other eq $net} continue
            if {abs($dx - $x) + abs($dy - $y) > $reach_um * $dbu} continue
            if {[llength [$other getITerms]] > $max_loads} continue
            if {[span_with $other $x $y] > $span_um * $dbu} continue
            set error [expr {abs($out + $below - $target)}]
            if {$error < $best_error} {
                set best $other
                set best_error $error
            }
        }
        if {$best eq ""} continue
        $iterm disconnect
        $iterm connect $best
        incr moved
    }
    return $moved
}

proc arrival_summary {iterms} {
    set arrivals [lmap iterm $iterms {late_arrival $iterm}]
    set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$arrivals]] / [llength $arrivals]}]
    set worst 0.0
    foreach arrival $arrivals {
        set worst [expr {max($worst, abs($arrival - $mean))}]
    }
    return [list $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $worst]
}

# Port registers within window_ps of their mean at the estimate: up to
# three rounds of moves, each timed again. Returns report lines.
proc balance_port_registers {clock_net window_ps reach_um span_um max_loads {label ""}} {
    set registers [port_registers]
    if {[llength $registers] == 0} {
        error "balance_port_registers: no port registers found"
    }
    set clocks [lmap inst $registers {$inst findITerm CLK}]
    lassign [arrival_summary $clocks] mean low high worst
    set lines [list [format "port registers%-16s%10d" $label [llength $registers]] \
        [format "port registers%s before, mean %6.1f ps, %6.1f to %6.1f ps, worst %5.1f ps from the mean" \
            $label $mean $low $high $worst]]
    set total 0
    for {set round 0} {$round < 3} {incr round} {
        set candidates [register_candidates $clock_net]
        set moved [move_sinks [lmap iterm $clocks {list $iterm $mean}] $candidates $window_ps $reach_um $span_um $max_loads]
        incr total $moved
        estimate_parasitics -placement
        lassign [arrival_summary $clocks] mean low high worst
        if {$moved == 0} break
    }
    lappend lines [format "port registers%s moved%-10s%10d" $label "" $total] \
        [format "port registers%s after, mean %6.1f ps, %6.1f to %6.1f ps, worst %5.1f ps from the mean" \
            $label $mean $low $high $worst]
    return $lines
}

# Registers that launch into an SRAM's inputs
proc sram_launch_clocks {inst} {
    set clocks {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[[$iterm getMTerm] getName] eq $::cts_sram_pin} continue
        set paths [find_timing_paths -to [sta_pin_of $iterm] -path_delay min \
            -group_path_count 1 -endpoint_path_count 1]
        if {[llength $paths] == 0} continue
        set start [get_property [lindex $paths 0] startpoint]
        if {[llength [get_ports -quiet [get_full_name $start]]]} continue
        set launch [db_inst_of [get_cells -of_objects $start]]
        if {[is_register_master [[$launch getMaster] getName]]} {
            lappend clocks [$launch findITerm CLK]
        }
    }
    return [lsort -unique $clocks]
}

# Each SRAM whose clock pin arrives more than window_ps after its target,
# cts_sram_lead_ps before the earliest register that launches into it, has
# its clock driver moved to the upper net of the register tree, in reach,
# whose arrival brings the pin nearest that target. An SRAM clocked early
# is left: its inputs' hold only gains, and moving one later took hold
# cells (trial Z2a). The gate tree is no candidate: an SRAM hung there was balanced at
# SS but not at FF, where hold binds, and its driver slowed the gates'
# clock (trial Z2b). Returns report lines.
proc balance_sram_clocks {clock_net srams window_ps reach_um} {
    set dbu [[ord::get_db_block] getDefUnits]
    set upper {}
    foreach net [clock_nets $clock_net] {
        set driver [$net getFirstDriverInst]
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} continue
        if {![on_register_tree $net]} continue
        set leaf 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [is_register_master [[[$iterm getInst] getMaster] getName]]} {
                set leaf 1
                break
            }
        }
        if {$leaf} continue
        lassign [$driver getLocation] x y
        lappend upper [list $net $x $y [late_arrival [output_of $driver]]]
    }
    set lines {}
    foreach inst $srams {
        set pin      [$inst findITerm $::cts_sram_pin]
        set launches [sram_launch_clocks $inst]
        if {[llength $launches] == 0} {
            lappend lines [format "%-32s no launching register" [$inst getName]]
            continue
        }
        lassign [arrival_summary $launches] mean earliest
        set target [expr {$earliest - $::cts_sram_lead_ps}]
        set before [late_arrival $pin]
        set moved  -
        if {$before - $target > $window_ps} {
            set buffer [[$pin getNet] getFirstDriverInst]
            set input  [$buffer findITerm A]
            set net    [$input getNet]
            set offset [expr {$before - [late_arrival [output_of [$net getFirstDriverInst]]]}]
            lassign [$buffer getLocation] x y
            set best ""
            set best_error [expr {abs($before - $target) - 5.0}]
            foreach candidate $upper {
                lassign $candidate other dx dy out
                if {$other eq $net} continue
                if {abs($dx - $x) + abs($dy - $y) > $reach_um * $dbu} continue
                set error [expr {abs($out + $offset - $target)}]
                if {$error < $best_error} {
                    set best $other
                    set best_error $error
                }
            }
            if {$best ne ""} {
                $input disconnect
                $input connect $best
                estimate_parasitics -placement
                # The new net's wire can undo the gain (trial Z2c: one
                # bank 2.5 ps further from its registers after a move)
                if {abs([late_arrival $pin] - $target) >= abs($before - $target)} {
                    $input disconnect
                    $input connect $net
                    estimate_parasitics -placement
                    set moved "- (a move to [$best getName] came no nearer)"
                } else {
                    set moved [$best getName]
                }
            }
        }
        lappend lines [format "%-32s clock %6.1f ps, launching registers' mean %6.1f ps, earliest %6.1f ps (%d), target %6.1f ps, after %6.1f ps, moved to %s" \
            [$inst getName] $before $mean $earliest [llength $launches] $target [late_arrival $pin] $moved]
    }
    return $lines
}
