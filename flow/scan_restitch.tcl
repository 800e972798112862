set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] .. constraints scan_chains.tcl]

# Flops and scan_out buffers whose scan input a net reaches, through the buffers that placement repair put
# on the way. Buffers that lead to one are added to the list named by buffers_var.
proc chain_loads {net buffers_var depth} {
    upvar 1 $buffers_var buffers
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match scan_out_buffer_* [$inst getName]]} {
            lappend found $inst
        } elseif {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* $master]} {
            lappend found $inst
        } elseif {$depth > 0 && [string match BUFx* $master]} {
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL"} continue
            set below [chain_loads $output buffers [expr {$depth - 1}]]
            if {[llength $below]} {
                lappend buffers $inst
                lappend found {*}$below
            }
        }
    }
    return $found
}

# Flops of a chain in shift order, from its scan_in buffer to its scan_out buffer
proc trace_chain {block index limit buffers_var} {
    upvar 1 $buffers_var buffers
    set head [$block findInst scan_in_buffer_$index]
    set tail [$block findInst scan_out_buffer_$index]
    if {$head eq "NULL" || $tail eq "NULL"} { error "scan_restitch: no port buffers for chain $index" }
    set net [[$head findITerm Y] getNet]
    set order {}
    while {1} {
        set loads [chain_loads $net buffers 8]
        if {[llength $loads] != 1} {
            error "scan_restitch: chain $index reaches [llength $loads] scan inputs after [llength $order] flops"
        }
        set inst [lindex $loads 0]
        if {$inst eq $tail} break
        if {[string match scan_out_buffer_* [$inst getName]]} { error "scan_restitch: chain $index ends on [$inst getName]" }
        lappend order $inst
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL" || [llength $order] > $limit} { error "scan_restitch: chain $index is open or too long" }
    }
    return $order
}

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc leaf_hops {order} {
    set hops 0
    foreach inst [lrange $order 0 end-1] next [lrange $order 1 end] {
        if {[[$inst findITerm CLK] getNet] ne [[$next findITerm CLK] getNet]} { incr hops }
    }
    return $hops
}

proc scan_wire {order} {
    set length 0
    foreach inst [lrange $order 0 end-1] next [lrange $order 1 end] {
        incr length [distance [centre [$inst getBBox]] [centre [$next getBBox]]]
    }
    return $length
}

# Net above the driver of a clock leaf
proc parent_net {leaf} {
    foreach iterm [$leaf getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set input [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} { return [[$input getNet] getName] }
    }
    return ""
}

# Cost of a hop between two stops of the group path. A hop between leaves of different parents counts
# the penalty more, so that leaves of one parent buffer follow each other where the distance allows.
set sibling_penalty [expr {10 * $dbu}]
proc hop_cost {stops a b penalty} {
    lassign [lindex $stops $a] point_a parent_a
    lassign [lindex $stops $b] point_b parent_b
    set cost [distance $point_a $point_b]
    if {$parent_a ne "" && $parent_b ne "" && $parent_a ne $parent_b} { incr cost $penalty }
    return $cost
}

