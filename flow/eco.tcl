foreach name {ROUTED_ODB ROUTED_SDC ECO_ODB ECO_SDC ROUTE_RESULTS ECO_REPORT ECO_WORK ECO_SETUP_MARGIN ECO_HOLD_MARGIN PLATFORM_DIR
        FLOW_SDC SLOW_LIB_FILES FAST_LIB_FILES RCX_RULES FILL_CELLS DONT_USE_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER
        MIN_CLK_ROUTING_LAYER DETAILED_ROUTE_END_ITERATION MAX_REPAIR_ANTENNAS_ITER_DRT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "eco: $name is not set" }
}
set work $::env(ECO_WORK)
set script [file normalize [info script]]
set start [clock seconds]

# EXTRACTION SESSION
# OpenRCX runs in a session of its own, with the final report's rules. After an extraction in the ECO session,
# detailed_route lost the wires of the routed database (DRT-0206 on nets that the ECO had not touched).
if {[info exists ::env(ECO_EXTRACT)]} {
    read_db $::env(ECO_EXTRACT)
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(ECO_SPEF)
    exit
}

# The SPEF is read into each corner. The stock final report reads it once for both, which leaves fast-corner hold
# a few picoseconds off sign-off.
proc extract {odb name} {
    set ::env(ECO_EXTRACT) $odb
    set ::env(ECO_SPEF) $::work/$name.spef
    if {[catch { exec openroad -no_init -no_splash -threads [ord::thread_count] -exit $::script \
            > $::work/extract_$name.log 2>@1 }]} {
        error "eco: extraction of $odb stopped, see $::work/extract_$name.log"
    }
    unset ::env(ECO_EXTRACT)
    read_spef -corner slow $::work/$name.spef
    read_spef -corner fast $::work/$name.spef
    set ::timed [list $odb $::work/$name.spef $name]
}

# Worst slack in ps and the count of endpoints below zero, of setup (max) or hold (min) at one corner
proc corner_timing {corner side} {
    set worst [lindex [find_timing_paths -corner $corner -path_delay $side -group_path_count 1 -sort_by_slack] 0]
    if {$worst eq ""} { error "eco: no $side path at the $corner corner" }
    set slack [get_property $worst slack]
    set endpoints [dict create]
    foreach path_end [find_timing_paths -corner $corner -path_delay $side -slack_max 0 -group_path_count 100000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint] {
        if {[get_property $path_end slack] < 0} { dict set endpoints [get_full_name [get_property $path_end endpoint]] 1 }
    }
    return [list $slack [dict size $endpoints]]
}

# CORNER SESSION
# Setup and hold are read in a session of one corner each, as at sign-off. The flow SDC counts each port budget
# from the register nearest the mean clock arrival of all corners in the session. With both corners loaded that
# register suits neither, and in r20 the ports read 0.24 ps more hold at FF than at sign-off.
if {[info exists ::env(ECO_CORNER)]} {
    set corner $::env(ECO_CORNER)
    source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
    define_corners $corner
    foreach lib $::env([dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES} $corner]) { read_liberty -corner $corner $lib }
    read_db $::env(ECO_TIMED)
    read_spef -corner $corner $::env(ECO_SPEF)
    set ::clock_tree_built 1
    source $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]
    read_spef -corner $corner $::env(ECO_SPEF)
    set handle [open $::env(ECO_TIMING) w]
    set figures [corner_timing $corner min]
    if {$corner eq "slow"} { set figures [concat [corner_timing slow max] $figures] }
    puts $handle $figures
    close $handle
    exit
}

