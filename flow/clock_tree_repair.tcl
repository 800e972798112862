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
    if {![string match SDF* [[$inst getMaster] getName]]} continue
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
# Each SRAM gets a buffer of its own in its channel, fed from the nearest net of the register tree. The
# nearest register leaves lie tens of microns away, and a bare stub that long would slow its leaf and
# break the clock slew limit at the SRAM pin.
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
    set best ""
    foreach candidate [expr {[dict exists $tree_nets $root] ? [dict get $tree_nets $root] : {}}] {
        lassign $candidate net net_x net_y
        set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} { set best [list $net $distance] }
    }
    if {$best eq ""} { error "clock_tree: $root has no buffered register tree for $name" }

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
    puts [format "clock_tree: %s/%s through sram_clock_buffer_%d on %s, %.1f um away" $name $pin $count \
        [[lindex $best 0] getName] [expr {double([lindex $best 1]) / $dbu}]]
    incr count
}
estimate_parasitics -placement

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