# Improves a path over stops, whose first and last stay in place, by segment reversal and by moving
# single stops, until neither gains.
proc shorten_path {stops path penalty} {
    set last [expr {[llength $path] - 1}]
    for {set pass 0} {$pass < 50} {incr pass} {
        set gained 0
        for {set i 1} {$i < $last - 1} {incr i} {
            for {set j [expr {$i + 1}]} {$j < $last} {incr j} {
                set before [lindex $path [expr {$i - 1}]]
                set after [lindex $path [expr {$j + 1}]]
                set first [lindex $path $i]
                set second [lindex $path $j]
                set delta [expr {[hop_cost $stops $before $second $penalty] + [hop_cost $stops $first $after $penalty] \
                    - [hop_cost $stops $before $first $penalty] - [hop_cost $stops $second $after $penalty]}]
                if {$delta < 0} {
                    set path [concat [lrange $path 0 [expr {$i - 1}]] [lreverse [lrange $path $i $j]] \
                        [lrange $path [expr {$j + 1}] end]]
                    set gained 1
                }
            }
        }
        for {set k 1} {$k < $last} {incr k} {
            set stop [lindex $path $k]
            set before [lindex $path [expr {$k - 1}]]
            set after [lindex $path [expr {$k + 1}]]
            set saving [expr {[hop_cost $stops $before $stop $penalty] + [hop_cost $stops $stop $after $penalty] \
                - [hop_cost $stops $before $after $penalty]}]
            set rest [lreplace $path $k $k]
            set best ""
            for {set m 0} {$m < $last - 1} {incr m} {
                set left [lindex $rest $m]
                set right [lindex $rest [expr {$m + 1}]]
                set added [expr {[hop_cost $stops $left $stop $penalty] + [hop_cost $stops $stop $right $penalty] \
                    - [hop_cost $stops $left $right $penalty]}]
                if {$added < $saving && ($best eq "" || $added < [lindex $best 1])} { set best [list $m $added] }
            }
            if {$best ne ""} {
                set path [linsert $rest [expr {[lindex $best 0] + 1}] $stop]
                set gained 1
            }
        }
        if {!$gained} break
    }
    return $path
}

# CHAINS AS STITCHED AT PLACEMENT
set chain_count [tcl::mathop::+ {*}[dict values $scan_chains]]
set chains {}
set old_buffers {}
for {set index 0} {$index < $chain_count} {incr index} {
    lappend chains [trace_chain $block $index $scan_chain_limit old_buffers]
}