proc corner_session {corner} {
    lassign $::timed odb spef name
    set ::env(ECO_CORNER) $corner
    set ::env(ECO_TIMED) $odb
    set ::env(ECO_SPEF) $spef
    set ::env(ECO_TIMING) $::work/timing_${name}_$corner.txt
    if {[catch { exec openroad -no_init -no_splash -threads [ord::thread_count] -exit $::script \
            > $::work/timing_${name}_$corner.log 2>@1 }]} {
        error "eco: timing of $odb at the $corner corner stopped, see $::work/timing_${name}_$corner.log"
    }
    unset ::env(ECO_CORNER)
    set handle [open $::env(ECO_TIMING)]
    set result [string trim [read $handle]]
    close $handle
    return $result
}

# Hold is the worse of SS and FF. Port paths can read less hold at SS, where the clock arrivals that their budgets
# count from spread further (r21: +7.9 ps at SS and +9.2 ps at FF at sign-off).
proc measure {} {
    lassign [corner_session slow] setup setup_endpoints slow_hold slow_hold_endpoints
    lassign [corner_session fast] hold hold_endpoints
    if {$slow_hold < $hold} { set hold $slow_hold }
    set hold_endpoints [expr {max($hold_endpoints, $slow_hold_endpoints)}]
    set slews [sta::max_slew_violation_count]
    puts [format "eco: setup at SS %.1f ps (%d endpoints below 0), hold at SS and FF %.1f ps (%d endpoints below 0), %d slew violations" \
        $setup $setup_endpoints $hold $hold_endpoints $slews]
    return [dict create setup $setup setup_endpoints $setup_endpoints hold $hold hold_endpoints $hold_endpoints slews $slews]
}

# LIBRARIES AND DATABASE
file mkdir $work
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
read_db $::env(ROUTED_ODB)
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PLATFORM_DIR)/fastroute.tcl
set_dont_use $::env(DONT_USE_CELLS)

# TIMING OF THE ROUTED DATABASE
# Port budgets count from the extracted clock arrivals, as at sign-off. The SPEF is read again after the SDC,
# since the timer keeps the reduced nets of the first arrival query and a later set_load does not reach them.
extract $::env(ROUTED_ODB) routed
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $work/routed.spef
read_spef -corner fast $work/routed.spef
set before [measure]
set after $before

# REPAIR TARGETS
# Setup is repaired to this stage's margin in flow/stage_margins.tcl, and hold up to the hold that the block keeps
# for the chip. Hold repair aims 2 ps above that, since the new buffers' own nets are estimates until they are
# routed and extracted again.
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_target $::env(ECO_HOLD_MARGIN)
set hold_margin [expr {$hold_target + 2}]
set max_rounds 3

# Repair works on the extracted parasitics, with Steiner estimates for the nets that it changes. The source
# can't be changed once incremental routing has started.
est::set_parasitics_src placement

# ROUTING
set route_args [list -output_drc $work/eco_drc.rpt -output_maze $work/maze.log \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 -drc_report_iter_step 5]

