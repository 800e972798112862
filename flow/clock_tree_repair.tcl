set block [ord::get_db_block]

# Buffer that drives a net, or nothing at a port or another kind of cell
proc tree_buffer {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# REGISTER TREE
# Every buffered net on the way from a flop back to its root, through buffers alone, so that nothing
# behind a clock gate counts.
set tree_nets [dict create]
set seen [dict create]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    set path {}
    while {[set driver [tree_buffer $net]] ne ""} {
        if {[dict exists $seen [$net getName]]} break
        dict set seen [$net getName] 1
        set box [$driver getBBox]
        lappend path [list $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        set net [[$driver findITerm A] getNet]
    }
    if {[tree_buffer $net] ne ""} continue
    foreach entry $path { dict lappend tree_nets [$net getName] $entry }
}

# SRAM CLOCKS ONTO THE REGISTER TREE
# Each SRAM gets a BUFx12 of its own in its channel. Its inputs need 50 ps of hold at every corner, which took
# some 2,000 hold buffers with the SRAM clocked level with its writers, while its read data (218 ps after the
# clock) and its input setup have hundreds of picoseconds to spare. So the buffer is fed from the nearest
# register-tree net that brings the SRAM pin sram_lead ahead of the mean register arrival, counting
# sram_buffer_delay for the buffer and its stub. Arrivals are the slow corner's placement estimates.
set sram_lead 60
set sram_buffer_delay 25
estimate_parasitics -placement
set_propagated_clock [all_clocks]
set dbu [$block getDbUnitsPerMicron]
set sram_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set count 0
foreach entry $::sram_clocks {
    lassign $entry name pin root
    set inst [$block findInst $name]
    set iterm [$inst findITerm $pin]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]

    # Mean register arrival of the SRAM's clock
    set clock ""
    foreach candidate [all_clocks] {
        if {[lsearch -exact [lmap source [get_property $candidate sources] { get_full_name $source }] $root] >= 0} {
            set clock $candidate
        }
    }
    if {$clock eq ""} { error "clock_tree: no clock enters at $root for $name" }
    set sum 0.0
    set registers 0
    foreach clock_pin [all_registers -clock $clock -clock_pins] {
        set sum [expr {$sum + [get_property $clock_pin arrival_max_rise]}]
        incr registers
    }
    if {!$registers} { error "clock_tree: no registers on the clock of $name" }
    set target [expr {$sum / $registers - $sram_lead - $sram_buffer_delay}]

    set best ""
    foreach candidate [expr {[dict exists $tree_nets $root] ? [dict get $tree_nets $root] : {}}] {
        lassign $candidate net net_x net_y
        set driver [tree_buffer $net]
        set arrival [get_property [get_pins [$driver getName]/Y] arrival_max_rise]
        if {$arrival > $target} continue
        set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} { set best [list $net $distance $arrival] }
    }
    if {$best eq ""} { error "clock_tree: no net of $root reaches $name [format %.0f $target] ps after the root" }

    # The buffer goes 5 um into the channel that the pin faces.
    set macro [$inst getBBox]
    set side [expr {$x - [$macro xMin] < [$macro xMax] - $x ? -1 : 1}]
    set buffer [odb::dbInst_create $block $sram_buffer sram_clock_buffer_$count]
    $buffer setLocation [expr {$x + round(5.0 * $dbu) * $side}] $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block sram_clock_$count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [lindex $best 0]
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    puts [format "clock_tree: %s/%s through sram_clock_buffer_%d on %s, %.1f um away, %.0f ps for a target of %.0f ps" \
        $name $pin $count [[lindex $best 0] getName] [expr {double([lindex $best 1]) / $dbu}] [lindex $best 2] $target]
    incr count
}
estimate_parasitics -placement

