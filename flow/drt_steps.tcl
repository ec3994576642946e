# ----------------------------------------------------------------------
# drt_steps.tcl: detailed routing of the nets without wires, in steps
# ----------------------------------------------------------------------
#
# Sourced by flow/eco.tcl and flow/route.tcl (clock step).

# The router's first pass leaves nets with wires in place and routes the
# rest, but it still works through every tile of the block (14 minutes at
# 4 threads on R5). The router's own schedule runs three such passes and
# rips up whole tiles again every eighth pass, so here the first pass is
# followed only by the schedule's repair passes 3 to 24, less pass 17,
# which work on tiles with violations. Columns: tile size in gcells,
# offset, maze iterations, DRC cost, marker cost, fixed-shape cost, marker
# decay, rip-up mode (0 violations, 2 near violations, 3 nets without
# wires), follow guides.
set drt_first_pass    {7  0 3  8  0  8 0.95 3 1}
set drt_repair_passes {
    {7  0 8  8 32 16 0.95 0 0}
    {7 -1 8  8 32 16 0.95 0 0}
    {7 -2 8  8 32 16 0.95 0 0}
    {7 -3 8  8 32 16 0.95 0 0}
    {7 -4 8  8 32 16 0.95 0 0}
    {7 -5 8  8 32 16 0.95 0 0}
    {7 -6 8  8 32 16 0.95 0 0}
    {7  0 8 16 32 24 0.95 0 0}
    {7 -1 8 16 32 24 0.95 0 0}
    {7 -2 8 16 32 24 0.95 0 0}
    {7 -3 8 16 32 24 0.95 0 0}
    {7 -4 8 16 32 24 0.95 0 0}
    {7 -5 8 16 32 32 0.95 0 0}
    {7 -6 8 16 32 32 0.95 0 0}
    {7  0 8 32 32 32 0.95 0 0}
    {7 -1 8 32 32 32 0.95 0 0}
    {7 -2 8 32 32 80 0.95 0 0}
    {7 -3 8 32 32 80 0.95 0 0}
    {7 -4 8 32 32 80 0.95 0 0}
    {7 -5 8  8 32 80 0.95 2 0}
    {7 -6 8 32 32 80 0.95 0 0}
}


# The router on the nets without wires, with its violation report and any
# further options of detailed_route
proc route_nets_without_wires {drc_report args} {
    global drt_first_pass drt_repair_passes
    detailed_route \
        -output_drc     $drc_report \
        -single_step_dr \
        -verbose        1 \
        {*}$args
    drt::step_dr {*}$drt_first_pass
    foreach pass $drt_repair_passes {
        if {[drt::detailed_route_num_drvs] == 0} break
        drt::step_dr {*}$pass
    }
    drt::step_end
}
