# Data-path delay after global routing against extraction, on the worst setup paths at SS in the func mode.
# Run by tclsh from the project's root. It runs openroad twice on itself: once on the final database with
# OpenRCX parasitics, then on the globally routed database with the flow's estimate of the same paths.
set path_count 1000
set mean_limit 5.0
set path_limit 10.0
set unmatched_limit 1.0

proc fail {message} {
    puts "FAIL layer_rc_correlation: $message"
    exit 1
}

foreach name {GLOBAL_ROUTED_ODB FINAL_ODB PLATFORM_DIR OUT_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set out $::env(OUT_DIR)
set platform $::env(PLATFORM_DIR)
set layer_rc [expr {[info exists ::env(LAYER_RC)] ? $::env(LAYER_RC) : ""}]

# SLOW CORNER SESSION
# Libraries, database and parasitics of one side, then the sign-off constraints of the func mode.
proc load_side {odb} {
    global platform
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,SLVT}_SS_nldm_*.lib*] {
        read_liberty $lib
    }
    read_liberty $platform/lib/NLDM/fakeram_256x64.lib
    read_db $odb
}

proc constrain {} {
    set ::clock_tree_built 1
    source constraints/func.sdc
    set_propagated_clock [all_clocks]
}

# Slack, data-path delay, launch clock arrival and required time of a path, in ps. The required time moves
# with the capture clock's arrival, so the two sides' required times compare the capture clocks.
proc timing {path_end pins} {
    set slack [get_property $path_end slack]
    set launch [lindex $pins 0 2]
    set arrival [lindex $pins end 2]
    return [list $slack [expr {$arrival - $launch}] $launch [expr {$arrival + $slack}]]
}

# Points of a path: pin name, transition (rise or fall) and arrival in ps
proc points {path_end} {
    lmap point [get_property $path_end points] {
        regexp {^\S+ \S+ ([v^])} [$point tag] -> mark
        list [get_full_name [get_property $point pin]] [expr {$mark eq "^" ? "rise" : "fall"}] [get_property $point arrival]
    }
}

