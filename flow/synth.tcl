# ----------------------------------------------------------------------
# synth.tcl: Yosys synthesis of bsf at the SS corner
# ----------------------------------------------------------------------

yosys -import
source flow/settings.tcl

set rtl_files   $::env(BSF_RTL_FILES)
set rtl_include [expr {[info exists ::env(BSF_RTL_INC)] ? $::env(BSF_RTL_INC) : ""}]
set out_netlist $build_dir/1_synth.v
set out_hier    $build_dir/synth_hier.v
set report_dir  $build_dir/reports
file mkdir $report_dir

# ---- cells and macros as black boxes ---------------------------------

foreach lib [concat $synth_libs $macro_libs] {
    read_liberty -lib $lib
}

# ---- elaboration -----------------------------------------------------

set slang_args [list --top $design_top --keep-hierarchy]
foreach dir $rtl_include {
    lappend slang_args -I $dir
}
read_slang {*}$slang_args {*}$rtl_files
hierarchy -check -top $design_top

# Assertions and prints serve simulation only
chformal -remove
delete {t:$print}

# ---- generic synthesis, hierarchy kept -------------------------------

# Carry chains map to Kogge-Stone prefix adders; the default ripple carry
# misses the period on the count and prefix datapaths
synth -top $design_top -noabc -extra-map +/choices/kogge-stone.v
opt -purge

# Name each flop after the register bit it holds, so that equivalence and scan
# reports read in RTL terms
splitnets
yosys rename -wire {t:$_*DFF*}
yosys rename -wire {t:$_*SDFF*}

# ---- technology mapping ----------------------------------------------

set dont_use_args {}
foreach pattern $synth_dont_use {
    lappend dont_use_args -dont_use $pattern
}

dfflibmap -liberty $synth_seq_lib {*}$dont_use_args
opt

set abc_libs {}
foreach lib $synth_libs {
    lappend abc_libs -liberty $lib
}
abc -D $synth_period_ps {*}$abc_libs {*}$dont_use_args

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$synth_tie_high -locell {*}$synth_tie_low

# ---- reports ---------------------------------------------------------

tee -o $report_dir/synth_stat.txt stat -top $design_top {*}$abc_libs
write_verilog -noattr -noexpr -nohex -nodec $out_hier

# ---- flat netlist for the back end -----------------------------------

flatten
opt_clean -purge
check -assert -mapped
tee -o $report_dir/synth_check.txt check
write_verilog -noattr -noexpr -nohex -nodec $out_netlist
