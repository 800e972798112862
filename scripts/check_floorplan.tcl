set channel_width 10.0
set halo 2.0
source constraints/scan_chains.tcl

set failures 0
proc item {name passed detail} {
    global failures
    if {$passed} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

# Runs one item; an error inside it is a failure of that item.
proc check {name body} {
    if {[catch {uplevel 1 $body} message]} { item $name 0 "could not run: $message" }
}

read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_x1 [um [$core xMin]]
set core_y1 [um [$core yMin]]
set core_x2 [um [$core xMax]]
set core_y2 [um [$core yMax]]

# Spare cells (flow/spares.tcl) have tied inputs and open outputs, and they stay out of the design's flop counts.
proc is_spare {inst} {
    return [string match spare_* [$inst getName]]
}

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend srams [list [um [[$inst getBBox] xMin]] $inst] }
}
set srams [lmap entry [lsort -real -index 0 $srams] { lindex $entry 1 }]

# OUTLINE AND UTILIZATION
check outline {
    set ratio [expr {$die_width / $die_height}]
    item outline [expr {abs($ratio - 2.0) < 0.001}] [format "die %.3f x %.3f um, width/height %.4f" $die_width $die_height $ratio]
}

check utilization {
    set start_db [odb::dbDatabase_create]
    odb::read_db $start_db $::env(FLOORPLAN_ODB)
    set start_block [[$start_db getChip] getBlock]
    set area 0.0
    foreach inst [$start_block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set start_core [$start_block getCoreArea]
    set percent [expr {100.0 * $area / ([um [$start_core dx]] * [um [$start_core dy]])}]
    item utilization [expr {$percent >= $::env(UTILIZATION_MIN) && $percent <= $::env(UTILIZATION_MAX)}] \
        [format "%.2f%% at the floorplan, band %s%% to %s%%" $percent $::env(UTILIZATION_MIN) $::env(UTILIZATION_MAX)]
}

# MACROS
check macro_count {
    set masters [lsort -unique [lmap inst $srams { [$inst getMaster] getName }]]
    item macro_count [expr {[llength $srams] == 8 && $masters eq "fakeram_256x64"}] "[llength $srams] macros of $masters"
}

check macro_row {
    set bad {}
    foreach inst $srams {
        set box [$inst getBBox]
        if {abs([um [$box yMin]] - $core_y1) > 0.001 || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend bad "[$inst getName] at y [um [$box yMin]], [$inst getPlacementStatus]"
        }
        if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend bad "[$inst getName] outside the core"
        }
        if {([$box xMin] - [$core xMin]) % round(0.054 * $dbu) != 0} { lappend bad "[$inst getName] off the site grid" }
    }
    foreach left [lrange $srams 0 end-1] right [lrange $srams 1 end] {
        if {[[$left getBBox] xMax] > [[$right getBBox] xMin]} { lappend bad "[$left getName] overlaps [$right getName]" }
    }
    item macro_row [expr {![llength $bad]}] [expr {[llength $bad] ? [join $bad "; "] : "one fixed row on the south core edge"}]
}

check macro_orientation {
    set bad {}
    foreach {left right} $srams {
        if {[$left getOrient] ne "MY" || [$right getOrient] ne "R0"} {
            lappend bad "[$left getName] [$left getOrient], [$right getName] [$right getOrient]"
            continue
        }
        set gap [expr {[um [[$right getBBox] xMin]] - [um [[$left getBBox] xMax]]}]
        if {abs($gap - $channel_width) > 0.06} { lappend bad "channel of [format %.3f $gap] um at [$left getName]" }
    }
    item macro_orientation [expr {![llength $bad]}] \
        [expr {[llength $bad] ? [join $bad "; "] : "four MY/R0 pairs facing $channel_width um channels"}]
}

# KEEP-OUTS
check keepouts {
    set hard {}
    set soft {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        set rect [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        if {[$blockage isSoft]} { lappend soft $rect } else { lappend hard $rect }
    }
    set bad {}
    foreach inst $srams {
        set box [$inst getBBox]
        set covered 0
        foreach rect $hard {
            lassign $rect x1 y1 x2 y2
            if {$x1 <= [um [$box xMin]] - $halo + 0.001 && $x2 >= [um [$box xMax]] + $halo - 0.001
                && $y2 >= [um [$box yMax]] + $halo - 0.001} { set covered 1 }
        }
        if {!$covered} { lappend bad "no $halo um halo around [$inst getName]" }
    }
    foreach {left right} $srams {
        set x1 [um [[$left getBBox] xMax]]
        set x2 [um [[$right getBBox] xMin]]
        set covered 0
        foreach rect $soft {
            lassign $rect sx1 sy1 sx2 sy2
            if {$sx1 <= $x1 + 0.001 && $sx2 >= $x2 - 0.001} { set covered 1 }
        }
        if {!$covered} { lappend bad "no soft blockage in the channel after [$left getName]" }
    }
    set intruders 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        set cell [$inst getBBox]
        foreach sram $srams {
            set box [$sram getBBox]
            if {[$cell xMax] > [$box xMin] - round($halo * $dbu) + 1 && [$cell xMin] < [$box xMax] + round($halo * $dbu) - 1
                && [$cell yMin] < [$box yMax] + round($halo * $dbu) - 1} { incr intruders }
        }
    }
    if {$intruders} { lappend bad "$intruders cells inside a macro halo" }
    item keepouts [expr {![llength $bad]}] [expr {[llength $bad] ? [join $bad "; "] : \
        "[llength $hard] hard and [llength $soft] soft blockages, halos clear"}]
}

