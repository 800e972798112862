# SPARE CELLS
# Places the spare-cell plan, flow/spares.csv (written by scripts/spare_plan.tcl), after the taps and the bus
# stages and before the power grid, so that global placement works around the groups and the grid connects them.
# Each spare is fixed (LOCKED), and flow/pdn.tcl makes it and its tie nets dont_touch once the supplies are connected,
# so that placement, repair, the clock tree, hold repair and the routed ECO neither move, resize, remove nor use it. Every input pin of a spare is tied by the tie
# cell that the plan names, every output is left open, and no spare is on a scan chain (flow/scan_stitch.tcl skips
# the spare_ names). doc/specification.rst, Spare cells, has the plan and its reasons.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set plan [file join [file dirname [info script]] spares.csv]

foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} { error "spares: the netlist already has an instance [$inst getName]" }
}

set handle [open $plan]
set lines [split [string trim [read $handle]] \n]
close $handle
set header [lsearch -inline -not -glob $lines #*]
if {[lindex $header 0] ne "group,instance,cell,x,y,orient,tie"} { error "spares: $plan has no header line" }

set rows {}
foreach line [lrange [lsearch -all -inline -not -glob $lines #*] 1 end] {
    set fields [split $line ,]
    if {[llength $fields] != 7} { error "spares: unparsed line in $plan: $line" }
    lappend rows $fields
}

# Instances first, then the tie nets, so that a tie may follow its loads in the file.
set groups [dict create]
foreach fields $rows {
    lassign $fields group name cell x y orient tie
    set master [$db findMaster $cell]
    if {$master eq "NULL"} { error "spares: no cell $cell for $name" }
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} { error "spares: could not create $name" }
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus LOCKED
    dict incr groups $group
}

set tied 0
foreach fields $rows {
    lassign $fields group name cell x y orient tie
    if {$tie eq "-"} continue
    set tie_inst [$block findInst $tie]
    if {$tie_inst eq "NULL" || ![string match TIE* [[$tie_inst getMaster] getName]]} {
        error "spares: $name is tied by $tie, which is not a tie cell of the plan"
    }
    set tie_pin NULL
    foreach iterm [$tie_inst getITerms] {
        if {[$iterm isOutputSignal]} { set tie_pin $iterm }
    }
    set net [$tie_pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block ${tie}_net]
        $tie_pin connect $net
    }
    foreach iterm [[$block findInst $name] getITerms] {
        if {![$iterm isInputSignal]} continue
        $iterm connect $net
        incr tied
    }
}

# An overlap would show in detailed placement only: check each spare against the fixed cells of its row (taps,
# bus stage flops) and the spares placed before it.
set spans [dict create]
foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
}
foreach fields $rows {
    set inst [$block findInst [lindex $fields 1]]
    set box [$inst getBBox]
    if {[dict exists $spans [$box yMin]]} {
        foreach span [dict get $spans [$box yMin]] {
            if {[$box xMin] < [lindex $span 1] && [$box xMax] > [lindex $span 0]} {
                error "spares: [$inst getName] overlaps [lindex $span 2]"
            }
        }
    }
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
}
puts "spares: [dict size $groups] groups, [llength $rows] cells placed and fixed, $tied inputs tied"
