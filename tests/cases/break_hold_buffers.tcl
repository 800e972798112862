read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]

set holds {}
foreach inst [$block getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} { lappend holds $inst }
}
if {![llength $holds]} { error "break_hold_buffers: no hold buffer in $::env(SOURCE_ODB)" }

# dangling: the first hold buffer loses its output net
set first [lindex $holds 0]
[$first findITerm Y] disconnect
puts "break_hold_buffers: [$first getName]/Y disconnected"

# impostor: an inverter of the design, not a spare, gets a name of the hold buffers' form
set name hold[expr {[tcl::mathfunc::max {*}[lmap inst $holds { string range [$inst getName] 4 end }]] + 1}]
foreach inst [$block getInsts] {
    if {![string match INV* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    puts "break_hold_buffers: [$inst getName] renamed $name"
    $inst rename $name
    break
}

write_db $::env(BROKEN_ODB)
