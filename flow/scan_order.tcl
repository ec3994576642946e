# ----------------------------------------------------------------------
# scan_order.tcl: scan chains reordered along the clock tree
# ----------------------------------------------------------------------

# ---- tree walk -------------------------------------------------------

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Centres of the scan flops below a clock net, kept for the walk
proc subtree_flops {net} {
    global subtree_centres
    set name [$net getName]
    if {[info exists subtree_centres($name)]} {
        return $subtree_centres($name)
    }
    set centres {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend centres [inst_centre $inst]
        } elseif {[regexp {^(BUF|ICG|INV)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend centres {*}[subtree_flops [$output getNet]]
                }
            }
        }
    }
    set subtree_centres($name) $centres
    return $centres
}

proc nearest_distance {centres x y} {
    set best ""
    foreach centre $centres {
        set distance [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
        }
    }
    return $best
}

# Scan flops in tree order: the sinks of a net and the subtrees below it
# are taken nearest first from where the walk stands, a subtree by its
# nearest flop, so that flops under one leaf stay together and a step
# between leaves crosses as few levels as the tree allows. Each flop is
# listed with its leaf net.
proc tree_order {net cursor_name} {
    upvar 1 $cursor_name cursor
    set items {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend items [list flop $inst [list [inst_centre $inst]]]
        } elseif {[regexp {^(BUF|ICG|INV)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set centres [subtree_flops [$output getNet]]
                    if {[llength $centres] > 0} {
                        lappend items [list tree [$output getNet] $centres]
                    }
                }
            }
        }
    }

    set order {}
    while {[llength $items] > 0} {
        lassign $cursor cursor_x cursor_y
        set best 0
        set best_distance ""
        set index 0
        foreach item $items {
            set distance [nearest_distance [lindex $item 2] $cursor_x $cursor_y]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        lassign [lindex $items $best] kind object centres
        set items [lreplace $items $best $best]
        if {$kind eq "flop"} {
            lappend order [list $object [$net getName]]
            set cursor [lindex $centres 0]
        } else {
            lappend order {*}[tree_order $object cursor]
        }
    }
    return $order
}

# ---- chain ends ------------------------------------------------------

# The net that feeds the first scan input of a chain, through the input
# port's buffers
proc chain_head_net {block chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "scan_in\[$chain\] has no net"
    }
    set net [$bterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return $net
            }
            set inst [$iterm getInst]
            if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                set next [[$inst findITerm Y] getNet]
            }
        }
        if {$next eq "" || $next eq "NULL"} break
        set net $next
    }
    error "scan_in\[$chain\] reaches no scan input"
}

# The pin that the last flop of a chain drives toward scan_out: the input
# of the first buffer after the flop, or the port itself
proc chain_tail_pin {block chain} {
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "scan_out\[$chain\] has no net"
    }
    set pin [list bterm $bterm]
    set net [$bterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [$net getFirstDriverInst]
        if {$driver eq "NULL"} {
            error "scan_out\[$chain\] has no driver"
        }
        if {[string match SDFH* [[$driver getMaster] getName]]} {
            return $pin
        }
        if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
            error "scan_out\[$chain\] is driven by [$driver getName]"
        }

        # A buffer that also drives functional loads stays on the flop
        set loads [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { incr loads }
        }
        if {$loads > 1} {
            return $pin
        }
        set pin [list iterm [$driver findITerm A]]
        set net [[$driver findITerm A] getNet]
    }
    error "scan_out\[$chain\] reaches no flop"
}

# ---- restitching -----------------------------------------------------

# Buffers left without loads once the old links are gone
proc remove_unloaded_buffers {block} {
    set removed 0
    set changed 1
    while {$changed} {
        set changed 0
        foreach inst [$block getInsts] {
            if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL"} continue
            if {[$output getSigType] eq "CLOCK"} continue
            if {[llength [$output getBTerms]] > 0} continue
            set loads 0
            foreach iterm [$output getITerms] {
                if {[$iterm isInputSignal]} { incr loads }
            }
            if {$loads > 0} continue
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            incr removed
            set changed 1
        }
    }
    return $removed
}

proc reorder_scan_chains {block clock_net chains} {
    set cursor [inst_centre_of_bterm [$block findBTerm clk]]
    set order  [tree_order $clock_net cursor]

    set flops 0
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} { incr flops }
    }
    if {[llength $order] != $flops} {
        error "the clock tree reaches [llength $order] of $flops scan flops"
    }

    # Chain ends before any link is cut
    set heads {}
    set tails {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        lappend heads [chain_head_net $block $chain]
        lappend tails [chain_tail_pin $block $chain]
    }

    foreach entry $order {
        [[lindex $entry 0] findITerm SI] disconnect
    }

    set lines   {}
    set summary {}
    set start   0
    set leaf_steps 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        set length  [expr {$flops / $chains + ($chain < $flops % $chains)}]
        set members [lrange $order $start [expr {$start + $length - 1}]]
        incr start $length

        set net [lindex $heads $chain]
        set leaf ""
        foreach entry $members {
            lassign $entry inst leaf_net
            if {$leaf ne "" && $leaf_net ne $leaf} { incr leaf_steps }
            set leaf $leaf_net
            [$inst findITerm SI] connect $net
            set net [[$inst findITerm QN] getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "scan_order_${chain}_[llength $lines]"]
                [$inst findITerm QN] connect $net
            }
            lappend lines "$chain [$inst getName]"
        }

        lassign [lindex $tails $chain] kind object
        $object disconnect
        $object connect $net

        set first [lindex $members 0 0]
        set last  [lindex $members end 0]
        lappend summary [format "chain %d  %6d flops  %s -> %s" $chain [llength $members] \
            [$first getName] [$last getName]]
    }

    set removed [remove_unloaded_buffers $block]
    lappend summary [format "steps between leaf nets   %6d" $leaf_steps]
    lappend summary [format "old link buffers removed  %6d" $removed]
    return [list $lines $summary]
}

proc inst_centre_of_bterm {bterm} {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
