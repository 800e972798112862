read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# macro_orientation: the first SRAM of a pair faces away from its channel
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "MY"} {
        set x [[$inst getBBox] xMin]
        set y [[$inst getBBox] yMin]
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        break
    }
}

# bus_order: bit 5 moves above bit 7, and its output twin stays
set box [lindex [[lindex [[$block findBTerm {fbus_in_data[7]}] getBPins] 0] getBoxes] 0]
set height [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu + 0.048}]
place_pin -pin_name {fbus_in_data[5]} -layer M4 -location [list 0.15 $height] -pin_size {0.3 0.024} \
    -force_to_die_boundary

# pin_side: an LLR pin on the south edge
set die [$block getDieArea]
place_pin -pin_name llr_valid -layer M5 -location [list [expr {double([$die xMax]) / $dbu / 2 + 0.012}] 0.15] \
    -pin_size {0.024 0.3} -force_to_die_boundary

# scan_flops: one flop of the design, not a spare, back to DFFHQN
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_* $name]} continue
    if {![regsub {^SDFH(x[0-9]+_)} [[$inst getMaster] getName] {DFFHQN\1} plain]} continue
    set nets {}
    foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    lassign [$inst getLocation] x y
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster $plain] $name]
    dict for {pin net} $nets { [$flop findITerm $pin] connect $net }
    $flop setLocation $x $y
    $flop setPlacementStatus PLACED
    break
}

# scan_chains: a synchronizer's two stages swap places on their chain, so the first stage no longer shifts
# into the flop that it feeds
proc next_scan_input {net depth} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "SI"} { return $iterm }
        set outputs [lmap pin [[$iterm getInst] getITerms] { expr {[$pin isOutputSignal] ? $pin : [continue]} }]
        if {$depth > 0 && [llength $outputs] == 1 && [[lindex $outputs 0] getNet] ne "NULL"} {
            set found [next_scan_input [[lindex $outputs 0] getNet] [expr {$depth - 1}]]
            if {$found ne ""} { return $found }
        }
    }
    return ""
}

set swapped 0
foreach first [$block getInsts] {
    if {![string match *.first_stage* [$first getName]]} continue
    set second_input [next_scan_input [[$first findITerm QN] getNet] 16]
    if {$second_input eq ""} continue
    set second [$second_input getInst]
    set third_input [next_scan_input [[$second findITerm QN] getNet] 16]
    if {$third_input eq ""} continue
    set before [[$first findITerm SI] getNet]
    set after_first [$second_input getNet]
    set after_second [$third_input getNet]
    $second_input connect $before
    [$first findITerm SI] connect $after_second
    $third_input connect $after_first
    set swapped 1
    break
}
if {!$swapped} { error "break_floorplan: no synchronizer in the middle of a chain" }

file mkdir [file dirname $::env(BROKEN_ODB)]
write_db $::env(BROKEN_ODB)
