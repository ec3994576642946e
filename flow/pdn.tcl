# ----------------------------------------------------------------------
# pdn.tcl: power grid from M1 followpins to M9 supply pins
# ----------------------------------------------------------------------

source flow/load.tcl

read_db $build_dir/2_1_floorplan.odb

# ---- supply nets -----------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---- core grid -------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch $pdn_m5_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $pdn_m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch $pdn_m7_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 0.8   -pitch $pdn_m8_pitch -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 0.8   -pitch $pdn_m9_pitch -offset 4.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays above M6 break the deck's cut spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $pdn_cut_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $pdn_cut_m8_m9

# ---- macro grids -----------------------------------------------------

# The rotated strips' M4 pins run north-south under the M6 straps
define_pdn_grid -name strips -voltage_domains CORE -macro -cells fakeram7_2048x39 \
    -orient {R90 R270 MXR90 MYR90} -halo [lrepeat 4 $fp_macro_halo]
add_pdn_connect -grid strips -layers {M4 M6}

# The upright banks' M4 pins run east-west under the M5 straps
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram_256x64 \
    -orient {R0 R180 MX MY} -halo [lrepeat 4 $fp_macro_halo]
add_pdn_connect -grid banks -layers {M4 M5}

pdngen

# ---- checks ----------------------------------------------------------

foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $build_dir/reports/pdn_$net.rpt
}

# A followpin that no strap crosses is fed only from its ends. Build A's
# last row under the digit buffer had its VSS rail 58 nm below the halo,
# the strap ended at the rail before, and the rail ran 178 um without a
# via (11.2% static drop at sign-off).
source flow/rail_gaps.tcl
foreach net {VDD VSS} {
    lassign [rail_gap $net] gap place
    puts [format "rail gap %s %8.3f um at %s" $net $gap $place]
    if {$gap > $pdn_rail_gap_max} {
        error [format "%s followpin runs %.1f um between strap vias at %s (at most %.1f um)" $net $gap $place $pdn_rail_gap_max]
    }
}

set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            incr unconnected
        }
    }
}
if {$unconnected > 0} {
    error "$unconnected supply pins are unconnected"
}

save_stage 2_2_pdn
