foreach name {START_ODB RESULTS PLATFORM_DIR FLOW_SDC SLOW_LIB_FILES FAST_LIB_FILES RCX_RULES MIN_ROUTING_LAYER
        MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER DETAILED_ROUTE_END_ITERATION} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "spare_trial: $name is not set" }
}
set results $::env(RESULTS)
set script [file normalize [info script]]
set start [clock seconds]

# Worst setup and hold slack of a pin over both corners, or nothing where the pin is untimed
proc pin_slacks {name} {
    set pin [sta::find_pin $name]
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {![string is double -strict $setup] || ![string is double -strict $hold] || abs($setup) > 1e6 || abs($hold) > 1e6} {
        return {}
    }
    return [list $setup $hold]
}

# LIBRARIES
file mkdir $results
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }

# TIMING SESSION
# A database is extracted and timed in a session of its own. OpenRCX does not share the editing session, as in
# flow/eco.tcl, because detailed_route loses wires after an extraction there. The editing session's timer also
# launches no path from a spare flop whose clock pin was tied when the timer started, so the result is timed afresh.
if {[info exists ::env(TRIAL_TIMING)]} {
    read_db $::env(TRIAL_TIMING)
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(TRIAL_SPEF)
    read_spef -corner slow $::env(TRIAL_SPEF)
    read_spef -corner fast $::env(TRIAL_SPEF)

    # Port budgets count from the extracted clock arrivals, so the SPEF is read before the SDC. It is read again
    # after it, as in flow/eco.tcl, since the timer keeps the reduced nets of the first arrival query.
    set ::clock_tree_built 1
    source $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]
    read_spef -corner slow $::env(TRIAL_SPEF)
    read_spef -corner fast $::env(TRIAL_SPEF)

    set figures [dict create]
    foreach {corner side figure} {slow max setup fast min hold} {
        set worst [lindex [find_timing_paths -corner $corner -path_delay $side -group_path_count 1 -sort_by_slack] 0]
        if {$worst eq ""} { error "spare_trial: no $side path at the $corner corner" }
        dict set figures $figure [get_property $worst slack]
    }
    foreach name $::env(TRIAL_PINS) { dict set figures $name [pin_slacks $name] }
    set handle [open $::env(TRIAL_FIGURES) w]
    puts $handle $figures
    close $handle
    exit
}

# Worst setup at SS and hold at FF in ps, and the slacks of the pins named
proc timing {odb name pins} {
    set ::env(TRIAL_TIMING) $odb
    set ::env(TRIAL_SPEF) $::results/$name.spef
    set ::env(TRIAL_FIGURES) $::results/timing_$name.txt
    set ::env(TRIAL_PINS) $pins
    if {[catch { exec openroad -no_init -no_splash -threads [expr {min(4, [ord::thread_count])}] -exit $::script \
            > $::results/timing_$name.log 2>@1 }]} {
        error "spare_trial: timing of $odb stopped, see $::results/timing_$name.log"
    }
    unset ::env(TRIAL_TIMING)
    set handle [open $::results/timing_$name.txt]
    set figures [read $handle]
    close $handle
    puts [format "spare_trial: %s, setup at SS %.1f ps, hold at FF %.1f ps" $name [dict get $figures setup] [dict get $figures hold]]
    return $figures
}

# DATABASE
read_db $::env(START_ODB)
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PLATFORM_DIR)/fastroute.tcl

# TIMING OF THE START
# The SPEF is read before and after the SDC, as in the timing session
set before [timing $::env(START_ODB) start {}]
read_spef -corner slow $results/start.spef
read_spef -corner fast $results/start.spef
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $results/start.spef
read_spef -corner fast $results/start.spef

# PLACES AND SLACKS
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {first second} {
    lassign [centre $first] x1 y1
    lassign [centre $second] x2 y2
    return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# A spare is free while every input is on its group's tie net and no output is connected
proc free_spare {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { return "" }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_*_net [$net getName]])} { return "" }
        if {[$iterm isOutputSignal] && $net ne "NULL"} { return "" }
    }
    return $inst
}