proc destroy_wires {names} {
    set count 0
    foreach name $names {
        set net [$::block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    return $count
}

# An ECO route can stop with DRT-1231, a pin without an access point, on a net that the ECO never touched. It can
# also end with shorts on M2 between new nets and old wires that the router keeps in place. The wires of the nets
# named are destroyed, their guides are kept, and the route runs again, up to three times in all.
proc route {} {
    for {set attempt 1} {1} {incr attempt} {
        set route_start [clock seconds]
        set failed [catch { tee -file $::work/route.log [list detailed_route {*}$::route_args] } message]
        if {$failed && $message ne "DRT-1231"} { error "eco: detailed_route stopped with $message" }
        set markers [expr {$failed ? "stopped" : ![file exists $::work/eco_drc.rpt] ? "no report" :
            [llength [lsearch -all [split [exec cat $::work/eco_drc.rpt] \n] "*violation type*"]]}]
        lappend ::routes [list $::round $attempt $markers [expr {[clock seconds] - $route_start}]]
        if {$failed} {
            set handle [open $::work/route.log]
            set lines [lsearch -all -inline [split [read $handle] \n] *DRT-1231*]
            close $handle
        } else {
            set handle [open $::work/eco_drc.rpt]
            set lines [lsearch -all -inline [split [read $handle] \n] *srcs:*]
            close $handle
            if {![llength $lines]} return
        }
        if {$attempt == 3} {
            if {$failed} { error "eco: detailed_route stopped with DRT-1231 in all three attempts" }
            return
        }

        set names {}
        foreach word [regexp -all -inline {[^\s()]+} [join $lines]] {
            set word [string trimright [regsub {^net:} $word {}] .,:]
            set net [$::block findNet $word]
            set slash [string last / $word]
            if {$net eq "NULL" && $slash > 0} {
                set inst [$::block findInst [string range $word 0 [expr {$slash - 1}]]]
                if {$inst ne "NULL"} {
                    set iterm [$inst findITerm [string range $word [expr {$slash + 1}] end]]
                    if {$iterm ne "NULL"} { set net [$iterm getNet] }
                }
            }
            if {$net ne "NULL"} { lappend names [$net getName] }
        }
        if {![llength $names]} { error "eco: the router named no net of the database: [join $lines]" }
        set names [lsort -unique $names]
        puts "eco: route $attempt [expr {$failed ? "stopped with DRT-1231" : "left [llength $lines] violations"}],\
            wires of [destroy_wires $names] of [llength $names] nets destroyed"
    }
}

# ECO ROUNDS
# Each round repairs on extracted timing, routes what changed, and is extracted again. A second round takes
# what the first left, such as the few endpoints that hold repair can leave (RSZ-0064).
set round 0
set routes {}
set rerouted 0
set added 0
set resized 0
set removed 0
set drc_count ""
set written 0

# A round runs only where the routed result has fallen below the hold kept, so that a database that keeps it is
# copied and its base layers stay as placed. Once it runs, hold is repaired up to the aim above the hold kept.
while {$round < $max_rounds} {
    set hold_limit $hold_target
    if {[dict get $after setup] >= $setup_margin && [dict get $after hold] >= $hold_limit && ![dict get $after slews]} break
    incr round
    remove_fillers

    # Cells, their placement and the net on each pin before the repair
    set cells [dict create]
    set pins [dict create]
    foreach inst [$block getInsts] {
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            dict set pins [$inst getName]/[[$iterm getMTerm] getName] [$net getName]
            lappend nets [$net getName]
        }
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
    }

    # Setup is repaired by sizing, threshold and pin swaps alone. Rebuffering follows the guides of the routed
    # database, which are no connected global routes, and stops with RSZ-0074.
    global_route -start_incremental

    # A slew that routing took over the Liberty limit is repaired 10% under it, as the flow's own repair does
    # with more margin before routing.
    if {[dict get $after slews]} {
        repair_design -slew_margin 10 -verbose
    }
    if {[dict get $after setup] < $setup_margin} {
        repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose
    }
    if {[dict get $after hold] < $hold_limit} {
        repair_timing -hold -hold_margin $hold_margin -verbose
    }

    # Legalize with every unchanged cell held, so that only new and resized cells move
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set name [$inst getName]
        if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose

    # Nets whose pins changed, were added or moved
    set changed [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set touched 1
        if {![dict exists $cells $name]} {
            incr added
        } else {
            lassign [dict get $cells $name] master location orient
            if {$master ne [[$inst getMaster] getName]} {
                incr resized
            } elseif {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
                puts "eco: $name moved from $location to [$inst getLocation]"
            } else {
                set touched 0
            }
            dict unset cells $name
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            set key $name/[[$iterm getMTerm] getName]
            if {$touched || ![dict exists $pins $key] || [dict get $pins $key] ne [$net getName]} {
                dict set changed [$net getName] 1
                if {[dict exists $pins $key]} { dict set changed [dict get $pins $key] 1 }
            }
        }
    }
    dict for {name entry} $cells {
        incr removed
        foreach net [lindex $entry 3] { dict set changed $net 1 }
    }
    # Repair destroys the wires of the nets that it splits; the rest go here
    puts "eco: round $round changed [dict size $changed] nets, [destroy_wires [dict keys $changed]] wires destroyed"
    incr rerouted [dict size $changed]

    global_route -end_incremental -congestion_report_file $work/congestion_eco.rpt
    if {![dict size $changed]} {
        filler_placement $::env(FILL_CELLS)
        puts "eco: round $round found no repair"
        break
    }
    route

    # Antenna repair as in the flow's detailed route step
    set antenna_round 1
    if {[repair_antennas]} { route }
    while {[check_antennas] && $antenna_round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
        repair_antennas
        route
        incr antenna_round
    }
    check_antennas -report_file $work/eco_antennas.log
    if {![design_is_routed]} { error "eco: nets are left unrouted after round $round" }
    if {![file exists $work/eco_drc.rpt]} { error "eco: the router wrote no $work/eco_drc.rpt" }
    set drc_count [llength [lsearch -all [split [exec cat $work/eco_drc.rpt] \n] "*violation type*"]]

    filler_placement $::env(FILL_CELLS)
    check_placement
    global_connect
    write_db $::env(ECO_ODB)
    set written 1

    extract $::env(ECO_ODB) eco_$round
    set after [measure]
}

# RESULTS
if {!$written} {
    puts "eco: no change, the routed database is copied"
    file copy -force $::env(ROUTED_ODB) $::env(ECO_ODB)
}
file copy -force $::env(ECO_ODB) $::env(ROUTE_RESULTS)/5_route.odb
file copy -force $::env(ROUTED_SDC) $::env(ECO_SDC)
file copy -force $::env(ROUTED_SDC) $::env(ROUTE_RESULTS)/5_route.sdc

# REPORT
set rows [list \
    [list "Setup at SS (ps)" [format %.1f [dict get $before setup]] [format %.1f [dict get $after setup]]] \
    [list "Setup endpoints below 0" [dict get $before setup_endpoints] [dict get $after setup_endpoints]] \
    [list "Hold at SS and FF (ps)" [format %.1f [dict get $before hold]] [format %.1f [dict get $after hold]]] \
    [list "Hold endpoints below 0" [dict get $before hold_endpoints] [dict get $after hold_endpoints]] \
    [list "Slew violations" [dict get $before slews] [dict get $after slews]] \
    [list "Cells added" "" $added] \
    [list "Cells resized" "" $resized] \
    [list "Cells removed" "" $removed] \
    [list "Nets re-routed" "" $rerouted] \
    [list "Router DRC violations" "" [expr {$written ? $drc_count : "not routed"}]] \
    [list "ECO rounds" "" $round] \
    [list "Run time (min)" "" [format %.1f [expr {([clock seconds] - $start) / 60.0}]]]]
set handle [open $::env(ECO_REPORT) w]
puts $handle "ECO of $::env(ROUTED_ODB), setup margin $setup_margin ps, hold kept $hold_target ps (repaired to $hold_margin ps)"
puts $handle [format "%-26s %12s %12s" "" before after]
foreach row $rows { puts $handle [format "%-26s %12s %12s" {*}$row] }
if {[llength $routes]} {
    puts $handle ""
    puts $handle [format "%-6s %-8s %-16s %s" round route "router markers" "time (min)"]
    foreach entry $routes {
        lassign $entry number attempt markers seconds
        puts $handle [format "%-6s %-8s %-16s %.1f" $number $attempt $markers [expr {$seconds / 60.0}]]
    }
}
close $handle
puts [exec cat $::env(ECO_REPORT)]

# A hold below the target is left to the stage-margin check, which reads it at sign-off
if {[dict get $after hold] < $hold_target} {
    puts [format "eco: hold at SS and FF %.1f ps after %d rounds, below the %s ps kept for the chip" [dict get $after hold] $round \
        $hold_target]
}