# Bus ports that a net reaches within depth logic levels. Buffers and inverters do not count as a level,
# because hold repair puts several of them between a bus port and its register after the clock tree.
# Results are kept by net, since the fanout cones of the registers overlap.
set bus_reach [dict create]
proc bus_pins {net direction depth {hops 0}} {
    set key [list [$net getId] $direction $depth]
    if {[dict exists $::bus_reach $key]} { return [dict get $::bus_reach $key] }
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match fbus_* [$bterm getName]]} { lappend found $bterm }
    }
    if {$hops > 32} { return $found }
    foreach iterm [$net getITerms] {
        if {$direction eq "in" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} continue
        set inputs 0
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal]} { incr inputs }
        }
        set level [expr {$inputs == 1 ? $depth : $depth - 1}]
        if {$level < 0} continue
        foreach next [$inst getITerms] {
            if {$direction eq "in" ? ![$next isInputSignal] : ![$next isOutputSignal]} continue
            if {[$next getNet] ne "NULL"} {
                lappend found {*}[bus_pins [$next getNet] $direction $level [expr {$hops + 1}]]
            }
        }
    }
    set found [lsort -unique $found]
    dict set ::bus_reach $key $found
    return $found
}

check bus_stages {
    set row_x1 [[[lindex $srams 0] getBBox] xMin]
    set row_x2 [[[lindex $srams end] getBBox] xMax]
    set row_top [[[lindex $srams 0] getBBox] yMax]
    set counts [dict create west 0 east 0]
    set bad {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || [$master isBlock] || [$inst findITerm QN] eq "NULL" || [is_spare $inst]} continue
        if {[llength [bus_pins [[$inst findITerm QN] getNet] out 3]]} {
            set side east
        } elseif {[llength [bus_pins [[$inst findITerm D] getNet] in 3]]} {
            set side west
        } else {
            continue
        }
        dict incr counts $side
        set box [$inst getBBox]
        if {($side eq "west" ? [$box xMax] > $row_x1 : [$box xMin] < $row_x2) || [$box yMax] > $row_top} {
            lappend bad "[$inst getName] at [um [$box xMin]] [um [$box yMin]], not in the $side end"
        }
    }
    if {[dict get $counts west] < 289 || [dict get $counts east] < 289} { lappend bad "bus stages of [dict values $counts] flops" }
    item bus_stages [expr {![llength $bad]}] [expr {[llength $bad] ? [join [lrange $bad 0 9] "; "] : \
        "[dict get $counts west] stage-1 flops in the west end, [dict get $counts east] stage-2 flops in the east end"}]
}

# PINS
proc pin_box {bterm} {
    set bpins [$bterm getBPins]
    if {![llength $bpins]} { return {} }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [[$box getTechLayer] getName]]
}

proc pin_edge {rect} {
    lassign $rect x1 y1 x2 y2
    if {$x1 <= 0.001} { return west }
    if {$x2 >= $::die_width - 0.001} { return east }
    if {$y1 <= 0.001} { return south }
    if {$y2 >= $::die_height - 0.001} { return north }
    return inside
}

proc bus_bits {pattern} {
    set bits {}
    foreach bterm [$::block getBTerms] {
        if {[string match $pattern [$bterm getName]] && [regexp {\[(\d+)\]$} [$bterm getName] -> index]} {
            lappend bits [list $index $bterm]
        }
    }
    return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}

