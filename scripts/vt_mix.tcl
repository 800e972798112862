# Cells of one database by threshold flavour and by function. Fill, taps and decap are counted apart and stay out
# of the shares, as in scripts/check_vt.tcl.
set flavours {L LVT R RVT SL SLVT}
set hold_pattern {^hold[0-9]+$}

proc fail {message} {
    puts "FAIL vt_mix: $message"
    exit 1
}

foreach name {ANALYSIS_ODB OUT_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
if {![file exists $::env(ANALYSIS_ODB)]} { fail "$::env(ANALYSIS_ODB) is missing" }
file mkdir $::env(OUT_DIR)
read_db $::env(ANALYSIS_ODB)
set block [ord::get_db_block]

# Function of a cell. Buffers and inverters that drive a clock net belong to the tree, as do the builder's
# dummy loads (clkload), which drive nothing. Those named by repair_timing -hold are hold buffers, synthesis
# names its own _N_, and every other buffer or inverter was added by repair or scan stitching. Spare cells and
# their tie cells are a class of their own, and they count in the shares like any placed cell.
proc function {inst} {
    global hold_pattern
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} { return SRAM }
    if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $name]} { return tap }
    if {[string match FILLER* $name] || [$master getType] eq "CORE_SPACER"} { return fill }
    if {[string match DECAP* $name]} { return decap }
    if {[string match spare_* [$inst getName]]} { return spare }
    if {[string match ICG* $name]} { return "clock gate" }
    if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $name]} { return flop }
    if {[regexp {^(BUF|INV|HB)} $name]} {
        set output [$inst findITerm Y]
        if {[string match clkload* [$inst getName]]
                || ($output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK")} {
            return "clock tree"
        }
        if {[regexp $hold_pattern [$inst getName]]} { return "hold buffer" }
        if {[regexp {^_[0-9]+_$} [$inst getName]]} { return logic }
        return "repair buffer"
    }
    return logic
}

set apart {tap fill decap}
set by_function [dict create]
set by_flavour [dict create]
set table [dict create]
set unknown {}
foreach inst [$block getInsts] {
    set kind [function $inst]
    dict incr by_function $kind
    if {$kind in $apart || $kind eq "SRAM"} continue
    if {![regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> flavour]} {
        lappend unknown [[$inst getMaster] getName]
        continue
    }
    dict incr by_flavour $flavour
    dict incr table [list $kind $flavour]
}
if {[llength $unknown]} {
    fail "[llength $unknown] cells of no known flavour, [lindex [lsort -unique $unknown] 0] first"
}
set total [tcl::mathop::+ {*}[dict values $by_flavour]]
if {!$total} { fail "no standard cell in $::env(ANALYSIS_ODB)" }

set handle [open $::env(OUT_DIR)/vt_mix.txt w]
proc emit {args} {
    global handle
    puts $handle [join $args]
    puts [join $args]
}
emit "Cells of $::env(ANALYSIS_ODB) by flavour and function; fill, taps, decap and SRAMs are not in the shares"
emit ""
emit [format "%-16s %8s %8s" flavour cells share]
foreach {suffix label} $flavours {
    set count [expr {[dict exists $by_flavour $suffix] ? [dict get $by_flavour $suffix] : 0}]
    emit [format "%-16s %8d %7.2f%%" $label $count [expr {100.0 * $count / $total}]]
}
emit [format "%-16s %8d" all $total]

emit ""
emit [format "%-16s %8s %8s %8s %8s %8s" function cells share LVT RVT SLVT]
foreach kind {logic flop "clock gate" "clock tree" "hold buffer" "repair buffer" spare} {
    if {![dict exists $by_function $kind]} {
        emit [format "%-16s %8d" $kind 0]
        continue
    }
    set count [dict get $by_function $kind]
    set row [format "%-16s %8d %7.2f%%" $kind $count [expr {100.0 * $count / $total}]]
    foreach {suffix label} $flavours {
        append row [format " %8d" [expr {[dict exists $table [list $kind $suffix]] ? [dict get $table [list $kind $suffix]] : 0}]]
    }
    emit $row
}
emit ""
foreach kind [concat SRAM $apart] {
    emit [format "%-16s %8d" $kind [expr {[dict exists $by_function $kind] ? [dict get $by_function $kind] : 0}]]
}
close $handle
