# Worst setup slack of each stage at SS and worst hold slack at FF, each less its recorded margin, against the
# extracted sign-off slack, and the sign-off hold against the hold that the block keeps for the chip. Run by tclsh
# from the project's root. Each stage is timed in an openroad session of its own, on its saved database and SDC,
# with the parasitics that the flow uses at that stage. With REUSE_SESSIONS=1 the sessions' results already in
# OUT_DIR are compared again.
set stages {placed cts global_routed routed eco}

proc fail {message} {
    puts "FAIL stage_margins: $message"
    exit 1
}

foreach name {SAVED_DIR PLATFORM_DIR STAGE_MARGINS SIGNOFF_REPORT OUT_DIR FLOW_SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set saved $::env(SAVED_DIR)
set platform $::env(PLATFORM_DIR)
set out $::env(OUT_DIR)

if {[info exists ::env(MARGIN_STAGE)]} {
    # STAGE SESSION
    set stage $::env(MARGIN_STAGE)
    set corner $::env(MARGIN_CORNER)
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,SLVT}_${corner}_nldm_*.lib*] {
        read_liberty $lib
    }
    read_liberty $platform/lib/NLDM/fakeram_256x64.lib
    read_db $saved/$stage.odb
    if {$stage ni {routed eco}} { read_sdc $saved/$stage.sdc }
    source $platform/setRC.tcl
    if {[info exists ::env(LAYER_RC)] && $::env(LAYER_RC) ne ""} { source $::env(LAYER_RC) }

    # Placement and clock tree time on Steiner estimates, global routing on its routes, detailed routing and
    # the ECO on OpenRCX as in the final report.
    switch $stage {
        placed - cts { estimate_parasitics -placement }
        global_routed {
            if {![grt::have_routes]} {
                puts "$saved/$stage.odb holds no global routes"
                exit 1
            }
            estimate_parasitics -global_routing
        }
        routed - eco {
            define_process_corner -ext_model_index 0 X
            extract_parasitics -ext_model_file $platform/rcx_patterns.rules
            write_spef $out/${stage}_$corner.spef
            read_spef $out/${stage}_$corner.spef

            # The saved SDC holds the port budgets' reference register as the route stage chose it. The flow SDC
            # chooses it again from this corner's extracted arrivals, as sign-off does, and the SPEF is read once
            # more for the timer to see the loads that it sets.
            set ::clock_tree_built 1
            source $::env(FLOW_SDC)
            set_propagated_clock [all_clocks]
            read_spef $out/${stage}_$corner.spef
        }
    }

    # Setup at SS, hold at FF
    set side [expr {$corner eq "SS" ? "max" : "min"}]
    set path_end [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
    if {$path_end eq ""} {
        puts "no $side path in $stage"
        exit 1
    }
    set handle [open $out/${stage}_$corner.tsv w]
    puts $handle [join [list $stage [get_property $path_end slack] [get_full_name [get_property $path_end endpoint]]] \t]
    close $handle
    report_checks -path_delay $side -fields {slew cap fanout} -digits 1 > $out/${stage}_$corner.rpt
    exit 0
}

# DRIVER
if {[info exists ::env(LAYER_RC)] && $::env(LAYER_RC) ne "" && ![file exists $::env(LAYER_RC)]} {
    fail "$::env(LAYER_RC) is missing"
}
if {![file exists $::env(STAGE_MARGINS)]} { fail "$::env(STAGE_MARGINS) is missing" }
source $::env(STAGE_MARGINS)
foreach stage $stages {
    foreach key {margin reason hold_margin hold_reason} {
        if {![dict exists $stage_margins $stage $key]} { fail "$::env(STAGE_MARGINS) gives no $key for $stage" }
    }
    foreach file [list $saved/$stage.odb $saved/$stage.sdc] {
        if {![file exists $file]} { fail "$file is missing" }
    }
}

# Sign-off slacks, the worst of every mode and corner with extracted parasitics. The stages time hold at FF, so
# they are compared with sign-off's hold at FF, the worse of both modes; the hold kept for the chip is the worst of
# every corner.
if {![file exists $::env(SIGNOFF_REPORT)]} { fail "$::env(SIGNOFF_REPORT) is missing" }
set handle [open $::env(SIGNOFF_REPORT)]
set report [read $handle]
close $handle
foreach {key name} {setup_slack_ns signoff hold_slack_ns chip_signoff_hold hold_slack_func_FF_ns func_hold
        hold_slack_shift_FF_ns shift_hold} {
    if {![regexp "\"$key\":\\s*(-?\[0-9.eE+-\]+)" $report -> value] || ![string is double -strict $value]} {
        fail "$::env(SIGNOFF_REPORT) holds no $key"
    }
    set $name $value
}
set signoff_hold [expr {min($func_hold, $shift_hold)}]

# The report must be of the final database that the stages led to
if {![file exists $saved/final.odb]} { fail "$saved/final.odb is missing" }
set digest [lindex [exec sha256sum $saved/final.odb] 0]
if {![regexp "\"\[^\"\]*final.odb\":\\s*\"$digest\"" $report]} {
    fail "$::env(SIGNOFF_REPORT) was not made from the present $saved/final.odb"
}

