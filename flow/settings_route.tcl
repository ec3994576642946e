# ----------------------------------------------------------------------
# settings_route.tcl: clock tree, routing and finish settings
# ----------------------------------------------------------------------

# ---- clock tree ------------------------------------------------------

set cts_root_buffer    BUFx12_ASAP7_75t_L
set cts_buffers        {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_leaf_buffer    BUFx4_ASAP7_75t_L
set cts_cluster_size   20
set cts_cluster_um     40
set cts_sram_pin       clk

# ---- timing repair ---------------------------------------------------

set hold_margin_ps     15
set setup_margin_ps    0
set setup_repair       [expr {![info exists ::env(BSF_SKIP_SETUP_REPAIR)] || !$::env(BSF_SKIP_SETUP_REPAIR)}]

# Hold buffers are RVT, so LVT and SLVT buffers are barred while hold is repaired
set hold_dont_use      {BUF*_ASAP7_75t_L BUF*_ASAP7_75t_SL}
set place_displacement {50 40}

# ---- routing ---------------------------------------------------------

set grt_adjustments    {M2 0.50 M3 0.30 M4 0.25 M5 0.20 M6 0.20 M7 0.20}
set grt_iterations     100
set drt_end_iteration  64
set rcx_rules          $platform_dir/rcx_patterns.rules

# The platform gives M8 and M9 no resistance; values of the extraction rules
set upper_layer_rc     {M8 8.4e-3 M9 8.9e-3}

# ---- finish ----------------------------------------------------------

# Plain fill only: decap cells placed after routing can break spacing to wires
set fill_masters       {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
set gds_files          [lmap vt {L R SL} {string cat $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds}]
set klayout_tech       $platform_dir/KLayout/asap7.lyt
set picture_width      1200

# ---- timing reports --------------------------------------------------

set report_paths       20

# ---- corners ---------------------------------------------------------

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

# Instances whose name starts with one of the prefixes
proc count_insts {pattern} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} {
            incr count
        }
    }
    return $count
}
