set coverage_limit 20.0
set started [clock milliseconds]

set failures 0
proc item {name passed detail} {
    global failures
    if {$passed} {
        puts "PASS spares_$name: $detail"
    } else {
        puts "FAIL spares_$name: $detail"
        incr failures
    }
}

# Runs one item; an error inside it is a failure of that item.
proc check {name body} {
    if {[catch {uplevel 1 $body} message]} { item $name 0 "could not run: $message" }
}

proc give_up {detail} {
    puts "FAIL spares_input: $detail"
    exit 1
}

proc first_ten {names} {
    set count [llength $names]
    set shown [join [lrange $names 0 9] "; "]
    return [expr {$count > 10 ? "$shown; and [expr {$count - 10}] more" : $shown}]
}

# INPUTS
foreach name {CHECK_ODB OUT_DIR} {
    if {![info exists ::env($name)]} { give_up "$name is not set" }
}
set plan_file [expr {[info exists ::env(PLAN_CSV)] ? $::env(PLAN_CSV) : "flow/spares.csv"}]
foreach path [list $::env(CHECK_ODB) $plan_file] {
    if {![file readable $path]} { give_up "$path is missing" }
}

set handle [open $plan_file]
set lines [split [read $handle] \n]
close $handle
set plan [dict create]
set groups [dict create]
set header 0
set number 0
foreach line $lines {
    incr number
    if {[string trim $line] eq "" || [string match #* $line]} continue
    if {!$header} {
        if {$line ne "group,instance,cell,x,y,orient,tie"} { give_up "line $number of $plan_file is not the plan's header: $line" }
        set header 1
        continue
    }
    set fields [split $line ,]
    lassign $fields group name cell x y orient tie
    if {[llength $fields] != 7 || ![regexp {^g\d+$} $group] || ![string match spare_${group}_* $name]
        || ![string is double -strict $x] || ![string is double -strict $y]
        || $orient ni {R0 R90 R180 R270 MX MY MXR90 MYR90} || ($tie ne "-" && ![string match spare_${group}_tie* $tie])
        || [dict exists $plan $name]} {
        give_up "unparsed line $number in $plan_file: $line"
    }
    dict set plan $name [dict create group $group cell $cell x $x y $y orient $orient tie $tie]
    dict lappend groups $group $name
}
if {![dict size $plan]} { give_up "$plan_file holds no spare" }

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }

proc net_name {net} {
    return [expr {$net eq "NULL" ? "no net" : [$net getName]}]
}

proc output_pins {inst} {
    return [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
}

# The net that a tie instance drives, NULL if the tie or its net is missing.
proc tie_net {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL" || [llength [output_pins $inst]] != 1} { return NULL }
    return [[lindex [output_pins $inst] 0] getNet]
}

# GROUPS
set complete {}
check groups {
    set bad {}
    dict for {group names} $groups {
        set missing {}
        set resized {}
        foreach name $names {
            set inst [$block findInst $name]
            set cell [dict get $plan $name cell]
            if {$inst eq "NULL"} {
                lappend missing $name
            } elseif {[[$inst getMaster] getName] ne $cell} {
                lappend resized "$name is [[$inst getMaster] getName], not $cell"
            }
        }
        if {[llength $missing] == [llength $names]} {
            lappend bad "group $group is missing, all [llength $names] cells"
        } elseif {[llength $missing]} {
            lappend bad "group $group lacks [llength $missing] of [llength $names] cells ([join $missing {, }])"
        }
        if {[llength $resized]} { lappend bad "group $group: [join $resized {, }]" }
        if {![llength $missing] && ![llength $resized]} { lappend complete $group }
    }
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]] && ![dict exists $plan [$inst getName]]} {
            lappend bad "[$inst getName] is not in the plan"
        }
    }
    item groups [expr {![llength $bad]}] [expr {[llength $bad] ? [first_ten $bad] : \
        "[dict size $groups] groups, all [dict size $plan] planned cells present with their planned masters, no others"}]
}

