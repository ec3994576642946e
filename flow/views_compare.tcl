# ----------------------------------------------------------------------
# views_compare.tcl: timing models against flat timing of the block
# ----------------------------------------------------------------------

source flow/load.tcl
source flow/settings_route.tcl
unset -nocomplain ::env(SIGNOFF_ROLE) ::SIGNOFF_ROLE

set corner $::env(BSF_VIEW_CORNER)
set views  $build_dir/views
set model  $views/[expr {$corner eq "ss" ? "bsf_ss_aged" : "bsf_$corner"}].lib
set early_model [file rootname $model]_early.lib
set load   5.0
set inputs  {s_axis_tdata[0] s_axis_tdata[128] s_axis_tdata[254] s_axis_tvalid s_axis_tuser
             m_axis0_tready m_axis1_tready rst_n scan_en scan_in[0] scan_in[7]}
set outputs {s_axis_tready m_axis0_tdata[0] m_axis0_tvalid m_axis1_tdata[39] m_axis1_tlast
             scan_out[0] scan_out[7]}

# ---- flat timing -----------------------------------------------------

read_db $build_dir/6_final.odb
define_corners $corner
read_corner $corner
set_parasitic_model
foreach {layer resistance} $upper_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance
}
read_spef -corner $corner $views/bsf_$corner.spef

# The model's own constraints: no driving cells, scan_en free. The tree is
# marked built only after the SDC, so that the port delays name no
# reference register and can be put on the clock edge at the pin.
foreach command {::set_driving_cell ::sta::set_driving_cell} {
    rename $command ${command}_unused
    proc $command {args} {}
}
read_sdc $sdc_flow
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set data_inputs {}
foreach port [all_inputs] {
    if {[get_name $port] ne "clk"} {
        lappend data_inputs $port
    }
}
set_input_delay 0 -clock core_clk $data_inputs
set_output_delay 0 -clock core_clk [all_outputs]
set period [get_property [get_clocks core_clk] period]

proc worst_slack {args} {
    set path [find_timing_paths {*}$args -group_path_count 1]
    if {[llength $path] == 0} {
        return ""
    }
    return [get_property [lindex $path 0] slack]
}

set flat [dict create]
foreach port $inputs {
    set setup [worst_slack -from [get_ports $port] -path_delay max]
    set hold  [worst_slack -from [get_ports $port] -path_delay min]
    if {$setup eq "" || $hold eq ""} {
        error "no timed path from $port"
    }
    dict set flat $port setup_rising [expr {$period - $setup}]
    dict set flat $port hold_rising  [expr {-$hold}]
}
foreach port $outputs {
    set setup [worst_slack -to [get_ports $port] -path_delay max]
    if {$setup eq ""} {
        error "no timed path to $port"
    }
    dict set flat $port rising_edge [expr {$period - $setup}]

    # The early model's clock-to-output against the early arrival
    dict set flat $port rising_edge_early [worst_slack -to [get_ports $port] -path_delay min]
}
set earliest ""
foreach port [all_outputs] {
    set slack [worst_slack -to $port -path_delay min]
    if {$slack ne "" && ($earliest eq "" || $slack < [lindex $earliest 1])} {
        set earliest [list [get_name $port] $slack]
    }
}

set early {}
set late  {}
foreach pin [sta::all_registers -clock_pins] {
    lappend early [get_property $pin arrival_min_rise]
    lappend late  [get_property $pin arrival_max_rise]
}
dict set flat clk min_clock_tree_path [tcl::mathfunc::min {*}$early]
dict set flat clk max_clock_tree_path [tcl::mathfunc::max {*}$late]

# ---- model -----------------------------------------------------------

set texts [dict create]
foreach {kind path} [list late $model early $early_model] {
    set handle [open $path]
    dict set texts $kind [read $handle]
    close $handle
}
set text [dict get $texts late]

set axes [dict create]
foreach {all name values} [regexp -all -inline {lu_table_template\((\w+)\)\s*\{[^\}]*?index_1\("([^"]+)"\)} $text] {
    dict set axes $name [split [string map {" " ""} $values] ,]
}

# The Liberty group that starts at a header, found by counting braces
proc group_at {text start} {
    set depth 0
    for {set index [string first \{ $text $start]} {$index < [string length $text]} {incr index} {
        switch -- [string index $text $index] {
            \{ { incr depth }
            \} { if {[incr depth -1] == 0} { return [string range $text $start $index] } }
        }
    }
    error "unbalanced group at character $start"
}

# Linear interpolation in a one-axis table
proc table_at {axis values x} {
    for {set i 1} {$i < [llength $axis] - 1 && [lindex $axis $i] < $x} {incr i} {}
    set x0 [lindex $axis [expr {$i - 1}]]
    set x1 [lindex $axis $i]
    set y0 [lindex $values [expr {$i - 1}]]
    set y1 [lindex $values $i]
    return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

# Larger of the rise and fall values of one timing type, or for the early
# clock-to-output the smaller of the early model's
proc model_value {text axes port type load} {
    set pick max
    if {$type eq "rising_edge_early"} {
        set type rising_edge
        set pick min
    }
    set start [string first "pin(\"$port\")" $text]
    if {$start < 0} {
        error "the model has no pin $port"
    }
    set group [group_at $text $start]
    set worst ""
    set next 0
    while {[set start [string first "timing()" $group $next]] >= 0} {
        set timing [group_at $group $start]
        set next [expr {$start + [string length $timing]}]
        if {![regexp "timing_type : $type;" $timing]} continue
        set edges [expr {[string match *clock_tree_path $type] ? "rise" : "rise|fall|constraint"}]
        foreach {all table values} [regexp -all -inline "_(?:$edges)\\((\\w+)\\)\\s*\\{\[^\\}\]*?values\\(\"(\[^\"\]+)\"\\)" $timing] {
            set values [split [string map {" " ""} $values] ,]
            set value [expr {$table eq "scalar" ? [lindex $values 0] : [table_at [dict get $axes $table] $values $load]}]
            set worst [expr {$worst eq "" ? $value : [tcl::mathfunc::$pick $worst $value]}]
        }
    }
    if {$worst eq ""} {
        error "the model has no $type arc on $port"
    }
    return $worst
}

# ---- table -----------------------------------------------------------

set lines [list [format "models against flat timing, corner %s, %s, %s and %s" $corner $model $early_model \
                     $views/bsf_$corner.spef] \
    [format "%-20s %-20s %10s %10s %8s" port arc model flat difference]]
dict for {port arcs} $flat {
    dict for {type value} $arcs {
        set modelled [model_value [dict get $texts [expr {$type eq "rising_edge_early" ? "early" : "late"}]] \
                          $axes $port $type $load]
        lappend lines [format "%-20s %-20s %10.1f %10.1f %8.1f" $port $type $modelled $value [expr {$modelled - $value}]]
    }
}
lappend lines [format "earliest output change, every output: %.1f ps at %s" [lindex $earliest 1] [lindex $earliest 0]]
write_report views_compare_$corner.txt $lines