# LEAF BUFFERS
# The builder leaves short ungated branches (reset synchronizers, handshake and valid flops) on bare stubs
# tens of microns long. Every clock net whose register pins see an edge slower than 45 ps, or lie more than
# 20 um from its driver, gets a buffer at the centre of each group of those pins, at most 20 um across.
# The distance rule is there because global routing leaves most leaf nets on M2 and M3 whatever the clock
# layer range (497 of 655 in r10), where a 28 um stub estimated at 33 ps on M5 read 67 ps extracted at TT.
set_propagated_clock [all_clocks]
set leaf_count 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set sinks {}
    set worst 0
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set box [[$iterm getInst] getBBox]
            set driver [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
        if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
        set pin [get_pins -quiet [$iterm getName]]
        if {$pin eq "" || ![get_property $pin is_register_clock]} continue
        set box [[$iterm getInst] getBBox]
        lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    set far 0
    if {$driver ne ""} {
        foreach entry $sinks {
            set far [expr {max($far, abs([lindex $entry 1] - [lindex $driver 0]) + abs([lindex $entry 2] - [lindex $driver 1]))}]
        }
    }
    if {![llength $sinks] || ($worst <= 45 && $far <= 20 * $dbu)} continue

    set first $leaf_count
    while {[llength $sinks]} {
        lassign [lindex $sinks 0] seed seed_x seed_y
        set group {}
        set rest {}
        foreach entry [lsort -integer -index 3 [lmap entry $sinks {
            list {*}$entry [expr {abs([lindex $entry 1] - $seed_x) + abs([lindex $entry 2] - $seed_y)}]
        }]] {
            if {[llength $group] < 16 && [lindex $entry 3] <= 20 * $dbu} {
                lappend group $entry
            } else {
                lappend rest [lrange $entry 0 2]
            }
        }
        set sinks $rest
        set x [expr {[tcl::mathop::+ {*}[lmap entry $group { lindex $entry 1 }]] / double([llength $group] * $dbu)}]
        set y [expr {[tcl::mathop::+ {*}[lmap entry $group { lindex $entry 2 }]] / double([llength $group] * $dbu)}]
        # Buffers and nets are numbered from one counter, so they get different stems: a buffer and a net of
        # one name stop Yosys when it reads the final netlist.
        set buffer [insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -location [list $x $y] \
            -load_pins [lmap entry $group { get_pins [[lindex $entry 0] getName] }] \
            -buffer_name clock_leaf_buffer -net_name clock_leaf_net]
        [[[sta::sta_to_db_inst $buffer] findITerm Y] getNet] setSigType CLOCK
        incr leaf_count
    }
    puts [format "clock_tree: %s, %.0f ps and %.1f um at its registers, gets %d leaf buffers" [$net getName] $worst \
        [expr {double($far) / $dbu}] [expr {$leaf_count - $first}]]
}
estimate_parasitics -placement

# CLOCK GATE INPUTS
# A clock gate far from its driver sits on a stub that global routing also takes on M2 and M3. The two
# fab_clk gates lay 93 um from their drivers at the two ends of the bus, and came out equal on the tree's
# M5 estimate but 27 ps apart after global routing (r12), which the bus inputs paid for in hold buffers.
# Each gate more than 20 um from its driver gets a buffer beside it.
set gate_count 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    set source ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set source [$iterm getInst] }
    }
    if {$source eq ""} continue
    set gate [$inst getBBox]
    set origin [$source getBBox]
    set x [expr {([$gate xMin] + [$gate xMax]) / 2}]
    set y [expr {([$gate yMin] + [$gate yMax]) / 2}]
    set distance [expr {abs($x - ([$origin xMin] + [$origin xMax]) / 2) + abs($y - ([$origin yMin] + [$origin yMax]) / 2)}]
    if {$distance <= 20 * $dbu} continue
    set buffer [insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -load_pins [get_pins [$clock_pin getName]] -buffer_name clock_gate_buffer -net_name clock_gate_net]
    [[[sta::sta_to_db_inst $buffer] findITerm Y] getNet] setSigType CLOCK
    incr gate_count
    puts [format "clock_tree: %s, %.1f um from %s, gets a buffer" [$inst getName] [expr {double($distance) / $dbu}] [$source getName]]
}
if {$gate_count} { estimate_parasitics -placement }