check pin_side {
    set row_x1 [um [[[lindex $srams 0] getBBox] xMin]]
    set row_x2 [um [[[lindex $srams end] getBBox] xMax]]
    set gap_x1 [um [[[lindex $srams 3] getBBox] xMax]]
    set gap_x2 [um [[[lindex $srams 4] getBBox] xMin]]
    set row_top [expr {$core_y1 + [um [[[lindex $srams 0] getMaster] getHeight]]}]
    # pattern, edge, and the span along the edge that the pins must keep to
    set rules [list \
        {fbus_in_*} west [list $core_y1 $row_top] \
        {fbus_out_*} east [list $core_y1 $row_top] \
        {fab_clk fab_rst_n} west [list 0 $die_height] \
        {apb_* pclk presetn} south [list 0 $row_x1] \
        {smp_* det_clk det_rst_n} south [list $gap_x1 $gap_x2] \
        {scan_*} south [list $row_x2 $die_width] \
        {llr_*} north [list [expr {$die_width / 4}] [expr {3 * $die_width / 4}]]]
    set bad {}
    set seen 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set rect [pin_box $bterm]
        if {![llength $rect]} { lappend bad "$name unplaced"; continue }
        set rule ""
        foreach {patterns edge span} $rules {
            foreach pattern $patterns {
                if {[string match $pattern $name]} { set rule [list $edge $span]; break }
            }
            if {$rule ne ""} break
        }
        if {$rule eq ""} { lappend bad "$name has no rule"; continue }
        lassign $rule edge span
        lassign $rect x1 y1 x2 y2
        set along [expr {$edge in {west east} ? ($y1 + $y2) / 2 : ($x1 + $x2) / 2}]
        if {[pin_edge $rect] ne $edge || $along < [lindex $span 0] || $along > [lindex $span 1]} {
            lappend bad "$name on [pin_edge $rect] at [format %.2f $along] um"
        }
        incr seen
    }
    item pin_side [expr {![llength $bad]}] [expr {[llength $bad] ? [join [lrange $bad 0 9] "; "] : "$seen pins on their edges"}]
}

check bus_order {
    set inputs [concat [$block findBTerm fbus_in_valid] [bus_bits fbus_in_data*]]
    set outputs [concat [$block findBTerm fbus_out_valid] [bus_bits fbus_out_data*]]
    set bad {}
    if {[llength $inputs] != 289 || [llength $outputs] != 289} { lappend bad "[llength $inputs] in, [llength $outputs] out" }
    set previous -1.0
    foreach in $inputs out $outputs {
        set in_y [expr {([lindex [pin_box $in] 1] + [lindex [pin_box $in] 3]) / 2}]
        set out_y [expr {([lindex [pin_box $out] 1] + [lindex [pin_box $out] 3]) / 2}]
        if {$in_y <= $previous} { lappend bad "[$in getName] not above the bit before" }
        if {abs($in_y - $out_y) > 0.001} { lappend bad "[$out getName] leaves at [format %.3f $out_y], enters at [format %.3f $in_y]" }
        set previous $in_y
    }
    item bus_order [expr {![llength $bad]}] [expr {[llength $bad] ? [join [lrange $bad 0 9] "; "] : \
        "valid then bits 0 to 287 ascending, each at one height on both edges"}]
}

# ROUTING LAYERS
check routing_layers {
    set top [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
    set bottom [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
    set bad {}
    if {$::env(MAX_ROUTING_LAYER) ne "M7" || $::env(MIN_ROUTING_LAYER) ne "M2"} {
        lappend bad "flow routes signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set rect [pin_box $bterm]
        if {[llength $rect]} {
            set level [[$tech findLayer [lindex $rect 4]] getRoutingLevel]
            if {$level > $top || $level < $bottom} { lappend bad "[$bterm getName] on [lindex $rect 4]" }
        }
    }
    # A routed wire is read back with the wire decoder, which reports the layer at each path, junction and via.
    set layer_opcodes [lmap opcode {PATH JUNCTION SHORT VWIRE VIA TECH_VIA} { set ::odb::dbWireDecoder_$opcode }]
    set decoder [odb::dbWireDecoder]
    set wired 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        incr wired
        $decoder begin $wire
        while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
            if {$opcode ni $layer_opcodes} continue
            set layer [$decoder getLayer]
            if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top} {
                lappend bad "[$net getName] on [$layer getName]"
                break
            }
        }
    }
    item routing_layers [expr {![llength $bad]}] [expr {[llength $bad] ? [join [lrange $bad 0 9] "; "] : \
        "signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), $wired nets routed so far"}]
}

# SCAN
proc is_flop {master} {
    return [expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}]
}

check scan_flops {
    set scan_enable [[$block findBTerm scan_en] getNet]
    set plain {}
    set unconnected {}
    set flops 0
    set spares 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![is_flop $master]} continue
        if {[is_spare $inst]} {
            incr spares
            continue
        }
        incr flops
        if {![string match SDF* [$master getName]]} { lappend plain "[$inst getName] ([$master getName])"; continue }
        if {[[$inst findITerm SE] getNet] eq "NULL"} { lappend unconnected [$inst getName] }
    }
    set bad [concat $plain [lmap name $unconnected { string cat $name " SE open" }]]
    set apart [expr {$spares ? ", $spares spare flops counted apart" : ""}]
    item scan_flops [expr {$flops > 0 && ![llength $bad]}] [expr {[llength $bad] ? \
        "[llength $bad] of $flops: [join [lrange $bad 0 9] {; }]$apart" : "all $flops flops are scan flops with SE connected$apart"}]
}

