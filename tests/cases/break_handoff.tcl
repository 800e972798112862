# Usage: tclsh break_handoff.tcl VIEWS_DIR BROKEN_DIR FILE [PIN | SPARE]
# The broken folder links to every view but FILE. Given a PIN, FILE is the LEF, written again without that pin.
# Given a SPARE, FILE is spares.csv, written again with that spare one site (0.054 um) further east and without
# its last line.
lassign $argv views broken file pin
set views [file normalize $views]
file mkdir $broken
foreach path [glob -directory $views *] {
    if {[file tail $path] ni [list $file checks]} { file link -symbolic $broken/[file tail $path] $path }
}
if {$pin eq ""} exit

if {$file eq "spares.csv"} {
    set input [open $views/$file]
    set lines [split [string trim [read $input]] \n]
    close $input
    set output [open $broken/$file w]
    set moved 0
    foreach line [lrange $lines 0 end-1] {
        set fields [split $line ,]
        if {[lindex $fields 0] eq $pin} {
            lset fields 2 [format %.3f [expr {[lindex $fields 2] + 0.054}]]
            set line [join $fields ,]
            incr moved
        }
        puts $output $line
    }
    close $output
    puts "break_handoff: $pin moved by one site, [lindex [split [lindex $lines end] ,] 0] left out"
    if {$moved != 1} {
        puts stderr "break_handoff: no spare $pin above the last line of $views/$file"
        exit 1
    }
    exit
}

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
