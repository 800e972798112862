# FABRIC BUS STAGES
# Each stage-1 flop is placed in the west end at the height of the input pin that feeds it, and each stage-2
# flop in the east end at the height of the output pin that it drives, so that the bus runs straight across
# the SRAM row from pin to pin. They are fixed before global placement, which honours no fence on this
# build (GPL-0305 with regions). Bus flops are found by tracing from the pins through a few gates.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]

proc bus_pins {net direction depth} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match fbus_* [$bterm getName]]} { lappend found $bterm }
    }
    if {$depth == 0} { return $found }
    foreach iterm [$net getITerms] {
        if {$direction eq "in" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} continue
        foreach next [$inst getITerms] {
            if {$direction eq "in" ? ![$next isInputSignal] : ![$next isOutputSignal]} continue
            if {[$next getNet] ne "NULL"} { lappend found {*}[bus_pins [$next getNet] $direction [expr {$depth - 1}]] }
        }
    }
    return $found
}

proc pin_height {bterms} {
    set sum 0
    foreach bterm $bterms {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        incr sum [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [expr {$sum / [llength $bterms]}]
}

# ZONES
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend srams [$inst getBBox] }
}
set row_x1 [tcl::mathfunc::min {*}[lmap box $srams { $box xMin }]]
set row_x2 [tcl::mathfunc::max {*}[lmap box $srams { $box xMax }]]
set row_top [tcl::mathfunc::max {*}[lmap box $srams { $box yMax }]]
set core [$block getCoreArea]
set zones [dict create \
    west [list [$core xMin] [expr {$row_x1 - $halo}]] \
    east [list [expr {$row_x2 + $halo}] [$core xMax]]]

# Occupied spans of each row in the two zones, taps and endcaps included. Hooks are sourced inside a
# procedure, so the tables that place_in_zone shares are global.
set ::bus_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] > $row_top} continue
    foreach {side span} $zones {
        lassign $span zone_x1 zone_x2
        if {[$box xMax] <= $zone_x1 || [$box xMin] >= $zone_x2} continue
        lappend ::bus_rows [list $side [$box yMin] [$box yMax] [expr {max($zone_x1, [$box xMin])}] \
            [expr {min($zone_x2, [$box xMax])}] [$row getOrient] [[$row getSite] getWidth] [$box xMin]]
    }
}
set ::bus_occupied [dict create]
foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend ::bus_occupied [$box yMin] [list [$box xMin] [$box xMax]]
}

# Puts a flop into the nearest free sites of the row at the given height, searching from the zone's
# outer edge inwards, and moves to the neighbouring rows when a row is full.
proc place_in_zone {inst side height} {
    set width [[$inst getMaster] getWidth]
    set candidates {}
    foreach row $::bus_rows {
        lassign $row row_side y1 y2
        if {$row_side eq $side} { lappend candidates [list [expr {abs(($y1 + $y2) / 2 - $height)}] $row] }
    }
    foreach candidate [lsort -integer -index 0 $candidates] {
        lassign [lindex $candidate 1] row_side y1 y2 x1 x2 orient site origin
        set spans [expr {[dict exists $::bus_occupied $y1] ? [dict get $::bus_occupied $y1] : {}}]
        set first [expr {$origin + (($x1 - $origin + $site - 1) / $site) * $site}]
        set last [expr {$origin + (($x2 - $origin - $width) / $site) * $site}]
        set step [expr {$side eq "west" ? $site : -$site}]
        for {set x [expr {$side eq "west" ? $first : $last}]} {$x >= $first && $x <= $last} {incr x $step} {
            set free 1
            foreach span $spans {
                if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} { set free 0; break }
            }
            if {!$free} continue
            $inst setOrient $orient
            $inst setLocation $x $y1
            $inst setPlacementStatus FIRM
            dict lappend ::bus_occupied $y1 [list $x [expr {$x + $width}]]
            return
        }
    }
    error "bus_stages: no room for [$inst getName] in the $side end"
}

set placed [dict create west 0 east 0]
foreach flop [all_registers -clock fab_clk -cells] {
    set inst [sta::sta_to_db_inst $flop]
    set outputs [bus_pins [[$inst findITerm QN] getNet] out 3]
    set inputs [bus_pins [[$inst findITerm D] getNet] in 3]
    if {[llength $outputs]} {
        place_in_zone $inst east [pin_height $outputs]
        dict incr placed east
    } elseif {[llength $inputs]} {
        place_in_zone $inst west [pin_height $inputs]
        dict incr placed west
    }
}
if {[dict get $placed west] < 289 || [dict get $placed east] < 289} {
    error "bus_stages: [dict get $placed west] stage-1 and [dict get $placed east] stage-2 flops found, 289 each expected"
}
puts "bus_stages: [dict get $placed west] flops fixed in the west end, [dict get $placed east] in the east end"

source [file join [file dirname [info script]] spares.tcl]