set dbu [$block getDbUnitsPerMicron]
# Free spares in the order of their names, so that ties in distance fall the same way in every run
set spare_names {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} { lappend spare_names [$inst getName] }
}
set spare_flops {}
set inverter_groups {}
foreach name [lsort $spare_names] {
    if {[regexp {^spare_(g[0-9]+)_ff[0-9]+$} $name -> group] && [free_spare $name] ne ""} {
        lappend spare_flops [list $group [free_spare $name]]
    }
    if {[regexp {^spare_(g[0-9]+)_inv1$} $name -> group]} {
        set inverter [free_spare spare_${group}_inv1]
        set second [free_spare spare_${group}_inv3]
        if {$inverter ne "" && $second ne ""} { lappend inverter_groups [list $group $inverter $second] }
    }
}
if {![llength $spare_flops] || ![llength $inverter_groups]} { error "spare_trial: no free spare flop or inverter pair" }

# REGISTER TO CLONE
# A design register within 10 um of a free spare flop, not in a synchronizer and driving no port. The loads
# nearer the spare than the register move to the clone, and at least two must move and one functional load stay.
# Scan inputs stay on the original, so that the chains are unchanged. Every pin whose timing moves (the moved loads,
# the loads of the D net) must keep 50 ps of setup and 20 ps of hold over both corners.
set radius [expr {10 * $dbu}]
set candidates {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] ne "SDFHx1_ASAP7_75t_L" || [string match spare_* $name] || [string match *_sync.* $name]
            || [$inst isDoNotTouch]} continue
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL" || [llength [$output getBTerms]] || [$output isDoNotTouch]} continue

    set nearest ""
    foreach entry $spare_flops {
        set gap [distance $inst [lindex $entry 1]]
        if {$nearest eq "" || $gap < [lindex $nearest 0]} { set nearest [list $gap {*}$entry] }
    }
    lassign $nearest gap group spare
    if {$gap > $radius} continue

    set moved {}
    set kept 0
    foreach iterm [$output getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[$load getMaster] getName]]} continue
        if {[$load isDoNotTouch]} { set moved {}; break }
        if {[distance $load $spare] < [distance $load $inst]} {
            lappend moved $iterm
        } else {
            incr kept
        }
    }
    if {[llength $moved] < 2 || $kept < 1} continue
    lappend candidates [list [llength $moved] $gap $name $group $spare $moved]
}

set clone ""
foreach entry [lsort -command {apply {{a b} {
        if {[lindex $a 0] != [lindex $b 0]} { return [expr {[lindex $b 0] - [lindex $a 0]}] }
        if {[lindex $a 1] != [lindex $b 1]} { return [expr {[lindex $a 1] - [lindex $b 1]}] }
        return [string compare [lindex $a 2] [lindex $b 2]]
    }}} $candidates] {
    lassign $entry count gap name group spare moved
    set register [$block findInst $name]
    set data [[$register findITerm D] getNet]
    set clock [[$register findITerm CLK] getNet]
    if {[$data isDoNotTouch] || [$clock isDoNotTouch] || [llength [$data getBTerms]]} continue
    set pins $moved
    foreach iterm [$data getITerms] {
        if {[$iterm isInputSignal]} { lappend pins $iterm }
    }
    set fits 1
    set watched [dict create]
    foreach iterm $pins {
        set slacks [pin_slacks [$iterm getName]]
        if {![llength $slacks] || [lindex $slacks 0] < 50 || [lindex $slacks 1] < 20} { set fits 0; break }
        dict set watched [$iterm getName] $slacks
    }
    if {$fits} {
        set clone [list $register $group $spare $moved]
        break
    }
}
if {$clone eq ""} { error "spare_trial: no register of [llength $candidates] candidates has the slack to be cloned" }
lassign $clone register clone_group clone_spare moved
puts "spare_trial: [$register getName] is cloned into [$clone_spare getName], [llength $moved] loads move"