if {[info exists ::env(CORRELATION_SIDE)]} {
    # EXTRACTED SIDE
    if {$::env(CORRELATION_SIDE) eq "extracted"} {
        load_side $::env(FINAL_ODB)
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $out/final_SS.spef
        read_spef $out/final_SS.spef
        constrain

        # An endpoint can close paths of two groups, and only its worst counts
        set ends [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
        set handle [open $out/extracted.tsv w]
        set written 0
        foreach path_end $ends {
            set endpoint [get_full_name [get_property $path_end endpoint]]
            if {[info exists seen($endpoint)]} continue
            set seen($endpoint) 1
            if {[incr written] > $path_count} break
            set pins [points $path_end]
            puts $handle [join [list [lindex $pins end 0] {*}[timing $path_end $pins] \
                [join [lmap pin $pins { join [lrange $pin 0 1] , }] " "]] \t]
        }
        close $handle
        exit 0
    }

    # ESTIMATED SIDE
    load_side $::env(GLOBAL_ROUTED_ODB)
    if {![grt::have_routes]} {
        puts "$::env(GLOBAL_ROUTED_ODB) holds no global routes"
        exit 1
    }
    source $platform/setRC.tcl
    if {$layer_rc ne ""} { source $layer_rc }
    estimate_parasitics -global_routing
    constrain

    set input [open $out/extracted.tsv]
    set lines [split [string trim [read $input]] \n]
    close $input

    # Worst path to each endpoint first, and an exact search only where it runs another way
    set endpoints {}
    foreach line $lines {
        set endpoint [lindex [split $line \t] 0]
        lappend endpoints {*}[get_ports -quiet $endpoint] {*}[get_pins -quiet $endpoint]
    }
    foreach path_end [find_timing_paths -path_delay max -to $endpoints -group_path_count [llength $lines] -endpoint_path_count 1] {
        set pins [points $path_end]
        set worst([join [lmap pin $pins { join [lrange $pin 0 1] , }] " "]) [timing $path_end $pins]
    }

    set handle [open $out/estimated.tsv w]
    set searched 0
    foreach line $lines {
        lassign [split $line \t] endpoint slack delay launch required route
        if {[info exists worst($route)]} {
            set estimated $worst($route)
        } else {
            # Names keep the timer's escapes, so the list is split on spaces rather than read as a Tcl list.
            set pins [lmap pin [split $route " "] { split $pin , }]
            incr searched
            set through {}
            set estimated {}
            if {![catch {
                foreach pin [lrange $pins 1 end-1] {
                    lappend through -[lindex $pin 1]_through [get_pins [lindex $pin 0]]
                }
                lassign [lindex $pins 0] start
                lassign [lindex $pins end] finish edge
                set start [expr {[llength [get_ports -quiet $start]] ? [get_ports $start] : [get_pins $start]}]
                set finish [expr {[llength [get_ports -quiet $finish]] ? [get_ports $finish] : [get_pins $finish]}]
                set found [find_timing_paths -path_delay max -from $start {*}$through -${edge}_to $finish]
            }] && [llength $found]} {
                set estimated [timing [lindex $found 0] [points [lindex $found 0]]]
            }
        }
        if {[llength $estimated]} {
            puts $handle [join [list $endpoint {*}$estimated] \t]
        } else {
            puts $handle [join [list $endpoint - - - -] \t]
        }
    }
    close $handle
    puts "rc_correlation: $searched of [llength $lines] paths needed an exact search"
    exit 0
}

# DRIVER
foreach file [list $::env(GLOBAL_ROUTED_ODB) $::env(FINAL_ODB) $platform/setRC.tcl $platform/rcx_patterns.rules] {
    if {![file exists $file]} { fail "$file is missing" }
}
if {$layer_rc ne "" && ![file exists $layer_rc]} { fail "$layer_rc is missing" }
file mkdir $out
file delete -force $out/extracted.tsv $out/estimated.tsv
set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
foreach side {extracted estimated} {
    set ::env(CORRELATION_SIDE) $side
    if {[catch { exec openroad -no_init -no_splash -threads $threads -exit [info script] > $out/$side.log 2>@1 }]} {
        fail "the $side session stopped, see $out/$side.log"
    }
    if {![file exists $out/$side.tsv]} { fail "the $side session wrote no $out/$side.tsv" }
}

# COMPARISON
set handle [open $out/extracted.tsv]
set extracted [split [string trim [read $handle]] \n]
close $handle
set handle [open $out/estimated.tsv]
set estimated [split [string trim [read $handle]] \n]
close $handle
if {[llength $extracted] < $path_count} { fail "[llength $extracted] setup paths found, $path_count wanted" }
if {[llength $estimated] != [llength $extracted]} { fail "[llength $estimated] estimated paths for [llength $extracted] extracted" }

set report [open $out/paths.tsv w]
puts $report [join {endpoint extracted_slack_ps estimated_slack_ps extracted_delay_ps estimated_delay_ps error_pct
    launch_change_ps capture_change_ps} \t]
set errors {}
set unmatched 0
set worst_endpoint ""
set losses {}
foreach line $extracted other $estimated {
    lassign [split $line \t] endpoint slack delay launch required
    lassign [split $other \t] other_endpoint estimated_slack estimated_delay estimated_launch estimated_required
    if {$other_endpoint ne $endpoint} { fail "estimated list out of order at $endpoint" }
    if {$estimated_delay eq "-" || $delay <= 0} {
        incr unmatched
        puts $report [join [list $endpoint $slack - $delay - - - -] \t]
        continue
    }

    # Slack lost from global route to extraction, split into data path, launch clock and capture clock
    set data_loss [expr {$delay - $estimated_delay}]
    set launch_loss [expr {$launch - $estimated_launch}]
    set capture_loss [expr {$estimated_required - $required}]
    lappend losses [list [expr {$estimated_slack - $slack}] $data_loss $launch_loss $capture_loss $endpoint]
    set error [expr {100.0 * ($estimated_delay - $delay) / $delay}]
    if {![llength $errors] || abs($error) > $worst} {
        set worst [expr {abs($error)}]
        set worst_endpoint $endpoint
    }
    lappend errors $error
    puts $report [join [list $endpoint $slack $estimated_slack $delay $estimated_delay [format %.2f $error] \
        [format %.2f $launch_loss] [format %.2f [expr {-$capture_loss}]]] \t]
}
close $report

# SLACK LOSS
# Where the slack goes between the global-route estimate and extraction, as a mean over the paths and on the
# ten that lose most. This is a report, the limits below are on the data-path delay alone.
if {[llength $losses]} {
    foreach column {0 1 2 3} {
        set total 0.0
        foreach loss $losses { set total [expr {$total + [lindex $loss $column]}] }
        lappend means [expr {$total / [llength $losses]}]
    }
    puts [format "rc_correlation: slack loss %.2f ps on average (data path %.2f, launch clock %.2f, capture clock %.2f)" {*}$means]
    foreach loss [lrange [lsort -real -decreasing -index 0 $losses] 0 9] {
        puts [format "rc_correlation: loss %6.2f ps (data %6.2f, launch %6.2f, capture %6.2f) at %s" {*}$loss]
    }
}

set unmatched_share [expr {100.0 * $unmatched / [llength $extracted]}]
if {$unmatched_share > $unmatched_limit} {
    fail [format "%d of %d paths not found after global routing (%.1f%%, limit %.1f%%)" $unmatched [llength $extracted] $unmatched_share $unmatched_limit]
}
set sum 0.0
set absolute 0.0
foreach error $errors {
    set sum [expr {$sum + $error}]
    set absolute [expr {$absolute + abs($error)}]
}
set bias [expr {$sum / [llength $errors]}]
set mean [expr {$absolute / [llength $errors]}]
set summary [format "%d paths (%d unmatched), mean absolute error %.2f%% (limit %.1f%%), bias %+.2f%%, worst %.2f%% at %s (limit %.1f%%), layer RC %s" \
    [llength $errors] $unmatched $mean $mean_limit $bias $worst $worst_endpoint $path_limit [expr {$layer_rc eq "" ? "of the platform" : $layer_rc}]]
if {$mean > $mean_limit || $worst > $path_limit} {
    puts "FAIL layer_rc_correlation: $summary"
    exit 1
}
puts "PASS layer_rc_correlation: $summary"
