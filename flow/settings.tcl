# ----------------------------------------------------------------------
# settings.tcl: flow settings for Lunette-BSF
# ----------------------------------------------------------------------

# ---- design and folders ----------------------------------------------

set design_top      bsf
set build_dir       [expr {[info exists ::env(BSF_BUILD)] ? $::env(BSF_BUILD) : "build/bsf"}]
set thread_count    [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 8}]
set sdc_flow        constraints/bsf_func.sdc
set sdc_modes       {func constraints/bsf_func.sdc shift constraints/bsf_shift.sdc capture constraints/bsf_capture.sdc}

# ---- platform --------------------------------------------------------

set platform_dir    $::env(FLOW_HOME)/platforms/asap7
set lib_dir         $platform_dir/lib/NLDM
set lef_dir         $platform_dir/lef
set tech_lef        $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs       [list \
    $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set sram_masters    {fakeram7_2048x39 fakeram_256x64}
# The rotated strips use a run-time abstract that strip_lef.py writes, whose
# M4 obstruction and rails clear the pin edge so that the router reaches them
set strip_lef       $build_dir/lef/fakeram7_2048x39.lef
set macro_lefs      [list $strip_lef $lef_dir/fakeram_256x64.lef]
set macro_libs      [lmap name $sram_masters {string cat $lib_dir/$name.lib}]

# Kit Liberty by corner and Vt; the SS set is replaced by the tightened copy
proc kit_libs {corner vts} {
    set names {}
    foreach vt $vts {
        foreach group {AO INVBUF OA SIMPLE} {
            set dates [dict create AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120]
            lappend names asap7sc7p5t_${group}_${vt}_${corner}_nldm_[dict get $dates $group].lib.gz
        }
        lappend names asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    return $names
}
set flow_vts        {LVT RVT SLVT}
set tight_lib_dir   $build_dir/lib
set tight_slew_data 90
set tight_slew_clk  50

# Corners timed by the flow: name, Liberty files, SDC derate role
set ss_libs         [concat \
    [lmap name [kit_libs SS $flow_vts] {string cat $tight_lib_dir/[regsub {\.gz$} $name {}]}] \
    [lmap name $sram_masters {string cat $tight_lib_dir/$name.lib}]]
set ff_libs         [concat [lmap name [kit_libs FF $flow_vts] {string cat $lib_dir/$name}] $macro_libs]

# ---- synthesis -------------------------------------------------------

set synth_vt        LVT
set synth_libs      [lmap name [kit_libs SS $synth_vt] {string cat $lib_dir/$name}]
set synth_seq_lib   $lib_dir/asap7sc7p5t_SEQ_${synth_vt}_SS_nldm_220123.lib
set synth_period_ps 1000
set synth_tie_high  {TIEHIx1_ASAP7_75t_L H}
set synth_tie_low   {TIELOx1_ASAP7_75t_L L}

# DFFHQx4 has no scan twin, and the scan flops are swapped in after synthesis
set synth_dont_use  {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* SDF* ICG* DHL* DLL*}

# ---- floorplan -------------------------------------------------------

set fp_utilization  0.53

# Core outline fixed at RTL freeze (commit a644877), where the scan-inserted
# cells (6,924 um2) and the macros (12,970 um2) fill 53% of it. The die is
# the largest 4:1 rectangle on the site and row grid within the frozen area
# (394.2 x 98.55 um); the core is that less the five-row margins: 355 rows
# of 7,250 sites (design review N16)
set fp_frozen_core  {391.5 95.85}
set fp_aspect       4.0
set fp_site         asap7sc7p5t
set fp_grid         0.054
set fp_m4_pitch     0.048
set fp_row_height   0.270
set fp_macro_halo   2.0
set fp_pin_channel  5.0
set fp_output_gap   22.0
set fp_output_min   20.0
set fp_output_max   25.0
set fp_bank_channel 24.0
set fp_tap_master   TAPCELL_ASAP7_75t_L
set fp_tap_distance 25
set fp_pin_layer_h  M4
set fp_pin_layer_v  {M5 M7}
set fp_handshake    4.0

# Instance patterns; the flattening separator may be '.' or '/'
set digit_buffer    {u_digit_buffer[./]u_macro}
set index_lists     {{u_lane0[./]u_index_list[./]u_macro} {u_lane1[./]u_index_list[./]u_macro}}
set bank_pairs      {
    {u_lane0[./]u_bank_even[./]u_macro u_lane0[./]u_bank_odd[./]u_macro}
    {u_lane1[./]u_bank_even[./]u_macro u_lane1[./]u_bank_odd[./]u_macro}}

# ---- power grid ------------------------------------------------------

set pdn_m5_pitch    5.4
set pdn_m6_pitch    5.4
set pdn_m7_pitch    10.8
set pdn_m8_pitch    21.6
set pdn_m9_pitch    21.6
set pdn_cut_m6_m7   {0.078 0.078}
set pdn_cut_m8_m9   {0.114 0.114}

# Two M5 strap pitches of one net, as a followpin length between vias
set pdn_rail_gap_max 10.8

# ---- placement -------------------------------------------------------

set place_density   0.62
set signal_layers   {M2 M7}
set clock_layers    {M5 M7}
set scan_chains     8

# scan_en tree: leaf, middle and top buffers, each over bins of this size
set scan_tree       {
    leaf   BUFx6f_ASAP7_75t_R  12.0  9.72
    middle BUFx12f_ASAP7_75t_R 48.0 48.6
    top    BUFx16f_ASAP7_75t_R 195.0 100.0}

# Placement repairs in LVT and RVT. From the tree on, setup repair and the
# clock tree may also use SLVT, within the 35% share of the specification.
set repair_dont_use [concat $synth_dont_use {*_ASAP7_75t_SL}]
set timing_dont_use $synth_dont_use

# ---- floorplan and scan rules ----------------------------------------

# The outline's ratio is held to the site and row grid's step; the area
# bounds are the frozen core (387.234 x 96.930 um) and the specification's die
set rule_aspect        4.0
set rule_aspect_tol    0.002
set rule_core_area_max 37534.6
set rule_die_area_max  38850.0
set rule_util_min   0.50
set rule_util_max   0.70
# Half an M4 pitch, since a strip may move onto the M4 tracks
set rule_flush_tol  0.024
set rule_centre_tol 0.5
set rule_pin_layers {N {M5 M7} S {M5 M7} W {M4 M6}}
set rule_top_signal M7
set rule_supply_pin M9
