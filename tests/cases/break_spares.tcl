read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The spares are dont_touch, which odb enforces: each change lifts it and sets it again, so that only the
# change itself is wrong.

# places: group g05 moves 2 um east
set moved 0
foreach inst [$block getInsts] {
    if {![string match spare_g05_* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    $inst setDoNotTouch 0
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 2 * $dbu}] $y
    $inst setPlacementStatus LOCKED
    $inst setDoNotTouch 1
    incr moved
}
if {!$moved} { error "break_spares: no instance of group g05" }

# ties: spare_g10_nand2/A leaves its tie for the output net of the first u_acs flop by name
set flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match u_acs.* [$inst getName]] && [$master isSequential] && ![string match ICG* [$master getName]]} {
        lappend flops [$inst getName]
    }
}
set net NULL
foreach name [lsort $flops] {
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set net [$iterm getNet] }
    }
    if {$net ne "NULL"} break
}
set spare [$block findInst spare_g10_nand2]
if {$net eq "NULL" || $spare eq "NULL"} { error "break_spares: no u_acs flop output or no spare_g10_nand2" }
set pin [$spare findITerm A]
set tie_net [$pin getNet]
$spare setDoNotTouch 0
$tie_net setDoNotTouch 0
$pin disconnect
$pin connect $net
$tie_net setDoNotTouch 1
$spare setDoNotTouch 1
puts "break_spares: spare_g10_nand2/A now on [$net getName], driven by $name"

# groups: group g20 is removed
foreach net [$block getNets] {
    if {[string match spare_g20_* [$net getName]]} { $net setDoNotTouch 0 }
}
set removed 0
foreach inst [$block getInsts] {
    if {[string match spare_g20_* [$inst getName]]} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        incr removed
    }
}
if {!$removed} { error "break_spares: no instance of group g20" }
puts "break_spares: $moved cells of g05 moved, $removed cells of g20 removed"

file mkdir [file dirname $::env(BROKEN_ODB)]
write_db $::env(BROKEN_ODB)
