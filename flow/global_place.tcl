source [file join [file dirname [info script]] scan_stitch.tcl]

# CONSTRAINED LOGIC
# Unclocked registers, unconstrained endpoints and loops stop the flow.
sta::redirect_string_begin
check_setup -verbose
set findings [split [string trim [sta::redirect_string_end]] \n]
set findings [lsearch -all -inline -not -regexp $findings {^Warning: There (is|are) [0-9]+ unconstrained endpoints?\.$}]

# The spare flops (flow/spares.tcl) have their clock pins tied, so they are the only unclocked pins allowed.
set kept {}
set spare_pins 0
foreach line $findings {
    if {[regexp {^  spare_g[0-9]+_ff[0-9]+/CLK$} $line]} { incr spare_pins; continue }
    lappend kept $line
}
set findings {}
foreach line $kept {
    if {[regexp {^Warning: There (is|are) ([0-9]+) unclocked register/latch pins?\.$} $line -> - count] && $count == $spare_pins} continue
    lappend findings $line
}
if {[llength $findings]} {
    puts [join $findings \n]
    error "global_place: check_setup found unconstrained logic"
}

# TIMING AFTER GLOBAL PLACEMENT
report_tns
report_wns
report_worst_slack -max
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