# SCAN CHAINS IN LEAF ORDER
# The chains were stitched by location before the tree existed. Restitched along the leaves, far fewer
# shift hops cross between leaf nets, so hold repair below sees the new order. The first and
# last flop of a chain are port registers, since functional timing leaves scan_en free, so the chains are
# restitched before the port registers are found.
source [file join [file dirname [info script]] scan_restitch.tcl]

# PORT REGISTERS TO THE MEAN
# Port budgets count from the mean arrival of all registers of a clock, while the builder balances the
# ungated register tree against the clock gates' subtrees only roughly (the ungated port registers of
# det_clk came 50 to 85 ps late). A branch whose port registers all arrive late is hung from an earlier
# net on its own path from the root, and the buffers left without a load are removed. Early port
# registers go behind a delay buffer on their leaf net, one a round. Arrivals are the slow corner's.
set balance_window 20

proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

proc arrival {iterm} {
    return [get_property [get_pins [$iterm getName]] arrival_max_rise]
}

# Register clock pins below a clock net, through buffers and clock gates
proc clock_cone {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] || [string match ICG* $master]} {
            foreach other [$inst getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { lappend found {*}[clock_cone [$other getNet]] }
            }
        } elseif {![[$inst getMaster] isBlock]} {
            lappend found $iterm
        }
    }
    return $found
}

# Offset of each port register's clock pin from the mean of the clock's registers
proc port_offsets {clock port_registers} {
    set sum 0.0
    set count 0
    set ports {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
        set time [get_property $pin arrival_max_rise]
        set sum [expr {$sum + $time}]
        incr count
        if {[dict exists $port_registers [get_full_name [$pin instance]]]} { dict set ports [sta::sta_to_db_pin $pin] $time }
    }
    if {!$count} { return {} }
    set mean [expr {$sum / $count}]
    return [dict map {iterm time} $ports { expr {$time - $mean} }]
}

# scan_en is held low here, as in functional mode, or every scan flop would count as a port register
set_case_analysis 0 [get_ports scan_en]
set port_registers {}
foreach side {max min} {
    foreach end [find_timing_paths -from [all_inputs] -path_delay $side -group_path_count 100000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint] {
        if {![[$end pin] is_top_level_port]} { dict set port_registers [get_full_name [[$end pin] instance]] 1 }
    }
    foreach end [find_timing_paths -to [all_outputs] -path_delay $side -group_path_count 100000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set start [get_property $end startpoint]
        if {![$start is_top_level_port]} { dict set port_registers [get_full_name [$start instance]] 1 }
    }
}
unset_case_analysis [get_ports scan_en]