# Follows a net through buffers, inverters and clock gates back to the port that drives it.
proc source_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inputs {}
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs $iterm }
        }
        if {[string match ICG* [[[$driver getInst] getMaster] getName]]} {
            set inputs [[$driver getInst] findITerm CLK]
        }
        if {[llength $inputs] != 1} { return "" }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

proc input_count {inst} {
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}

# The flop pins (SI or D) and scan outputs that a net reaches through buffers and inverters. Hold repair
# can put several buffers into one link.
proc flop_loads {net pin depth} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq $pin && [is_flop [$inst getMaster]]} {
            lappend found [list flop $inst]
        } elseif {$depth > 0 && [input_count $inst] == 1} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[flop_loads [$output getNet] $pin [expr {$depth - 1}]]
                }
            }
        }
    }
    return $found
}

check scan_chains {
    set expected [tcl::mathop::+ {*}[dict values $scan_chains]]
    set bad {}
    set ports [dict create scan_in 0 scan_out 0]
    foreach bterm [$block getBTerms] {
        if {[regexp {^(scan_in|scan_out)\[\d+\]$} [$bterm getName] -> kind]} { dict incr ports $kind }
    }
    dict for {kind count} $ports {
        if {$count != $expected} { lappend bad "$count $kind ports, $expected chains listed" }
    }

    set flops 0
    set spares 0
    foreach inst [$block getInsts] {
        if {![is_flop [$inst getMaster]]} continue
        if {[is_spare $inst]} { incr spares } else { incr flops }
    }

    # Trace each chain from its scan_in to its scan_out
    set on_chain 0
    set spares_on_chain 0
    set first_stages 0
    set chain 0
    dict for {clock count} $scan_chains {
        for {set last [expr {$chain + $count}]} {$chain < $last} {incr chain} {
            set port [$block findBTerm "scan_in\[$chain\]"]
            if {$port eq "NULL" || [$port getNet] eq "NULL"} { lappend bad "scan_in\[$chain\] missing or open"; continue }
            set net [$port getNet]
            set sequence {}
            set domains {}
            while {1} {
                set loads [flop_loads $net SI 16]
                if {[llength $loads] != 1} {
                    lappend bad "chain $chain splits or ends open after [llength $sequence] flops"
                    break
                }
                lassign [lindex $loads 0] kind target
                if {$kind eq "port"} {
                    if {$target ne "scan_out\[$chain\]"} { lappend bad "chain $chain ends on $target" }
                    break
                }
                lappend sequence $target
                dict set domains [source_port [[$target findITerm CLK] getNet]] 1
                set net [[$target findITerm QN] getNet]
                if {$net eq "NULL"} { lappend bad "chain $chain ends open at [$target getName]"; break }
                if {[llength $sequence] > 100000} { lappend bad "chain $chain loops"; break }
            }
            foreach inst $sequence {
                if {[is_spare $inst]} { incr spares_on_chain } else { incr on_chain }
            }
            if {[llength $sequence] > $scan_chain_limit} { lappend bad "chain $chain has [llength $sequence] flops" }
            if {[dict keys $domains] ne [list $clock]} { lappend bad "chain $chain on [dict keys $domains], not $clock" }

            # A synchronizer's first stage shifts straight into the flop that it feeds. Its D path is followed
            # through as many buffers as the SI path, since hold repair puts a chain of them on it (r10).
            foreach inst $sequence next [lrange $sequence 1 end] {
                if {![string match *.first_stage* [$inst getName]]} continue
                incr first_stages
                set fed [lmap load [flop_loads [[$inst findITerm QN] getNet] D 16] { lindex $load 1 }]
                if {$next eq ""} {
                    lappend bad "chain $chain ends on the first stage [$inst getName]"
                } elseif {$next ni $fed} {
                    lappend bad "first stage [$inst getName] shifts into [$next getName], not the flop that it feeds"
                }
            }
        }
    }
    if {!$first_stages} { lappend bad "no synchronizer first stage on any chain" }
    if {$on_chain != $flops} { lappend bad "$on_chain of $flops flops on chains" }

    # Whether a spare may sit on a chain is for the spare check to judge: here it is only counted apart.
    set apart ""
    if {$spares} {
        set apart ", [expr {$spares - $spares_on_chain}] spare flops off the chains"
        if {$spares_on_chain} { append apart " and $spares_on_chain on them" }
    }
    item scan_chains [expr {![llength $bad]}] [expr {[llength $bad] ? [join [lrange $bad 0 9] "; "] : \
        "$expected chains, $on_chain flops, at most $scan_chain_limit a chain, one domain each, $first_stages synchronizers whole$apart"}]
}

puts "check_floorplan: $failures failed"
if {$failures} { exit 1 }
