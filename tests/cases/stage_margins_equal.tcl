# Stage results for scripts/stage_margins.tcl in which every stage, less its margin in flow/stage_margins.tcl,
# equals the sign-off slack, and sign-off hold equals the hold kept for the chip. Each stage reads a few tenths of
# a femtosecond off, as a session reports it, and the sign-off report has six decimals of ns, as signoff writes
# it. The check must pass. Arguments: sign-off report.json to copy, output folder.
lassign $argv report out
source flow/stage_margins.tcl
file mkdir $out

# Sign-off at 17.196 ps of setup, as in a rebuild of r14's design whose routed stage read 17.195578 ps, and at
# exactly the chip hold in every corner
set signoff 17.196
set signoff_hold $chip_hold
foreach stage {placed cts global_routed routed eco} {
    set setup [format %.6f [expr {$signoff + [dict get $stage_margins $stage margin] - 0.000422}]]
    set hold [format %.6f [expr {$signoff_hold + [dict get $stage_margins $stage hold_margin] + 0.000377}]]
    foreach {corner slack} [list SS $setup FF $hold] {
        set handle [open $out/${stage}_$corner.tsv w]
        puts $handle [join [list $stage $slack endpoint_of_$stage] \t]
        close $handle
    }
}

set handle [open $report]
set text [read $handle]
close $handle
set edits [regsub {"setup_slack_ns":\s*-?[0-9.eE+-]+} $text "\"setup_slack_ns\": [format %.6f [expr {$signoff / 1e3}]]" text]
foreach key {hold_slack_ns hold_slack_func_FF_ns hold_slack_shift_FF_ns} {
    incr edits [regsub "\"$key\":\\s*-?\[0-9.eE+-\]+" $text "\"$key\": [format %.6f [expr {$signoff_hold / 1e3}]]" text]
}
if {$edits != 4} {
    puts "stage_margins_equal: $report lacks one of setup_slack_ns, hold_slack_ns and the hold slacks at FF"
    exit 1
}
set handle [open $out/report.json w]
puts -nonewline $handle $text
close $handle
