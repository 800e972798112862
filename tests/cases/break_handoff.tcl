# Usage: tclsh break_handoff.tcl VIEWS_DIR BROKEN_DIR FILE [PIN]
# The broken folder links to every view but FILE. Given a PIN, FILE is the LEF, written again without that pin.
lassign $argv views broken file pin
set views [file normalize $views]
file mkdir $broken
foreach path [glob -directory $views *] {
    if {[file tail $path] ni [list $file checks]} { file link -symbolic $broken/[file tail $path] $path }
}
if {$pin eq ""} exit

set input [open $views/$file]
set output [open $broken/$file w]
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
    puts stderr "break_handoff: no pin $pin in $views/$file"
    exit 1
}
