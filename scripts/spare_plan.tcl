# Writes the spare-cell plan, flow/spares.csv, from the floorplan database (make spare-plan). The plan is
# committed, and flow/spares.tcl places it in every build; doc/specification.rst, Spare cells, explains it.
#
# Groups sit on a staggered lattice over the whole core: levels LEVEL_STEP apart from the SRAM row's halo to
# the top of the core, and along each level a group every 2 * COLUMN_STEP, shifted by COLUMN_STEP on every
# other level. Every point of the core is then within about max(LEVEL_STEP, COLUMN_STEP) of a group (Manhattan).
# Below the top of the SRAM row, where the lattice falls on the macros, each free strip (the two ends, the
# centre gap and the four channels) gets a column of groups of its own. The plan is written only if every free
# point of the core, on a 1 um grid, lies within PLAN_REACH of a spare cell of a complete group.
#
# Each group is two rows high: the bottom row holds the flops, the clock gate and the low tie, the top row the
# gates and the high tie. Inputs of flops, the clock gate, inverters and buffers are tied low; the inputs of the
# other gates are tied high.
#
# Environment: PLAN_ODB (floorplan database), PLAN_CSV (output).

set level_step 18.0
set column_step 22.0
set strip_step 22.0
set plan_reach 18.0

set group_rows {
    {ff0 SDFHx1 lo tielo TIELOx1 - ff1 SDFHx1 lo icg ICGx1 lo}
    {inv1 INVx1 lo inv3 INVx3 lo buf2 BUFx2 lo buf4 BUFx4 lo tiehi TIEHIx1 - nand2 NAND2xp5 hi nor2 NOR2xp33 hi
     aoi21 AOI21xp5 hi oai21 OAI21xp5 hi xnor2 XNOR2xp5 hi ao22 AO22x1 hi}
}

proc fail {message} {
    puts "FAIL spare_plan: $message"
    exit 1
}

foreach name {PLAN_ODB PLAN_CSV} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
read_db $::env(PLAN_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }
proc dbu {value} { return [expr {round($value * $::dbu)}] }

# A database that already holds spares is planned without them.
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} { $net setDoNotTouch 0 }
}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
    }
}

set suffix _ASAP7_75t_L
set rows_widths {}
foreach row $group_rows {
    set width 0
    foreach {role cell tie} $row {
        set master [$db findMaster $cell$suffix]
        if {$master eq "NULL"} { fail "no $cell$suffix in the libraries" }
        incr width [$master getWidth]
    }
    lappend rows_widths $width
}

