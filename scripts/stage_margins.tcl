# Worst setup slack of each stage at SS, less its recorded margin, against the extracted sign-off slack. The
# worst hold slack at FF of each stage is reported beside it, as a record of the gap that the hold margin covers.
# Run by tclsh from the project's root. Each stage is timed in an openroad session of its own, on its saved
# database and SDC, with the parasitics that the flow uses at that stage.
set stages {placed cts global_routed routed eco}

proc fail {message} {
    puts "FAIL stage_margins: $message"
    exit 1
}

foreach name {SAVED_DIR PLATFORM_DIR STAGE_MARGINS SIGNOFF_REPORT OUT_DIR} {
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
    read_sdc $saved/$stage.sdc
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
    if {![dict exists $stage_margins $stage margin] || ![dict exists $stage_margins $stage reason]} {
        fail "$::env(STAGE_MARGINS) gives no margin and reason for $stage"
    }
    foreach file [list $saved/$stage.odb $saved/$stage.sdc] {
        if {![file exists $file]} { fail "$file is missing" }
    }
}

# Sign-off slack: the worst setup slack of every mode and corner, with extracted parasitics
if {![file exists $::env(SIGNOFF_REPORT)]} { fail "$::env(SIGNOFF_REPORT) is missing" }
set handle [open $::env(SIGNOFF_REPORT)]
set report [read $handle]
close $handle
if {![regexp {"setup_slack_ns":\s*(-?[0-9.eE+-]+)} $report -> signoff_ns]} {
    fail "$::env(SIGNOFF_REPORT) holds no setup_slack_ns"
}
set signoff [expr {$signoff_ns * 1e3}]
if {![regexp {"hold_slack_ns":\s*(-?[0-9.eE+-]+)} $report -> signoff_hold_ns]} {
    fail "$::env(SIGNOFF_REPORT) holds no hold_slack_ns"
}
set signoff_hold [expr {$signoff_hold_ns * 1e3}]

# The report must be of the final database that the stages led to
if {![file exists $saved/final.odb]} { fail "$saved/final.odb is missing" }
set digest [lindex [exec sha256sum $saved/final.odb] 0]
if {![regexp "\"\[^\"\]*final.odb\":\\s*\"$digest\"" $report]} {
    fail "$::env(SIGNOFF_REPORT) was not made from the present $saved/final.odb"
}

file mkdir $out
set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
foreach stage $stages {
    foreach corner {SS FF} {
        file delete -force $out/${stage}_$corner.tsv
        set ::env(MARGIN_STAGE) $stage
        set ::env(MARGIN_CORNER) $corner
        if {[catch { exec openroad -no_init -no_splash -threads $threads -exit [info script] > $out/${stage}_$corner.log 2>@1 }]} {
            fail "the $stage session at $corner stopped, see $out/${stage}_$corner.log"
        }
        if {![file exists $out/${stage}_$corner.tsv]} { fail "the $stage session at $corner wrote no $out/${stage}_$corner.tsv" }
    }
}

# TABLE
set failed 0
set table [open $out/stage_margins.tsv w]
puts $table [join {stage worst_slack_ps margin_ps less_margin_ps signoff_slack_ps result worst_endpoint hold_FF_ps
    signoff_hold_ps reason} \t]
puts [format "%-14s %10s %8s %12s %10s  %-6s %10s %12s" stage slack_ps margin less_margin signoff result hold_FF signoff_hold]
foreach stage $stages {
    set handle [open $out/${stage}_SS.tsv]
    lassign [split [string trim [read $handle]] \t] name slack endpoint
    close $handle
    set handle [open $out/${stage}_FF.tsv]
    lassign [split [string trim [read $handle]] \t] name hold
    close $handle
    if {![string is double -strict $slack]} { fail "$stage gave no setup slack" }
    if {![string is double -strict $hold]} { fail "$stage gave no hold slack" }
    set margin [dict get $stage_margins $stage margin]
    # Compared at the report's resolution of 1 fs
    set less [expr {round(($slack - $margin) * 1e3) / 1e3}]
    set result [expr {$less <= $signoff ? "PASS" : "FAIL"}]
    if {$result eq "FAIL"} { set failed 1 }
    puts $table [join [list $stage [format %.1f $slack] $margin [format %.1f $less] [format %.1f $signoff] $result $endpoint \
        [format %.1f $hold] [format %.1f $signoff_hold] [dict get $stage_margins $stage reason]] \t]
    puts [format "%-14s %10.1f %8s %12.1f %10.1f  %-6s %10.1f %12.1f" $stage $slack $margin $less $signoff $result $hold $signoff_hold]
}
close $table

if {$failed} {
    puts "FAIL stage_margins: a stage less its margin is more optimistic than the sign-off slack of [format %.1f $signoff] ps"
    exit 1
}
puts "PASS stage_margins: every stage less its margin is at or below the sign-off slack of [format %.1f $signoff] ps"
