# ----------------------------------------------------------------------
# clock_trunk_weak.tcl: database copy with weak clock trunk repeaters
# ----------------------------------------------------------------------

read_db $::env(CASE_DB_IN)
set db    [ord::get_db]
set block [ord::get_db_block]
set weak  [$db findMaster HB1xp67_ASAP7_75t_L]
if {$weak eq "NULL"} {
    puts "clock_trunk_weak: no HB1xp67 master"
    exit 1
}

# Every register's clock passes the trunk, so each weak repeater delays all
# of them
set swapped 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_trunk* [$inst getName]]} continue
    $inst swapMaster $weak
    incr swapped
}
if {$swapped == 0} {
    puts "clock_trunk_weak: no trunk repeater (clkbuf_trunk*)"
    exit 1
}
puts "clock_trunk_weak: $swapped trunk repeaters swapped to HB1xp67_ASAP7_75t_L"
write_db $::env(CASE_DB_OUT)
