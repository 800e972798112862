lassign $argv source broken
set input [open $source]
set output [open $broken w]
set done 0
while {[gets $input line] >= 0} {
    set fields [split $line \t]
    if {!$done && [string match fakeram* [lindex $fields 1]]} {
        lset fields 4 "n/a"
        set line [join $fields \t]
        puts "break_power_table: [lindex $fields 0] leakage_w set to n/a"
        set done 1
    }
    puts $output $line
}
close $input
close $output
if {!$done} { error "break_power_table: no SRAM row in $source" }
