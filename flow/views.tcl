# ----------------------------------------------------------------------
# views.tcl: extracted timing, hand-off views and final reports
# ----------------------------------------------------------------------

source flow/load.tcl
source flow/settings_route.tcl

# One corner a session: with several loaded, a timing model takes the slow
# corner's clock-to-output. A session without a mode extracts and writes the
# views; a session with a mode reads that SPEF and reports the mode.
set corner     $::env(BSF_VIEW_CORNER)
set mode       [expr {[info exists ::env(BSF_VIEW_MODE)] ? $::env(BSF_VIEW_MODE) : ""}]
set views      $build_dir/views
set spef       $views/bsf_$corner.spef
file mkdir $views

read_db $build_dir/6_final.odb
define_corners $corner
read_corner $corner
set_parasitic_model

# The platform gives M8 and M9 no resistance (PSM-0021)
foreach {layer resistance} $upper_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance
}

set ::clock_tree_built 1

if {$mode eq ""} {

    # ---- extraction ----------------------------------------------------

    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $spef
    read_spef -corner $corner $spef

    # ---- timing model and constraints ----------------------------------

    # write_timing_model counts an input's driving cell into every arc of
    # the port, the clock's too, so the views are written without them
    foreach command {::set_driving_cell ::sta::set_driving_cell} {
        rename $command ${command}_unused
        proc $command {args} {}
    }
    read_sdc $sdc_flow

    set role [expr {$corner eq "ss" ? "ss_aged" : $corner}]
    write_timing_model -library_name bsf_$role -cell_name bsf $views/bsf_$role.lib

    if {$corner eq "ss"} {
        write_sdc -no_timestamp $views/bsf_ss_aged.sdc
        write_abstract_lef -bloat_occupied_layers $views/bsf.lef
    }
    exit
}

# ---- final timing report ---------------------------------------------

if {![file exists $spef]} {
    error "$spef is missing; the views session of corner $corner writes it"
}
read_spef -corner $corner $spef
read_sdc [dict get $sdc_modes $mode]
set prefix $build_dir/reports/final_${mode}_${corner}
report_parasitic_annotation -report_unannotated > ${prefix}_annotation.txt
if {$corner eq "ss"} {
    report_checks -path_delay max -group_path_count $report_paths -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 1 > ${prefix}_setup_paths.txt
}
report_checks -path_delay min -group_path_count $report_paths -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > ${prefix}_hold_paths.txt
report_check_types -max_slew -max_capacitance -violators > ${prefix}_electrical.txt

set lines [list [format "mode %s, corner %s, parasitics %s" $mode $corner $spef]]
if {$corner eq "ss"} {
    lappend lines \
        [format "setup WNS                     %10.1f ps" [sta::worst_slack -max]] \
        [format "setup TNS                     %10.1f ps" [sta::total_negative_slack -max]]
}
lappend lines \
    [format "hold WNS                      %10.1f ps" [sta::worst_slack -min]] \
    [format "hold TNS                      %10.1f ps" [sta::total_negative_slack -min]]

# Clock figures from the extracted wires: insertion delay at every register
# and SRAM clock pin, and the worst slew anywhere on the tree
set insertion {}
foreach pin [sta::all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
        lappend insertion $arrival
    }
}
set worst_slew 0.0
set clock_net  [[[ord::get_db_block] findBTerm clk] getNet]
foreach pin [clock_tree_pins [get_nets [$clock_net getName]]] {
    set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
}
lappend lines \
    [format "clock insertion, min and max %6.1f %6.1f ps" \
        [tcl::mathfunc::min {*}$insertion] [tcl::mathfunc::max {*}$insertion]] \
    [format "worst clock slew              %10.1f ps" $worst_slew]
write_report final_${mode}_${corner}.txt $lines

# Unconstrained or unclocked endpoints fail the stage once the reports exist
check_constrained ${prefix}_check_setup.txt