# PLACES
check places {
    set bad {}
    set present 0
    dict for {group names} $groups {
        set off {}
        set turned {}
        set loose {}
        set touchable {}
        foreach name $names {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} continue
            incr present
            set spare [dict get $plan $name]
            lassign [$inst getLocation] x y
            set planned_x [expr {round([dict get $spare x] * $dbu)}]
            set planned_y [expr {round([dict get $spare y] * $dbu)}]
            if {$x != $planned_x || $y != $planned_y} {
                lappend off [format "%s at (%.3f, %.3f) um, planned (%.3f, %.3f)" $name [um $x] [um $y] \
                    [um $planned_x] [um $planned_y]]
            }
            if {[$inst getOrient] ne [dict get $spare orient]} {
                lappend turned "$name [$inst getOrient], planned [dict get $spare orient]"
            }
            if {[$inst getPlacementStatus] ne "LOCKED"} { lappend loose "$name [$inst getPlacementStatus]" }
            if {![$inst isDoNotTouch]} { lappend touchable $name }
        }
        if {[llength $off]} { lappend bad "group $group: [llength $off] cells moved, [lindex $off 0]" }
        if {[llength $turned]} { lappend bad "group $group: [llength $turned] cells turned, [lindex $turned 0]" }
        if {[llength $loose]} { lappend bad "group $group: [llength $loose] cells not LOCKED, [lindex $loose 0]" }
        if {[llength $touchable]} { lappend bad "group $group: [llength $touchable] cells not dont_touch, [lindex $touchable 0]" }
    }
    if {!$present} { lappend bad "no spare present" }
    item places [expr {![llength $bad]}] [expr {[llength $bad] ? [first_ten $bad] : \
        "$present spares at their planned origins and orientations, LOCKED and dont_touch"}]
}

# TIES
# A tie net may carry the inputs of its own group's spares and nothing else.
check ties {
    set bad {}
    set tied 0
    dict for {name spare} $plan {
        set inst [$block findInst $name]
        set tie [dict get $spare tie]
        if {$inst eq "NULL" || $tie eq "-"} continue
        set tie_net [tie_net $tie]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin $name/[[$iterm getMTerm] getName]
            if {$tie_net eq "NULL"} {
                lappend bad "$pin: its tie $tie is missing or drives no net"
            } elseif {[$iterm getNet] ne $tie_net} {
                lappend bad "$pin is on [net_name [$iterm getNet]], not on $tie's net [$tie_net getName]"
            } else {
                incr tied
            }
        }
    }

    set tie_count 0
    dict for {name spare} $plan {
        if {[dict get $spare tie] ne "-"} continue
        set tie_inst [$block findInst $name]
        if {$tie_inst eq "NULL"} continue
        incr tie_count
        set outputs [output_pins $tie_inst]
        if {[llength $outputs] != 1 || [[lindex $outputs 0] getNet] eq "NULL"} {
            lappend bad "tie $name drives no net"
            continue
        }
        set net [[lindex $outputs 0] getNet]
        set drivers 0
        foreach iterm [$net getITerms] {
            set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            set load_name [[$iterm getInst] getName]
            if {[$iterm isOutputSignal]} {
                incr drivers
                if {[$iterm getInst] ne $tie_inst} { lappend bad "tie net [$net getName] is also driven by $pin" }
            } elseif {![$iterm isInputSignal] || ![dict exists $plan $load_name]
                || [dict get $plan $load_name group] ne [dict get $spare group]} {
                lappend bad "tie net [$net getName] reaches $pin, outside group [dict get $spare group]"
            }
        }
        foreach bterm [$net getBTerms] { lappend bad "tie net [$net getName] reaches the port [$bterm getName]" }
        if {$drivers != 1} { lappend bad "tie net [$net getName] has $drivers drivers" }
    }
    if {!$tied || !$tie_count} { lappend bad "$tied spare inputs tied, $tie_count tie cells present" }
    item ties [expr {![llength $bad]}] [expr {[llength $bad] ? [first_ten $bad] : \
        "$tied spare inputs on the nets of their planned ties, $tie_count tie nets each driven by its tie and read by its group only"}]
}

# OUTPUTS
# An output on a net with no other pin or port counts as unread.
proc read_by {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return {} }
    set readers [lmap bterm [$net getBTerms] { $bterm getName }]
    foreach other [$net getITerms] {
        if {$other ne $iterm} { lappend readers [[$other getInst] getName]/[[$other getMTerm] getName] }
    }
    return $readers
}

check outputs {
    set bad {}
    set open 0
    dict for {name spare} $plan {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [dict get $spare tie] eq "-"} continue
        foreach iterm [output_pins $inst] {
            set readers [read_by $iterm]
            if {[llength $readers]} {
                lappend bad "$name/[[$iterm getMTerm] getName] is read by [join [lrange $readers 0 2] {, }]"
            } else {
                incr open
            }
        }
    }
    if {!$open && ![llength $bad]} { lappend bad "no spare output present" }
    item outputs [expr {![llength $bad]}] [expr {[llength $bad] ? [first_ten $bad] : "$open spare outputs, none read"}]
}

