# Writes a copy of a placed database in which every second buffer and inverter is swapped to its SLVT twin,
# for the failing test of scripts/check_vt.tcl.
read_db $::env(SOURCE_ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set swapped 0
set count 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_L$} $name -> base] || [$inst isDoNotTouch]} continue
    incr count
    if {$count % 2} continue
    set twin [$db findMaster "${base}_ASAP7_75t_SL"]
    if {$twin eq "NULL"} continue
    $inst swapMaster $twin
    incr swapped
}
puts "break_vt: $swapped cells swapped to SLVT"
write_db $::env(BROKEN_ODB)