# NET FOR THE INVERTER PAIR
# The net into a register's D pin with no other load, taken through a free inverter pair of another group. Nets
# are ranked by the detour through the pair, then by its length and name, and the first with 100 ps of setup and
# 10 ps of hold over both corners is taken: the pair adds delay, which costs setup only.
set clone_nets [list [[$register findITerm D] getNet] [[$register findITerm QN] getNet]]
set candidates {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_* $name] || [string match *_sync.* $name]
            || [$inst isDoNotTouch] || $inst eq $register} continue
    set load [$inst findITerm D]
    set net [$load getNet]
    if {$net eq "NULL" || $net in $clone_nets || [$net isDoNotTouch] || [$net isSpecial] || [llength [$net getBTerms]]
            || [llength [$net getITerms]] != 2} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "" || [string match spare_* [[$driver getInst] getName]] || [[$driver getInst] isDoNotTouch]} continue
    set source [$driver getInst]
    set direct [distance $source $inst]
    set best ""
    foreach entry $inverter_groups {
        lassign $entry group inverter
        if {$group eq $clone_group} continue
        set length [expr {[distance $source $inverter] + [distance $inverter $inst]}]
        if {$best eq "" || $length < [lindex $best 1]} { set best [list [expr {$length - $direct}] $length {*}$entry] }
    }
    if {$best ne ""} { lappend candidates [list {*}$best [$net getName] $load] }
}

set pair ""
foreach entry [lsort -command {apply {{a b} {
        if {[lindex $a 0] != [lindex $b 0]} { return [expr {[lindex $a 0] - [lindex $b 0]}] }
        if {[lindex $a 1] != [lindex $b 1]} { return [expr {[lindex $a 1] - [lindex $b 1]}] }
        return [string compare [lindex $a 5] [lindex $b 5]]
    }}} $candidates] {
    set slacks [pin_slacks [[lindex $entry 6] getName]]
    if {[llength $slacks] && [lindex $slacks 0] >= 100 && [lindex $slacks 1] >= 10} {
        set pair $entry
        dict set watched [[lindex $entry 6] getName] $slacks
        break
    }
}
if {$pair eq ""} { error "spare_trial: no data net of [llength $candidates] candidates has the slack for an inverter pair" }
lassign $pair detour length pair_group first_inverter second_inverter pair_net pair_load
puts "spare_trial: [$first_inverter getName] and [$second_inverter getName] go into $pair_net ahead of [$pair_load getName],\
    [format %.1f [expr {double($detour) / $dbu}]] um of detour"

# EDITS
# The spares used and their tie nets lose dont_touch only for the edits, since ODB refuses to rewire them.
# Placement status is left as it is, so that no cell can move.
set used [list $clone_spare $first_inverter $second_inverter]
set tie_nets {}
foreach inst $used {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [lsearch -exact $tie_nets [$iterm getNet]] < 0} { lappend tie_nets [$iterm getNet] }
    }
}
foreach object [concat $used $tie_nets] { $object setDoNotTouch 0 }

proc rewire {iterm net} {
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} { error "spare_trial: a net $name exists already" }
    return $net
}

global_route -start_incremental

# Register clone, its SE and SI left on the tie net
set clone_output [new_net [[[$register findITerm QN] getNet] getName]_clone]
set touched [list [[$register findITerm QN] getNet] [[$register findITerm D] getNet] [[$register findITerm CLK] getNet] \
    $clone_output {*}$tie_nets [$block findNet $pair_net]]
rewire [$clone_spare findITerm D] [[$register findITerm D] getNet]
rewire [$clone_spare findITerm CLK] [[$register findITerm CLK] getNet]
rewire [$clone_spare findITerm QN] $clone_output
foreach iterm $moved { rewire $iterm $clone_output }