# ROWS AND WHAT IS FIXED ON THEM
# Rows by their bottom edge; each keeps its spans, orientation and site. Occupied spans are the fixed cells
# (taps, bus stage flops) and, as groups are placed, the groups.
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] [$box yMax]]
}
set row_ys [lsort -integer [dict keys $rows]]
set occupied [dict create]
foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}
set blockages {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc span_free {y x1 x2} {
    if {![dict exists $::rows $y]} { return 0 }
    set inside 0
    foreach row [dict get $::rows $y] {
        lassign $row row_x1 row_x2
        if {$x1 >= $row_x1 && $x2 <= $row_x2} { set inside 1 }
    }
    if {!$inside} { return 0 }
    if {[dict exists $::occupied $y]} {
        foreach span [dict get $::occupied $y] {
            if {$x1 < [lindex $span 1] && $x2 > [lindex $span 0]} { return 0 }
        }
    }
    foreach box $::blockages {
        lassign $box bx1 by1 bx2 by2
        if {$x1 < $bx2 && $x2 > $bx1 && $y < $by2 && $y + 270 > $by1} { return 0 }
    }
    return 1
}

proc row_info {y x} {
    foreach row [dict get $::rows $y] {
        lassign $row x1 x2 orient site
        if {$x >= $x1 && $x < $x2} { return [list $x1 $orient $site] }
    }
    return {}
}

# Places one group with its centre as near the target as free sites allow: the nearest row pair first, and in
# it the nearest site. Returns the group's cells as {role cell tie x y orient} in database units.
proc place_group {name tx ty} {
    set width [tcl::mathfunc::max {*}$::rows_widths]
    set candidates {}
    foreach y $::row_ys {
        set y_top [expr {$y + 270}]
        if {![dict exists $::rows $y_top]} continue
        set distance [expr {abs($y + 270 - $ty)}]
        if {$distance > 8 * 270} continue
        lappend candidates [list $distance $y]
    }
    foreach candidate [lsort -integer -index 0 $candidates] {
        set y [lindex $candidate 1]
        set info [row_info $y $tx]
        if {![llength $info]} {
            foreach row [dict get $::rows $y] { set info [list [lindex $row 0] [lindex $row 2] [lindex $row 3]] }
        }
        lassign $info origin - site
        set start [expr {$origin + round(double($tx - $width / 2 - $origin) / $site) * $site}]
        set offsets {0}
        for {set step 1} {$step * $site <= 8000} {incr step} { lappend offsets [expr {$step * $site}] [expr {-$step * $site}] }
        foreach offset $offsets {
            set x [expr {$start + $offset}]
            set ok 1
            foreach row_width $::rows_widths level {0 1} {
                if {![span_free [expr {$y + 270 * $level}] $x [expr {$x + $row_width}]]} { set ok 0; break }
            }
            if {!$ok} continue
            set cells {}
            foreach row $::group_rows level {0 1} {
                set row_y [expr {$y + 270 * $level}]
                lassign [row_info $row_y $x] - orient
                set cx $x
                foreach {role cell tie} $row {
                    set master [$::db findMaster $cell$::suffix]
                    lappend cells [list $role $cell$::suffix $tie $cx $row_y $orient [$master getWidth]]
                    incr cx [$master getWidth]
                }
                dict lappend ::occupied $row_y [list $x $cx]
            }
            return $cells
        }
    }
    fail "no free sites for group $name near ([um $tx], [um $ty]) um"
}

# TARGETS
set core [$block getCoreArea]
set core_x1 [um [$core xMin]]
set core_y1 [um [$core yMin]]
set core_x2 [um [$core xMax]]
set core_y2 [um [$core yMax]]
set row_top 0
foreach box $blockages { set row_top [expr {max($row_top, [um [lindex $box 3]])}] }

# Lattice levels from the top of the SRAM row's halo to the top of the core, the outermost at the edges.
set levels [expr {int(ceil(($core_y2 - $row_top) / $level_step))}]
set level_pitch [expr {($core_y2 - 0.6 - $row_top - 0.6) / $levels}]
set columns [expr {int(ceil(($core_x2 - $core_x1) / $column_step))}]
set column_pitch [expr {($core_x2 - 2.5 - $core_x1 - 2.5) / $columns}]
set targets {}
for {set level 0} {$level <= $levels} {incr level} {
    set y [expr {$row_top + 0.6 + $level * $level_pitch}]
    for {set column [expr {$level % 2}]} {$column <= $columns} {incr column 2} {
        lappend targets [list [expr {$core_x1 + 2.5 + $column * $column_pitch}] $y lattice]
    }
}

# Free strips of the SRAM row: x intervals of the core not covered by a hard blockage below row_top.
set edges [list $core_x1]
foreach box [lsort -real -index 0 [lmap box $blockages { list [um [lindex $box 0]] [um [lindex $box 2]] }]] {
    lappend edges {*}$box
}
lappend edges $core_x2
set strips {}
set x [lindex $edges 0]
foreach {x1 x2} [lrange $edges 1 end-1] {
    if {$x1 - $x > 3.0} { lappend strips [list $x $x1] }
    set x [expr {max($x, $x2)}]
}
if {$core_x2 - $x > 3.0} { lappend strips [list $x $core_x2] }
foreach strip $strips {
    lassign $strip x1 x2
    set count [expr {int(ceil(($row_top - $core_y1) / $strip_step))}]
    set pitch [expr {($row_top - $core_y1) / $count}]
    # Wide strips (the ends) get two columns, a quarter of the width in from each side.
    set xs [expr {$x2 - $x1 > 16.0 ? [list [expr {$x1 + ($x2 - $x1) / 4}] [expr {$x2 - ($x2 - $x1) / 4}]] \
        : [list [expr {($x1 + $x2) / 2}]]}]
    foreach x $xs {
        for {set step 0} {$step < $count} {incr step} {
            lappend targets [list $x [expr {$core_y1 + ($step + 0.5) * $pitch}] strip]
        }
    }
}

# PLACEMENT
# Lattice targets inside a blockage are dropped; the strips cover what lies below the SRAM row's top.
set groups {}
set index 0
foreach target $targets {
    lassign $target x y kind
    set inside 0
    foreach box $blockages {
        lassign $box bx1 by1 bx2 by2
        if {[dbu $x] > $bx1 - 2000 && [dbu $x] < $bx2 + 2000 && [dbu $y] < $by2} { set inside 1 }
    }
    if {$kind eq "lattice" && ($inside || $y < $row_top)} continue
    set name [format g%02d $index]
    lappend groups $name [place_group $name [dbu $x] [dbu $y]]
    incr index
}

# COVERAGE OF THE FREE CORE
# Every free point on a 1 um grid, by its Manhattan distance to the centre of the nearest spare cell.
set centres {}
foreach {name cells} $groups {
    set box [list 1e9 1e9 -1e9 -1e9]
    set points {}
    foreach cell $cells {
        lassign $cell role master tie x y orient width
        lappend points [list [expr {[um $x] + [um $width] / 2}] [expr {[um $y] + 0.135}]]
    }
    lappend centres $points
}
set worst 0
set worst_at {}
for {set py [expr {$core_y1 + 0.5}]} {$py < $core_y2} {set py [expr {$py + 1.0}]} {
    for {set px [expr {$core_x1 + 0.5}]} {$px < $core_x2} {set px [expr {$px + 1.0}]} {
        set blocked 0
        foreach box $blockages {
            lassign $box bx1 by1 bx2 by2
            if {[dbu $px] >= $bx1 && [dbu $px] <= $bx2 && [dbu $py] >= $by1 && [dbu $py] <= $by2} { set blocked 1; break }
        }
        if {$blocked} continue
        set best 1e9
        foreach points $centres {
            set first [lindex $points 0]
            if {abs($px - [lindex $first 0]) + abs($py - [lindex $first 1]) - 5.0 > $best} continue
            foreach point $points {
                set d [expr {abs($px - [lindex $point 0]) + abs($py - [lindex $point 1])}]
                if {$d < $best} { set best $d }
            }
        }
        if {$best > $worst} { set worst $best; set worst_at [list $px $py] }
    }
}
puts [format "spare_plan: %d groups, lattice levels %.2f um apart, columns %.2f um apart, strip columns %.2f um apart" \
    [expr {[llength $groups] / 2}] $level_pitch $column_pitch $strip_step]
puts [format "spare_plan: farthest free point (%.1f, %.1f) um, %.2f um from a spare cell" {*}$worst_at $worst]
if {$worst > $plan_reach} { fail [format "a free point lies %.2f um from the nearest spare cell, over %.1f" $worst $plan_reach] }

# PLAN
set handle [open $::env(PLAN_CSV) w]
puts $handle "# Spare-cell plan, generated by scripts/spare_plan.tcl from the floorplan database (make spare-plan); do not edit."
puts $handle "# x and y are the instance's origin in um, orient its orientation; tie names the tie cell that holds its inputs."
puts $handle "group,instance,cell,x,y,orient,tie"
foreach {name cells} $groups {
    foreach cell $cells {
        lassign $cell role master tie x y orient
        puts $handle [format "%s,spare_%s_%s,%s,%.3f,%.3f,%s,%s" $name $name $role $master [um $x] [um $y] $orient \
            [expr {$tie eq "-" ? "-" : "spare_${name}_tie$tie"}]]
    }
}
close $handle
puts "spare_plan: wrote $::env(PLAN_CSV)"