# CHAINS
proc is_flop {master} {
    return [expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}]
}

proc single_input {inst} {
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return [expr {$count == 1}]
}

# Flops whose SI a net reaches through single-input cells (buffers, inverters, hold buffers).
proc scan_loads {net depth} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI" && [is_flop [$inst getMaster]]} {
            lappend found $inst
        } elseif {$depth > 0 && [single_input $inst]} {
            foreach output [output_pins $inst] {
                if {[$output getNet] ne "NULL"} { lappend found {*}[scan_loads [$output getNet] [expr {$depth - 1}]] }
            }
        }
    }
    return $found
}

check chains {
    set bad {}
    set spare_flops 0
    dict for {name spare} $plan {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![is_flop [$inst getMaster]]} continue
        incr spare_flops
        set si [$inst findITerm SI]
        set tie_net [tie_net [dict get $spare tie]]
        if {$si eq "NULL" || $tie_net eq "NULL" || [$si getNet] ne $tie_net} {
            lappend bad "$name/SI is not on its tie net"
        }
        foreach iterm [output_pins $inst] {
            if {[llength [read_by $iterm]]} { lappend bad "$name/[[$iterm getMTerm] getName] is read" }
        }
    }

    set chains 0
    set visited [dict create]
    foreach bterm [$block getBTerms] {
        if {![string match scan_in* [$bterm getName]]} continue
        incr chains
        set pending [list [$bterm getNet]]
        while {[llength $pending]} {
            set net [lindex $pending end]
            set pending [lrange $pending 0 end-1]
            if {$net eq "NULL"} continue
            foreach flop [scan_loads $net 16] {
                if {[dict exists $visited $flop]} continue
                dict set visited $flop [$bterm getName]
                lappend pending {*}[lmap iterm [output_pins $flop] { $iterm getNet }]
            }
        }
    }
    dict for {flop port} $visited {
        if {[string match spare_* [$flop getName]]} { lappend bad "[$flop getName] is on the chain from $port" }
    }
    if {!$chains} { lappend bad "no scan_in port to trace from" }
    if {![dict size $visited]} { lappend bad "no flop reached from the scan_in ports" }
    if {!$spare_flops} { lappend bad "no spare flop present" }
    item chains [expr {![llength $bad]}] [expr {[llength $bad] ? [first_ten $bad] : \
        "$spare_flops spare flops, SI tied and outputs unread, none among the [dict size $visited] flops traced from $chains scan_in ports"}]
}

# COVERAGE
# Distances are Manhattan, from a logic cell's centre to the centre of the nearest cell of a complete group. Cells
# are looked up by 10 um square: each square keeps the groups whose box around their cell centres could hold the
# nearest cell for some point of the square, in order of the box's distance from it. Of two groups at the same
# distance the first by name is taken, so that the table does not depend on the search order.
set square 10.0

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc candidates {column row} {
    set x1 [expr {$column * $::square}]
    set y1 [expr {$row * $::square}]
    set x2 [expr {$x1 + $::square}]
    set y2 [expr {$y1 + $::square}]

    # Every point of the square lies within reach of the first cell of some group.
    set reach Inf
    foreach group $::complete {
        lassign [dict get $::centres $group] cx cy
        set far [expr {max(abs($x1 - $cx), abs($x2 - $cx)) + max(abs($y1 - $cy), abs($y2 - $cy))}]
        set reach [expr {min($reach, $far)}]
    }
    set order {}
    foreach group $::complete {
        lassign [dict get $::boxes $group] gx1 gy1 gx2 gy2
        set gap [expr {max(0.0, $gx1 - $x2, $x1 - $gx2) + max(0.0, $gy1 - $y2, $y1 - $gy2)}]
        if {$gap <= $reach} { lappend order [list $gap $group] }
    }
    return [lsort -real -index 0 $order]
}

