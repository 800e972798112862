foreach name {FINGERPRINT_ODB OUT_DIR} {
    if {![info exists ::env($name)]} {
        puts "FAIL base_fingerprint: $name is not set"
        exit 1
    }
}
if {![file readable $::env(FINGERPRINT_ODB)]} {
    puts "FAIL base_fingerprint: $::env(FINGERPRINT_ODB) is missing"
    exit 1
}
read_db $::env(FINGERPRINT_ODB)
set block [ord::get_db_block]

# INSTANCE LIST
# Every instance, fill and taps included, in database units, so that any change of the base layers shows.
set lines {}
foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    lappend lines [join [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]] " "]
}
if {![llength $lines]} {
    puts "FAIL base_fingerprint: $::env(FINGERPRINT_ODB) holds no instance"
    exit 1
}
file mkdir $::env(OUT_DIR)
set list_file [file join $::env(OUT_DIR) instances.txt]
set handle [open $list_file w]
fconfigure $handle -translation lf
puts $handle [join [lsort $lines] \n]
close $handle

set digest [lindex [exec sha256sum $list_file] 0]
set handle [open [file join $::env(OUT_DIR) fingerprint.txt] w]
puts $handle "$digest  instances.txt"
close $handle
puts "base_fingerprint: [llength $lines] instances of $::env(FINGERPRINT_ODB), sha256 $digest"

if {![info exists ::env(FINGERPRINT_REFERENCE)]} exit

# COMPARISON
# The name is the first field; master, x, y and orientation follow.
proc read_list {path} {
    if {![file readable $path]} {
        puts "FAIL base_fingerprint: $path is missing"
        exit 1
    }
    set handle [open $path]
    set entries [dict create]
    set number 0
    foreach line [split [string trimright [read $handle] \n] \n] {
        incr number
        if {[llength [split $line " "]] != 5} {
            puts "FAIL base_fingerprint: unparsed line $number in $path: $line"
            exit 1
        }
        dict set entries [lindex [split $line " "] 0] [lrange [split $line " "] 1 end]
    }
    close $handle
    return $entries
}

set reference [read_list $::env(FINGERPRINT_REFERENCE)]
set current [read_list $list_file]
set differences {}
dict for {name entry} $current {
    if {![dict exists $reference $name]} {
        lappend differences "only in $::env(FINGERPRINT_ODB): $name $entry"
    } elseif {[dict get $reference $name] ne $entry} {
        lappend differences "changed: $name $entry, reference [dict get $reference $name]"
    }
}
dict for {name entry} $reference {
    if {![dict exists $current $name]} { lappend differences "only in $::env(FINGERPRINT_REFERENCE): $name $entry" }
}

set handle [open [file join $::env(OUT_DIR) differences.txt] w]
puts $handle "# Instances of $::env(FINGERPRINT_ODB) against $::env(FINGERPRINT_REFERENCE), as name master x y orient."
if {[llength $differences]} { puts $handle [join $differences \n] }
close $handle
foreach line [lrange $differences 0 19] { puts "  $line" }
set count [llength $differences]
if {$count} {
    puts "FAIL base_fingerprint: $count [expr {$count == 1 ? "instance differs" : "instances differ"}],\
        listed in [file join $::env(OUT_DIR) differences.txt]"
    exit 1
}
puts "PASS base_fingerprint: same base layers, all [dict size $current] instances as in $::env(FINGERPRINT_REFERENCE)"
