# ----------------------------------------------------------------------
# clock_buffer_weak.tcl: database copy with one weak clock buffer
# ----------------------------------------------------------------------

read_db $::env(CASE_DB_IN)
set db    [ord::get_db]
set block [ord::get_db_block]
set weak  [$db findMaster HB1xp67_ASAP7_75t_L]

# The clock buffer with the most loads, up to 15, becomes a hold buffer.
# With few loads, its output pin stays among the 20 worst that the check
# prints.
set chosen ""
set most   0
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set net [$output getNet]
    if {[$net getSigType] ne "CLOCK"} continue
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {$loads > $most && $loads <= 15} {
        set chosen $inst
        set most   $loads
    }
}
if {$chosen eq "" || $weak eq "NULL"} {
    puts "clock_buffer_weak: no clock buffer or no HB1xp67 master"
    exit 1
}
puts "clock_buffer_weak: [$chosen getName] ([[$chosen getMaster] getName], $most loads) swapped to HB1xp67_ASAP7_75t_L"
$chosen swapMaster $weak
write_db $::env(CASE_DB_OUT)