# Inverter pair
set inverted [new_net ${pair_net}_inverted]
set restored [new_net ${pair_net}_restored]
lappend touched $inverted $restored
rewire [$first_inverter findITerm A] [$block findNet $pair_net]
rewire [$first_inverter findITerm Y] $inverted
rewire [$second_inverter findITerm A] $inverted
rewire [$second_inverter findITerm Y] $restored
rewire $pair_load $restored

foreach object [concat $used $tie_nets] { $object setDoNotTouch 1 }

# ROUTING
proc destroy_wires {nets} {
    set count 0
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    return $count
}

puts "spare_trial: [llength $touched] nets touched, wires of [destroy_wires $touched] destroyed"
global_route -end_incremental -congestion_report_file $results/congestion.rpt

# The route can stop with DRT-1231, a pin without an access point, on a net that the change never touched, or end
# with markers between new and old wires. As in flow/eco.tcl, the wires of the nets that the router names are
# destroyed, their guides kept, and the route runs again, up to three times in all. Those nets are re-routed too.
set route_args [list -output_drc $results/route_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
set routes {}
set freed {}
for {set attempt 1} {1} {incr attempt} {
    set route_start [clock seconds]
    file delete $results/route_drc.rpt
    set failed [catch { tee -file $results/route_$attempt.log [list detailed_route {*}$route_args] } message]
    if {$failed && $message ne "DRT-1231"} { error "spare_trial: detailed_route stopped with $message" }
    if {!$failed && ![file exists $results/route_drc.rpt]} { error "spare_trial: the router wrote no $results/route_drc.rpt" }
    set handle [open [expr {$failed ? "$results/route_$attempt.log" : "$results/route_drc.rpt"}]]
    set lines [split [read $handle] \n]
    close $handle
    set markers [expr {$failed ? "stopped" : [llength [lsearch -all $lines "*violation type*"]]}]
    lappend routes [list $attempt $markers [expr {[clock seconds] - $route_start}]]
    set lines [lsearch -all -inline $lines [expr {$failed ? "*DRT-1231*" : "*srcs:*"}]]
    if {!$failed && ![llength $lines]} break
    if {$attempt == 3} {
        if {$failed} { error "spare_trial: detailed_route stopped with DRT-1231 in all three attempts" }
        break
    }

    set nets {}
    foreach word [regexp -all -inline {[^\s()]+} [join $lines]] {
        set word [string trimright [regsub {^net:} $word {}] .,:]
        set net [$block findNet $word]
        set slash [string last / $word]
        if {$net eq "NULL" && $slash > 0} {
            set inst [$block findInst [string range $word 0 [expr {$slash - 1}]]]
            if {$inst ne "NULL"} {
                set iterm [$inst findITerm [string range $word [expr {$slash + 1}] end]]
                if {$iterm ne "NULL"} { set net [$iterm getNet] }
            }
        }
        if {$net ne "NULL" && [lsearch -exact $nets $net] < 0} { lappend nets $net }
    }
    if {![llength $nets]} { error "spare_trial: the router named no net of the database: [join $lines]" }
    foreach net $nets {
        if {[lsearch -exact $touched $net] < 0 && [lsearch -exact $freed $net] < 0} { lappend freed $net }
    }
    puts "spare_trial: route $attempt [expr {$failed ? "stopped with DRT-1231" : "left [llength $lines] markers"}],\
        wires of [destroy_wires $nets] of [llength $nets] nets destroyed"
}
if {![design_is_routed]} { error "spare_trial: nets are left unrouted" }

# Antennas are only counted: a repair would add diodes, which a metal-only change can't.
set antennas [check_antennas -report_file $results/antennas.rpt]

# RESULTS
# The netlist leaves out physical-only cells by the rule of the flow's final report, and the DEF for the GDS is
# written without routing obstructions, as there.
write_db $results/final.odb
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signal 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1 }
        }
        if {[lsearch -glob {COVER COVER_BUMP RING PAD_SPACER CORE_FEEDTHROUGH CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP*} \
                [$master getType]] >= 0 || (!$signal && [get_lib_cells -quiet */[$master getName]] eq "")} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $results/final.v
