# Usage: tclsh handoff_plain_model.tcl VIEWS_DIR BROKEN_DIR CORNER
# The broken folder links to every view, but the late and early models of CORNER are both the plain
# write_timing_model output that scripts/handoff_views.tcl keeps in calibration/, without its derates and with one
# clock-to-output table per output.
lassign $argv views broken corner
set views [file normalize $views]
set lower [string tolower $corner]
set plain $views/calibration/tdmr_sova_${lower}_uncalibrated.lib
if {![file exists $plain]} {
    puts stderr "handoff_plain_model: no $plain"
    exit 1
}
file mkdir $broken
set replaced [list tdmr_sova_${lower}_late.lib tdmr_sova_${lower}_early.lib]
foreach path [glob -directory $views *] {
    if {[file tail $path] ni [concat $replaced checks]} { file link -symbolic $broken/[file tail $path] $path }
}

set handle [open $plain]
set text [read $handle]
close $handle
foreach file $replaced {
    set library [file rootname $file]
    if {![regsub -line {^library \(\S+\) \{$} $text "library ($library) \{" named]} {
        puts stderr "handoff_plain_model: no library line in $plain"
        exit 1
    }
    set handle [open $broken/$file w]
    puts -nonewline $handle $named
    close $handle
}
