source [file join [file dirname [info script]] scan_replace.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x1 [expr {double([$core xMin]) / $dbu}]
set core_y1 [expr {double([$core yMin]) / $dbu}]
set core_x2 [expr {double([$core xMax]) / $dbu}]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set site 0.054

proc on_grid {value origin pitch} {
    return [expr {$origin + round(($value - $origin) / $pitch) * $pitch}]
}

# SRAM ROW
# Eight SRAMs along the south edge in four facing pairs (MY, channel, R0), so that both pin edges of a pair
# open into one channel. The centre gap between the second and third pairs takes the sample input stage,
# and the ends take the two fabric bus stages (flow/bus_stages.tcl).
set channel 10.0
set centre_gap 14.0
set halo $::env(MACRO_ROWS_HALO_X)
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} { lappend srams [list [$inst getName] $inst] }
}
set srams [lmap entry [lsort -dictionary -index 0 $srams] { lindex $entry 1 }]
if {[llength $srams] != 8} { error "floorplan: [llength $srams] fakeram_256x64 found, 8 expected" }

set master [[lindex $srams 0] getMaster]
set sram_width [expr {double([$master getWidth]) / $dbu}]
set sram_height [expr {double([$master getHeight]) / $dbu}]
set pair_width [expr {2 * $sram_width + $channel}]
set end_width [expr {($core_x2 - $core_x1 - 4 * $pair_width - $centre_gap) / 2}]
if {$end_width < 8.0} { error "floorplan: core too narrow for the SRAM row ($end_width um left at each end)" }

set row_top [expr {$core_y1 + $sram_height}]
set channels {}
for {set pair 0} {$pair < 4} {incr pair} {
    set x [expr {$core_x1 + $end_width + $pair * $pair_width + ($pair >= 2 ? $centre_gap : 0)}]
    set left_x [on_grid $x $core_x1 $site]
    set right_x [on_grid [expr {$x + $sram_width + $channel}] $core_x1 $site]
    foreach inst [lrange $srams [expr {2 * $pair}] [expr {2 * $pair + 1}]] x [list $left_x $right_x] orient {MY R0} {
        $inst setOrient $orient
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($core_y1 * $dbu)}]
        $inst setPlacementStatus FIRM
    }
    lappend channels [expr {$left_x + $sram_width}] $right_x
    if {$pair == 0} { set row_x1 $left_x }
    if {$pair == 1} { set gap_x1 [expr {$right_x + $sram_width}] }
    if {$pair == 2} { set gap_x2 $left_x }
    if {$pair == 3} { set row_x2 [expr {$right_x + $sram_width}] }
}

# KEEP-OUTS
# A hard halo keeps logic off the macro edges. The channels get soft blockages, so that global placement
# leaves them to the hold and pin buffers that repair puts there later.
foreach inst $srams {
    set box [$inst getBBox]
    create_blockage -region [list \
        [expr {max($core_x1, double([$box xMin]) / $dbu - $halo)}] $core_y1 \
        [expr {min($core_x2, double([$box xMax]) / $dbu + $halo)}] [expr {$row_top + $halo}]]
}
foreach {x1 x2} $channels {
    create_blockage -soft -region [list $x1 $core_y1 $x2 [expr {$row_top + $halo}]]
}

# PINS
# Horizontal edges use M5 and vertical edges M4, each pin on a routing track. A location is the pin's centre.
set tracks [dict create M4 {0.012 0.048} M5 {0.012 0.048}]
set pin_length 0.3

proc bus_bits {block pattern} {
    set bits {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[string match $pattern $name] && [regexp {\[(\d+)\]$} $name -> index]} { lappend bits [list $index $name] }
    }
    return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}

proc place_along {names edge from to layer tracks die_height pin_length} {
    lassign [dict get $tracks $layer] offset pitch
    set count [llength $names]
    set step [expr {($to - $from) / $count}]
    if {$step < $pitch} { error "floorplan: $count pins do not fit between $from and $to um" }
    set index 0
    foreach name $names {
        set along [on_grid [expr {$from + ($index + 0.5) * $step}] $offset $pitch]
        switch $edge {
            south { set location [list $along [expr {$pin_length / 2}]] }
            north { set location [list $along [expr {$die_height - $pin_length / 2}]] }
        }
        place_pin -pin_name $name -layer $layer -location $location \
            -pin_size [list 0.024 $pin_length] -force_to_die_boundary
        incr index
    }
}

set apb_pins [concat pclk presetn apb_psel apb_penable apb_pwrite [bus_bits $block apb_paddr*] \
    [bus_bits $block apb_pwdata*] [bus_bits $block apb_pstrb*] [bus_bits $block apb_pprot*] \
    [bus_bits $block apb_prdata*] apb_pready apb_pslverr]
place_along $apb_pins south [expr {$core_x1 + 0.5}] [expr {$row_x1 - 0.5}] M5 $tracks $die_height $pin_length

set sample_pins [concat det_clk det_rst_n smp_valid smp_ready [bus_bits $block smp_data0*] \
    [bus_bits $block smp_data1*] smp_sos smp_eos [bus_bits $block smp_zone*]]
place_along $sample_pins south $gap_x1 $gap_x2 M5 $tracks $die_height $pin_length

set scan_pins [concat scan_en [bus_bits $block scan_in*] [bus_bits $block scan_out*]]
place_along $scan_pins south [expr {$row_x2 + 0.5}] [expr {$core_x2 - 0.5}] M5 $tracks $die_height $pin_length

set llr_pins [concat llr_valid llr_ready [bus_bits $block llr_main*] [bus_bits $block llr_adj*] llr_sos llr_eos]
set llr_span [expr {0.48 * [llength $llr_pins]}]
place_along $llr_pins north [expr {($die_width - $llr_span) / 2}] [expr {($die_width + $llr_span) / 2}] M5 \
    $tracks $die_height $pin_length

# Bit i of the bus leaves at the height at which it enters: both edges share one list of heights, three M4
# tracks apart, from the bottom of the SRAM row.
lassign [dict get $tracks M4] offset pitch
set height [on_grid [expr {$core_y1 + $pitch}] $offset $pitch]
foreach in_pin [concat fbus_in_valid [bus_bits $block fbus_in_data*]] \
        out_pin [concat fbus_out_valid [bus_bits $block fbus_out_data*]] {
    place_pin -pin_name $in_pin -layer M4 -location [list [expr {$pin_length / 2}] $height] \
        -pin_size [list $pin_length 0.024] -force_to_die_boundary
    place_pin -pin_name $out_pin -layer M4 -location [list [expr {$die_width - $pin_length / 2}] $height] \
        -pin_size [list $pin_length 0.024] -force_to_die_boundary
    set height [expr {$height + 3 * $pitch}]
}
if {$height > $row_top} { error "floorplan: the bus pins reach above the SRAM row" }
foreach pin {fab_clk fab_rst_n} {
    set height [expr {$height + 6 * $pitch}]
    place_pin -pin_name $pin -layer M4 -location [list [expr {$pin_length / 2}] $height] \
        -pin_size [list $pin_length 0.024] -force_to_die_boundary
}