proc nearest {x y} {
    set key [expr {int(floor($x / $::square))}],[expr {int(floor($y / $::square))}]
    if {![dict exists $::squares $key]} { dict set ::squares $key [candidates {*}[split $key ,]] }
    set best Inf
    set best_group ""
    foreach entry [dict get $::squares $key] {
        lassign $entry gap group
        if {$gap > $best} break
        lassign [dict get $::boxes $group] gx1 gy1 gx2 gy2
        if {max(0.0, $gx1 - $x, $x - $gx2) + max(0.0, $gy1 - $y, $y - $gy2) > $best} continue
        foreach {cx cy} [dict get $::centres $group] {
            set distance [expr {abs($x - $cx) + abs($y - $cy)}]
            if {$distance < $best || ($distance == $best && $group < $best_group)} {
                set best $distance
                set best_group $group
            }
        }
    }
    return [list $best $best_group]
}

set boxes [dict create]
set centres [dict create]
set squares [dict create]
set nearest_count [dict create]
set nearest_worst [dict create]
check coverage {
    if {![llength $complete]} { error "no complete group" }
    foreach group $complete {
        set points {}
        foreach name [dict get $groups $group] { lappend points {*}[centre [$block findInst $name]] }
        dict set centres $group $points
        set xs [lmap {x y} $points { set x }]
        set ys [lmap {x y} $points { set y }]
        dict set boxes $group [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
            [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
    }

    set distances {}
    set unplaced {}
    set worst -1
    set worst_name ""
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$inst getName]
        if {[$master isBlock] || [string match spare_* $name]} continue
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP CORE_ANTENNACELL}} continue
        if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]
            || [string match DECAP* [$master getName]]} continue
        if {![$inst isPlaced]} { lappend unplaced $name; continue }
        lassign [nearest {*}[centre $inst]] distance group
        lappend distances $distance
        dict incr nearest_count $group
        if {![dict exists $nearest_worst $group] || $distance > [dict get $nearest_worst $group]} {
            dict set nearest_worst $group $distance
        }
        if {$distance > $worst} {
            set worst $distance
            set worst_name $name
        }
    }
    if {![llength $distances]} { error "no placed logic cell" }

    set sorted [lsort -real $distances]
    set cells [llength $sorted]
    set percentile [lindex $sorted [expr {int(ceil(0.99 * $cells)) - 1}]]
    set far [expr {$cells - [lsearch -real -sorted -increasing -bisect $sorted $coverage_limit] - 1}]
    set bad {}
    if {$far} { lappend bad [format "%d cells farther than %.0f um" $far $coverage_limit] }
    if {[llength $unplaced]} { lappend bad "[llength $unplaced] logic cells unplaced ([first_ten $unplaced])" }
    set detail [format "%d logic cells, Manhattan distance from cell centre to the centre of the nearest cell of\
        %d complete groups: largest %.2f um (%s), 99th percentile %.2f um, %d farther than %.0f um" \
        $cells [llength $complete] $worst $worst_name $percentile $far $coverage_limit]
    item coverage [expr {![llength $bad]}] [expr {[llength $bad] ? "[join $bad {; }]; $detail" : $detail}]
}

# GROUP TABLE
check coverage {
    file mkdir $::env(OUT_DIR)
    set handle [open [file join $::env(OUT_DIR) spares.tsv] w]
    puts $handle "# Written by scripts/check_spares.tcl from $::env(CHECK_ODB) and $plan_file."
    puts $handle "# Distances in um, Manhattan, logic cell centre to the centre of the nearest cell of a complete group."
    puts $handle [join {group cells x1 y1 x2 y2 nearest_cells farthest} \t]
    dict for {group names} $groups {
        set present [lmap name $names { expr {[$block findInst $name] eq "NULL" ? [continue] : $name} }]
        set row [list $group "[llength $present]/[llength $names]"]
        if {[llength $present]} {
            set cell_boxes [lmap name $present { [$block findInst $name] getBBox }]
            foreach {edge pick} {xMin min yMin min xMax max yMax max} {
                lappend row [format %.3f [um [tcl::mathfunc::$pick {*}[lmap box $cell_boxes { $box $edge }]]]]
            }
        } else {
            lappend row - - - -
        }
        if {$group in $complete} {
            lappend row [expr {[dict exists $nearest_count $group] ? [dict get $nearest_count $group] : 0}]
            lappend row [expr {[dict exists $nearest_worst $group] ? [format %.2f [dict get $nearest_worst $group]] : "-"}]
        } else {
            lappend row incomplete -
        }
        puts $handle [join $row \t]
    }
    close $handle
}

puts [format "check_spares: %d failed, %.1f s, table in %s" $failures [expr {([clock milliseconds] - $started) / 1000.0}] \
    [file join $::env(OUT_DIR) spares.tsv]]
if {$failures} { exit 1 }