set moved 0
set delayed 0
for {set round 0} {$round < 6} {incr round} {
    set changes 0
    foreach clock [all_clocks] {
        set offset [port_offsets $clock $port_registers]
        set done {}
        dict for {iterm late} $offset {
            if {$late <= $balance_window} continue

            # Buffers from the register up to the root, each with its port registers' spread
            set net [$iterm getNet]
            set path {}
            set branch ""
            while {[set driver [clock_driver $net]] ne "" && [string match BUF* [[$driver getMaster] getName]]} {
                set cone [lmap pin [clock_cone $net] {
                    if {![dict exists $offset $pin]} continue
                    dict get $offset $pin
                }]
                set entry [list $driver [llength $cone] [tcl::mathfunc::min {*}$cone] [tcl::mathfunc::max {*}$cone]]
                if {[lindex $entry 2] > $balance_window && ($branch eq "" || [lindex $entry 1] > [lindex $branch 1])} {
                    set branch $entry
                }
                lappend path $entry
                set net [[$driver findITerm A] getNet]
            }
            if {$branch eq ""} continue
            lassign $branch root count low high
            if {[dict exists $done [$root getName]]} continue
            dict set done [$root getName] 1

            # The earlier net whose shift comes nearest the middle of the branch, with none early
            set input [$root findITerm A]
            set start [arrival $input]
            set want [expr {($low + $high) / 2.0}]
            set best ""
            foreach entry [lrange $path [expr {[lsearch -index 0 $path $root] + 1}] end] {
                set upper [[lindex $entry 0] findITerm A]
                set shift [expr {$start - [arrival $upper]}]
                if {$shift > $low + $balance_window} break
                if {$best eq "" || abs($shift - $want) < abs([lindex $best 1] - $want)} {
                    set best [list [$upper getNet] $shift]
                }
            }
            if {$best eq ""} continue
            lassign $best target shift
            set old [$input getNet]
            set pin [get_pins [$input getName]]
            disconnect_pin [get_nets [$old getName]] $pin
            connect_pin [get_nets [$target getName]] $pin
            # The branch buffer goes next to its new driver: left where it was, its input stub ran tens of
            # microns and came 20 ps late (r06). A buffer that drives registers goes halfway between the driver and them, since
            # next to the driver its output ran 45 um and the registers' clock slew reached 60.3 ps at TT (r29).
            set source [clock_driver $target]
            if {$source ne ""} {
                set box [$source getBBox]
                set x [$box xMax]
                set y [$box yMin]
                set sinks {}
                foreach iterm [[[$root findITerm Y] getNet] getITerms] {
                    if {![string match SDF* [[[$iterm getInst] getMaster] getName]]} continue
                    lappend sinks [[$iterm getInst] getBBox]
                }
                if {[llength $sinks]} {
                    set x [expr {($x + [tcl::mathop::+ {*}[lmap sink $sinks { $sink xMin }]] / [llength $sinks]) / 2}]
                    set y [expr {($y + [tcl::mathop::+ {*}[lmap sink $sinks { $sink yMin }]] / [llength $sinks]) / 2}]
                }
                $root setLocation $x $y
            }
            while {[llength [$old getITerms]] == 1} {
                set driver [clock_driver $old]
                if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
                set next [[$driver findITerm A] getNet]
                set name [$old getName]
                delete_instance [get_cells [$driver getName]]
                delete_net [get_nets $name]
                set old $next
            }
            incr moved
            incr changes
            puts [format "clock_tree: %s moves up to %s, %.0f ps earlier (%d port registers at %+.0f to %+.0f ps)" \
                [$root getName] [$target getName] $shift $count $low $high]
        }
    }

    # insert_buffer needs the parasitics of the moved branches first
    if {$changes} {
        estimate_parasitics -placement
        continue
    }

    foreach clock [all_clocks] {
        set early {}
        dict for {iterm offset_ps} [port_offsets $clock $port_registers] {
            if {$offset_ps < -$balance_window} { dict lappend early [[$iterm getNet] getName] [get_pins [$iterm getName]] }
        }
        dict for {name pins} $early {
            set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pins \
                -buffer_name clock_delay_buffer -net_name clock_delay_net]
            [[[sta::sta_to_db_inst $buffer] findITerm Y] getNet] setSigType CLOCK
            incr delayed
            incr changes
        }
    }
    if {!$changes} break
    estimate_parasitics -placement
}
puts "clock_tree: $leaf_count leaf buffers, $moved branches moved up, $delayed delay buffers"

# CONSTRAINTS WITH THE BUILT TREE
# Port delays now count from the registers' mean clock arrival.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
report_clock_skew -digits 1

# SETUP AND HOLD REPAIR
# Both corners are loaded. scan_en is free in the flow's SDC, so shift paths between gated branches get hold
# repair too.
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# TIMING AFTER THE TREE
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -fields {slew cap fanout} -digits 1
