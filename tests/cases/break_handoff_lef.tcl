# Usage: tclsh break_handoff_lef.tcl VIEWS_DIR BROKEN_DIR PIN
# The broken folder links to every view, and its LEF lacks one pin.
lassign $argv views broken pin
set views [file normalize $views]
file mkdir $broken
foreach path [glob -directory $views *] {
    if {[file tail $path] ni {tdmr_sova.lef checks}} { file link -symbolic $broken/[file tail $path] $path }
}

set input [open $views/tdmr_sova.lef]
set output [open $broken/tdmr_sova.lef w]
set skipping 0
set removed 0
foreach line [split [string trimright [read $input]] \n] {
    if {$line eq "  PIN $pin"} {
        set skipping 1
        incr removed
    }
    if {!$skipping} { puts $output $line }
    if {$skipping && $line eq "  END $pin"} { set skipping 0 }
}
close $input
close $output
if {$removed != 1} {
    puts stderr "break_handoff_lef: no pin $pin in $views/tdmr_sova.lef"
    exit 1
}
