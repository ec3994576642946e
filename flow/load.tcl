# ----------------------------------------------------------------------
# load.tcl: shared loading and checking for the OpenROAD stages
# ----------------------------------------------------------------------

source flow/settings.tcl
set_thread_count $thread_count
file mkdir $build_dir/reports

# ---- libraries and checkpoints ---------------------------------------

proc read_kit_lefs {} {
    global tech_lef cell_lefs macro_lefs
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
}

# The flow times one corner a session, so the SDC can pick its derates
proc read_corner {corner} {
    global ss_libs ff_libs
    switch $corner {
        ss      { set libs $ss_libs;  set ::bsf_corner_role slow }
        ff      { set libs $ff_libs;  set ::bsf_corner_role fast }
        default { error "read_corner: unknown corner '$corner'" }
    }
    foreach lib $libs {
        if {![file exists $lib]} {
            error "read_corner: $lib is missing"
        }
        read_liberty $lib
    }
}

proc set_parasitic_model {} {
    global platform_dir clock_layers signal_layers
    source $platform_dir/setRC.tcl

    # Clock wires are estimated on M5, where the tree's upper levels run
    set_wire_rc -clock -layer [lindex $clock_layers 0]
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
}

proc load_stage {name corner} {
    global build_dir
    read_db $build_dir/$name.odb
    read_corner $corner
    set_parasitic_model
}

proc save_stage {name} {
    global build_dir
    write_db $build_dir/$name.odb
}

# ---- checks ----------------------------------------------------------

# Unconstrained endpoints and unclocked registers stop the flow
proc check_constrained {report} {
    check_setup -verbose > $report
    set handle [open $report]
    set text [read $handle]
    close $handle
    if {[string trim $text] ne ""} {
        puts $text
        error "check_setup reported problems, see $report"
    }
    puts "check_setup: clean"
}

# Writes report lines to a file under reports/ and to the log
proc write_report {file lines} {
    global build_dir
    set handle [open $build_dir/reports/$file w]
    foreach line $lines {
        puts $handle $line
        puts $line
    }
    close $handle
}