# NEW ORDER
# Flops on one clock leaf net form a group. The groups of a chain follow a short path from the scan_in
# buffer to the scan_out buffer, starting from their order at placement. Inside a group the flops follow
# a short path from where the chain enters it to the centre of the next group, starting from their order
# along that line. A synchronizer first stage and the flop that it feeds move as one unit in the group of
# the first stage.
set new_chains {}
set index 0
foreach order $chains {
    set units {}
    for {set k 0} {$k < [llength $order]} {incr k} {
        set inst [lindex $order $k]
        if {[string match *.first_stage* [$inst getName]]} {
            if {$k == [llength $order] - 1} { error "scan_restitch: chain $index ends on the first stage [$inst getName]" }
            incr k
            lappend units [list $inst [lindex $order $k]]
        } else {
            lappend units [list $inst]
        }
    }

    # Groups in the order of their mean position at placement
    set groups [dict create]
    set rank [dict create]
    set position 0
    foreach unit $units {
        set leaf [[[lindex $unit 0] findITerm CLK] getNet]
        dict lappend groups $leaf $unit
        dict lappend rank $leaf $position
        incr position
    }
    set leaves [lmap entry [lsort -real -index 1 [lmap leaf [dict keys $rank] {
        set positions [dict get $rank $leaf]
        list $leaf [expr {double([tcl::mathop::+ {*}$positions]) / [llength $positions]}]
    }]] { lindex $entry 0 }]

    # Stops: the scan_in buffer, one a group, the scan_out buffer
    set start [centre [[$block findInst scan_in_buffer_$index] getBBox]]
    set end [centre [[$block findInst scan_out_buffer_$index] getBBox]]
    set stops [list [list $start ""]]
    foreach leaf $leaves {
        set xs {}
        set ys {}
        foreach unit [dict get $groups $leaf] {
            lassign [centre [[lindex $unit 0] getBBox]] x y
            lappend xs $x
            lappend ys $y
        }
        set point [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        lappend stops [list $point [parent_net $leaf]]
    }
    lappend stops [list $end ""]
    set path [shorten_path $stops [lsearch -all $stops *] $sibling_penalty]

    set new_order {}
    set entry $start
    foreach stop [lrange $path 1 end-1] next [lrange $path 2 end] {
        set leaf [lindex $leaves [expr {$stop - 1}]]
        lassign [lindex [lindex $stops $next] 0] exit_x exit_y
        set dx [expr {$exit_x - [lindex $entry 0]}]
        set dy [expr {$exit_y - [lindex $entry 1]}]
        if {$dx == 0 && $dy == 0} { set dx 1 }
        set walk {}
        foreach unit [dict get $groups $leaf] {
            lassign [centre [[lindex $unit 0] getBBox]] x y
            lappend walk [list [expr {double($x) * $dx + double($y) * $dy}] $unit [list $x $y]]
        }
        set walk [lsort -real -index 0 $walk]
        set unit_stops [list [list $entry ""]]
        foreach item $walk { lappend unit_stops [list [lindex $item 2] ""] }
        lappend unit_stops [list [list $exit_x $exit_y] ""]
        foreach place [lrange [shorten_path $unit_stops [lsearch -all $unit_stops *] 0] 1 end-1] {
            lappend new_order {*}[lindex $walk [expr {$place - 1}] 1]
        }
        set entry [centre [[lindex $new_order end] getBBox]]
    }
    if {[lsort $new_order] ne [lsort $order]} { error "scan_restitch: chain $index lost or gained flops" }
    lappend new_chains $new_order
    incr index
}

# RESTITCHING
# Each SI moves onto the QN net of its new predecessor, and the first onto the net of the scan_in buffer.
# The QN nets keep their names and no net is created.
set index 0
foreach order $new_chains {
    set previous [[[$block findInst scan_in_buffer_$index] findITerm Y] getNet]
    foreach inst $order {
        set input [$inst findITerm SI]
        if {[$input getNet] ne $previous} {
            $input disconnect
            $input connect $previous
        }
        set previous [[$inst findITerm QN] getNet]
    }
    set input [[$block findInst scan_out_buffer_$index] findITerm A]
    if {[$input getNet] ne $previous} {
        $input disconnect
        $input connect $previous
    }
    incr index
}

# Placement repair buffers left without a load go, with their output nets.
set removed 0
set changed 1
while {$changed} {
    set changed 0
    set kept {}
    foreach buffer [lsort -unique $old_buffers] {
        set output [[$buffer findITerm Y] getNet]
        set loads [expr {[llength [$output getBTerms]] + [llength [$output getITerms]] - 1}]
        if {$loads > 0} {
            lappend kept $buffer
            continue
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        incr removed
        set changed 1
    }
    set old_buffers $kept
}

# SUMMARY
# Every chain is traced again from its ports, and must give the new order.
set before_total 0
set after_total 0
set before_wire 0
set after_wire 0
set clocks {}
dict for {clock count} $scan_chains { lappend clocks {*}[lrepeat $count $clock] }
set index 0
foreach old $chains order $new_chains clock $clocks {
    set unused {}
    if {[trace_chain $block $index $scan_chain_limit unused] ne $order} { error "scan_restitch: chain $index does not trace to its new order" }
    set before [leaf_hops $old]
    set after [leaf_hops $order]
    set old_wire [scan_wire $old]
    set new_wire [scan_wire $order]
    puts [format "scan_restitch: chain %d on %s, %d flops, hops across leaves %d before, %d after, SI wire %.0f um before, %.0f um after" \
        $index $clock [llength $order] $before $after [expr {double($old_wire) / $dbu}] [expr {double($new_wire) / $dbu}]]
    incr before_total $before
    incr after_total $after
    incr before_wire $old_wire
    incr after_wire $new_wire
    incr index
}
puts [format "scan_restitch: %d chains, hops across leaves %d before, %d after, SI wire %.0f um before, %.0f um after, %d unloaded buffers removed" \
    $index $before_total $after_total [expr {double($before_wire) / $dbu}] [expr {double($after_wire) / $dbu}] $removed]

estimate_parasitics -placement