foreach obstruction [$block getObstructions] { odb::dbObstruction_destroy $obstruction }
write_def $results/final.def

# TIMING OF THE RESULT
dict set watched [[$clone_spare findITerm D] getName] [list "" ""]
set after [timing $results/final.odb final [dict keys $watched]]

# REGISTERS THAT READ THE CLONE
# signoff's frozen logic takes a cloned register as no change of like for like, so it names the clone and every
# register whose next-state logic reads a moved load. They are written in its own form for the trial's except list.
set fed {}
set frontier [lmap iterm $moved { $iterm getInst }]
set seen [dict create]
while {[llength $frontier]} {
    set next {}
    foreach inst $frontier {
        if {[dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        if {[[$inst getMaster] isSequential]} {
            lappend fed [regsub {\$_[A-Za-z0-9_]+$} [string map {\\ ""} [$inst getName]] ""]
            continue
        }
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            foreach load [[$output getNet] getITerms] {
                if {[$load isInputSignal]} { lappend next [$load getInst] }
            }
        }
    }
    set frontier $next
}
set fed [lsort -unique $fed]
set handle [open $results/frozen_logic.txt w]
puts $handle [regsub {\$_[A-Za-z0-9_]+$} [$clone_spare getName] ""]
foreach name $fed { puts $handle $name }
close $handle

# REPORT
set handle [open $results/spare_trial.rpt w]
puts $handle "Spare-cell trial on $::env(START_ODB)"
puts $handle ""
puts $handle "Register [$register getName] cloned into [$clone_spare getName] (D [[[$register findITerm D] getNet] getName],\
    clock [[[$register findITerm CLK] getNet] getName]), with [llength $moved] loads moved to [$clone_output getName]:"
foreach iterm $moved { puts $handle "    [$iterm getName]" }
puts $handle "Registers reading the moved loads: [llength $fed] (frozen_logic.txt)"
puts $handle "Inverter pair [$first_inverter getName] and [$second_inverter getName] in $pair_net ahead of [$pair_load getName]"
puts $handle ""
puts $handle [format "%-26s %s" "Cells used" [join [lmap inst $used { $inst getName }] ", "]]
puts $handle [format "%-26s %d" "Nets re-routed" [expr {[llength $touched] + [llength $freed]}]]
foreach net $touched { puts $handle "    [$net getName]" }
foreach net $freed { puts $handle "    [$net getName] (named by the router)" }
puts $handle [format "%-26s %s" "Router markers" $markers]
puts $handle [format "%-26s %d" "Antenna violations" $antennas]
puts $handle ""
puts $handle [format "%-26s %12s %12s" "" before after]
puts $handle [format "%-26s %12.1f %12.1f" "Setup at SS (ps)" [dict get $before setup] [dict get $after setup]]
puts $handle [format "%-26s %12.1f %12.1f" "Hold at FF (ps)" [dict get $before hold] [dict get $after hold]]
puts $handle ""
puts $handle "Pins on the changed paths, worst slack over both corners (ps)"
puts $handle [format "%-60s %9s %9s %9s %9s" "" setup "" hold ""]
puts $handle [format "%-60s %9s %9s %9s %9s" pin before after before after]
dict for {name slacks} $watched {
    lassign $slacks setup hold
    lassign [dict get $after $name] setup_after hold_after
    set row [lmap value [list $setup $setup_after $hold $hold_after] { expr {$value eq "" ? "-" : [format %.1f $value]} }]
    puts $handle [format "%-60s %9s %9s %9s %9s" $name {*}$row]
}
puts $handle ""
puts $handle [format "%-8s %-16s %s" route "router markers" "time (min)"]
foreach entry $routes {
    lassign $entry attempt count seconds
    puts $handle [format "%-8s %-16s %.1f" $attempt $count [expr {$seconds / 60.0}]]
}
puts $handle [format "%-26s %.1f" "Run time (min)" [expr {([clock seconds] - $start) / 60.0}]]
close $handle
puts [exec cat $results/spare_trial.rpt]
