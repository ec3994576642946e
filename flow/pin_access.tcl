# ----------------------------------------------------------------------
# pin_access.tcl: router pin access on the placed block
# ----------------------------------------------------------------------

source flow/load.tcl

read_db $build_dir/3_3_place.odb
set_routing_layers -signal [lindex $signal_layers 0]-[lindex $signal_layers end]
pin_access
puts "pin access: finished"