file mkdir $out
set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
set reuse [expr {[info exists ::env(REUSE_SESSIONS)] && $::env(REUSE_SESSIONS) eq "1"}]
foreach stage $stages {
    foreach corner {SS FF} {
        if {$reuse} {
            if {![file exists $out/${stage}_$corner.tsv]} { fail "no $out/${stage}_$corner.tsv to reuse" }
            continue
        }
        file delete -force $out/${stage}_$corner.tsv
        set ::env(MARGIN_STAGE) $stage
        set ::env(MARGIN_CORNER) $corner
        if {[catch { exec openroad -no_init -no_splash -threads $threads -exit [info script] > $out/${stage}_$corner.log 2>@1 }]} {
            fail "the $stage session at $corner stopped, see $out/${stage}_$corner.log"
        }
        if {![file exists $out/${stage}_$corner.tsv]} { fail "the $stage session at $corner wrote no $out/${stage}_$corner.tsv" }
    }
}

# Every figure is compared as an integer of femtoseconds, the resolution of sign-off's report (0.000001 ns). A
# margin in ps taken from a slack in ps and compared with a slack converted from ns can differ in the last binary
# digit, so that a stage exactly at sign-off would fail.
proc femtoseconds {value scale} {
    return [expr {round($value * $scale)}]
}
proc picoseconds {femtoseconds} {
    return [format %.3f [expr {$femtoseconds / 1000.0}]]
}
set signoff_fs [femtoseconds $signoff 1e6]
set signoff_hold_fs [femtoseconds $signoff_hold 1e6]
set chip_signoff_hold_fs [femtoseconds $chip_signoff_hold 1e6]

# TABLE
set failed {}
set table [open $out/stage_margins.tsv w]
puts $table [join {stage setup_ps margin_ps less_margin_ps signoff_ps result worst_endpoint hold_ps hold_margin_ps
    hold_less_margin_ps signoff_hold_ps hold_result hold_endpoint reason hold_reason} \t]
puts [format "%-14s %10s %6s %11s %10s  %-6s %10s %6s %11s %10s  %-6s" stage setup_ps margin less_margin signoff result \
    hold_FF margin less_margin signoff result]
foreach stage $stages {
    set handle [open $out/${stage}_SS.tsv]
    lassign [split [string trim [read $handle]] \t] name slack endpoint
    close $handle
    set handle [open $out/${stage}_FF.tsv]
    lassign [split [string trim [read $handle]] \t] name hold hold_endpoint
    close $handle
    if {![string is double -strict $slack]} { fail "$stage gave no setup slack" }
    if {![string is double -strict $hold]} { fail "$stage gave no hold slack" }
    foreach key {margin hold_margin} {
        set value [dict get $stage_margins $stage $key]
        if {![string is double -strict $value]} { fail "$::env(STAGE_MARGINS) gives $stage a $key of '$value'" }
    }
    set less [expr {[femtoseconds $slack 1e3] - [femtoseconds [dict get $stage_margins $stage margin] 1e3]}]
    set hold_less [expr {[femtoseconds $hold 1e3] - [femtoseconds [dict get $stage_margins $stage hold_margin] 1e3]}]
    set result [expr {$less <= $signoff_fs ? "PASS" : "FAIL"}]
    set hold_result [expr {$hold_less <= $signoff_hold_fs ? "PASS" : "FAIL"}]
    if {$result eq "FAIL"} {
        lappend failed "$stage setup less margin [picoseconds $less] ps above sign-off [picoseconds $signoff_fs] ps"
    }
    if {$hold_result eq "FAIL"} {
        lappend failed "$stage hold less margin [picoseconds $hold_less] ps above sign-off [picoseconds $signoff_hold_fs] ps"
    }
    puts $table [join [list $stage [picoseconds [femtoseconds $slack 1e3]] [dict get $stage_margins $stage margin] \
        [picoseconds $less] [picoseconds $signoff_fs] $result $endpoint \
        [picoseconds [femtoseconds $hold 1e3]] [dict get $stage_margins $stage hold_margin] [picoseconds $hold_less] \
        [picoseconds $signoff_hold_fs] $hold_result $hold_endpoint \
        [dict get $stage_margins $stage reason] [dict get $stage_margins $stage hold_reason]] \t]
    puts [format "%-14s %10.3f %6s %11.3f %10.3f  %-6s %10.3f %6s %11.3f %10.3f  %-6s" $stage $slack \
        [dict get $stage_margins $stage margin] [picoseconds $less] [picoseconds $signoff_fs] $result \
        $hold [dict get $stage_margins $stage hold_margin] [picoseconds $hold_less] [picoseconds $signoff_hold_fs] $hold_result]
}
close $table

# Hold kept for the chip
if {![info exists chip_hold] || ![string is double -strict $chip_hold]} { fail "$::env(STAGE_MARGINS) gives no chip_hold" }
set chip_hold_fs [femtoseconds $chip_hold 1e3]
set chip_result [expr {$chip_signoff_hold_fs >= $chip_hold_fs ? "PASS" : "FAIL"}]
puts [format "%-14s hold at sign-off %.3f ps, kept for the chip %s ps  %s" final [picoseconds $chip_signoff_hold_fs] $chip_hold \
    $chip_result]
if {$chip_result eq "FAIL"} {
    lappend failed "sign-off hold [picoseconds $chip_signoff_hold_fs] ps below the $chip_hold ps kept for the chip"
}

if {[llength $failed]} {
    puts "FAIL stage_margins: [join $failed {; }]"
    exit 1
}
puts "PASS stage_margins: every stage less its margins is at or below the sign-off slacks of [picoseconds $signoff_fs] ps\
    setup and [picoseconds $signoff_hold_fs] ps hold at FF, and sign-off hold of [picoseconds $chip_signoff_hold_fs] ps keeps\
    $chip_hold ps for the chip"
