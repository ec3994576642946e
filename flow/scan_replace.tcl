# ----------------------------------------------------------------------
# scan_replace.tcl: swap plain flops for their scan twins
# ----------------------------------------------------------------------

source flow/load.tcl

read_db $build_dir/2_2_pdn.odb

set block   [ord::get_db_block]
set db      [ord::get_db]
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
    error "no scan_en net"
}

# ---- replacement -----------------------------------------------------

# DFFHQNxN becomes SDFHxN of the same Vt. The scan cell shares D, CLK and QN,
# so the instance is rebuilt under its own name with those nets; SE joins
# scan_en now and SI stays open until the chains are stitched by location.
set replaced 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} $master_name -> drive vt]} continue
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
        error "no scan twin for $master_name"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_en
    incr replaced
}

# ---- checks ----------------------------------------------------------

set plain 0
set scan  0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match DFF* $master_name]} { incr plain }
    if {[string match SDFH* $master_name]} { incr scan }
}
write_report scan_replace.txt [list \
    [format "flops replaced      %8d" $replaced] \
    [format "scan flops          %8d" $scan] \
    [format "flops without scan  %8d" $plain]]
if {$plain > 0 || $scan == 0} {
    error "scan replacement left $plain plain flops and $scan scan flops"
}

save_stage 2_3_scan
