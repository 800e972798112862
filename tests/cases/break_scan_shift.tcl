lassign $argv source broken
set file [open $source]
set text [read $file]
close $file

# One pin of the first scan flop under a hierarchy prefix, tied to a constant
proc tie {text prefix pin value} {
    set start 0
    while {[regexp -start $start -indices -- {\n\s*SDFH\S+\s+\\(\S+)[^;]*;} $text statement name]} {
        set start [lindex $statement 1]
        if {![string match $prefix* [string range $text {*}$name]]} continue
        if {![regexp -indices -- "\\.$pin\\((\[^()\]*)\\)" [string range $text {*}$statement] -> net]} continue
        set first [expr {[lindex $statement 0] + [lindex $net 0]}]
        set last [expr {[lindex $statement 0] + [lindex $net 1]}]
        puts "break_scan_shift: [string range $text {*}$name] $pin tied to $value, was [string range $text $first $last]"
        return [string replace $text $first $last $value]
    }
    error "break_scan_shift: no scan flop under $prefix"
}

# A flop on the APB chain that loads its D input during shift
set text [tie $text u_apb. SE 1'b0]

# A flop on a fabric bus chain whose scan input no longer follows the flop before it
set text [tie $text u_fabric_bus. SI 1'b1]

set file [open $broken w]
puts -nonewline $file $text
close $file
