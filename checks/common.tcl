# ----------------------------------------------------------------------
# common.tcl: shared procedures of the OpenROAD check scripts
# ----------------------------------------------------------------------

# ---- limits and kit --------------------------------------------------

set max_slvt_share  0.35
set clock_slew_ps   50

# Release 1.1's highest register clock insertion at SS (run X1)
set insertion_ps    509.3

set clock_layers    {M5 M7}
set timing_modes    {func capture shift}
set sram_masters    {fakeram7_2048x39 fakeram_256x64}
set platform_dir    $::env(FLOW_HOME)/platforms/asap7
set lib_dir         $platform_dir/lib/NLDM

# CHECK_SDC stands in for the mode's constraints, for a trial database
proc sdc_of {mode} {
    if {[info exists ::env(CHECK_SDC)] && $::env(CHECK_SDC) ne ""} {
        return $::env(CHECK_SDC)
    }
    return constraints/bsf_$mode.sdc
}

# ---- verdicts --------------------------------------------------------

# An error anywhere in a check is caught by check_run and ends in FAIL
proc check_fail {message} {
    puts "$::check_name: $message"
    puts "FAIL"
    exit 1
}

proc check_run {name body} {
    set ::check_name $name
    if {[catch {uplevel 1 $body} message]} {
        puts $::errorInfo
        check_fail "stopped: $message"
    }
}

proc check_env {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        check_fail "environment variable $name is not set"
    }
    return $default
}

proc check_file {path} {
    if {![file isfile $path]} {
        check_fail "$path is missing"
    }
    return $path
}

# ---- database and Liberty --------------------------------------------

proc load_database {path} {
    read_db [check_file $path]
    if {[ord::get_db_block] eq "NULL"} {
        check_fail "$path holds no block"
    }
    return [ord::get_db_block]
}

# Kit Liberty for one corner (SS, TT or FF), every Vt and the SRAMs
proc read_kit_liberty {corner} {
    global lib_dir sram_masters
    set files {}
    foreach vt {LVT RVT SLVT} {
        foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib.gz
        }
        lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    foreach name $sram_masters {
        lappend files $lib_dir/$name.lib
    }
    foreach file $files {
        read_liberty [check_file $file]
    }
}

proc um {block value} {
    return [expr {$value / double([$block getDefUnits])}]
}

# ---- standard cell classes -------------------------------------------

# Taps, fill and decap
proc is_physical_only {master_name} {
    return [regexp {^(TAPCELL|FILLER|FILLERxp5|DECAP)} $master_name]
}

# Vt flavour from the master name
proc vt_of {master_name} {
    if {[regexp {_ASAP7_75t_(L|R|SL|SRAM)$} $master_name -> suffix]} {
        return [dict get {L LVT R RVT SL SLVT SRAM SRAM} $suffix]
    }
    return ""
}

# ---- clock network ---------------------------------------------------

# Walks the clock network from the net on port clk through buffers,
# inverters and clock gates. Returns a dict keyed by STA net, each entry
# holding the net's loads as {pin kind} pairs, where kind is buffer,
# inverter, gate, register, macro, dummy or other.
# Parasitics from the routed wires. extract_parasitics alone left the
# timing graph on wire-free estimates (a worst clock slew of 38.5 ps where
# the extracted SPEF gives 117.7 ps), so the result goes through a SPEF.
proc extract_routed {} {
    global platform_dir
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [check_file $platform_dir/rcx_patterns.rules]
    set spef [exec mktemp --suffix .spef]
    write_spef $spef
    read_spef $spef
    file delete $spef
}

proc clock_network {{port clk}} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        check_fail "port $port has no net"
    }
    set start [get_nets [[$bterm getNet] getName]]
    if {[llength $start] != 1} {
        check_fail "no timing net for port $port"
    }

    set network [dict create]
    set queue   [list $start]
    while {[llength $queue] > 0} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set name  [get_full_name $net]
        if {[dict exists $network $name]} {
            continue
        }
        set loads {}
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            set cell     [get_cells -of_objects $pin]
            set lib_cell [get_lib_cells -of_objects $cell]
            if {$lib_cell eq ""} {
                check_fail "[get_full_name $cell] has no Liberty cell"
            }
            set master [get_property $cell ref_name]
            set kind other
            if {[string match ICG* $master] && [get_property $pin lib_pin_name] eq "CLK"} {
                set kind gate
            } elseif {[get_property $lib_cell is_buffer]} {
                set kind buffer
            } elseif {[get_property $lib_cell is_inverter]} {
                set kind inverter
            } elseif {[get_property $lib_cell is_memory]} {
                set kind macro
            } elseif {[get_property $pin is_register_clock]} {
                set kind register
            }
            # The tree builder adds inverters with a floating output as dummy
            # loads for balance. They count as sinks.
            if {$kind in {gate buffer inverter}} {
                set driven 0
                foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                    set next [get_nets -quiet -of_objects $output]
                    if {$next ne "" && $next ne "NULL"} {
                        lappend queue $next
                        set driven 1
                    }
                }
                if {!$driven} {
                    set kind dummy
                }
            }
            lappend loads [list $pin $kind]
        }
        dict set network $name [dict create net $net loads $loads]
    }
    return $network
}

# A leaf net drives only register and macro clock pins and dummy loads
proc is_leaf_net {entry} {
    foreach load [dict get $entry loads] {
        if {[lindex $load 1] ni {register macro dummy}} {
            return 0
        }
    }
    return 1
}
