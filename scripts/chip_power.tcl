proc fail {message} {
    puts "FAIL chip_power: $message"
    exit 1
}

proc plain_name {name} {
    return [string map {\\ {}} $name]
}

proc add {key column value} {
    global sums
    dict set sums $key $column [expr {([dict exists $sums $key $column] ? [dict get $sums $key $column] : 0.0) + $value}]
}

# INPUTS
foreach name {ANALYSIS_ODB PLATFORM_DIR OUT_DIR POWER_TABLE POWER_DOMAINS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set limits signoff/tdmr_sova.limits.toml
foreach file [list $::env(ANALYSIS_ODB) $::env(POWER_TABLE) $::env(POWER_DOMAINS) $limits] {
    if {![file exists $file]} { fail "$file is missing" }
}

# MACRO POWER OF THE LIMITS
set handle [open $limits]
set text [read $handle]
close $handle
if {![regexp -line {^macro_mw\.fakeram_256x64\s*=\s*([0-9.]+)\s*$} $text -> sram_mw]} {
    fail "$limits gives no macro_mw.fakeram_256x64"
}

# WORKLOAD TABLE AT TT
set table $::env(POWER_TABLE)
set handle [open $table]
set header [gets $handle]
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    fail "$table has the header '$header'"
}
set workload [dict create]
set number 1
while {[gets $handle line] >= 0} {
    incr number
    set fields [split $line \t]
    if {[llength $fields] != 6} { fail "unparsed line $number in $table: $line" }
    # A plain number, since Tcl also takes NaN and Inf as doubles
    foreach value [lrange $fields 2 5] {
        if {![regexp {^-?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$} $value]} { fail "unparsed line $number in $table: $line" }
    }
    dict set workload [lindex $fields 0] [lrange $fields 1 4]
}
close $handle

# CLOCK DOMAINS FROM POWER_SPLIT.TCL
set handle [open $::env(POWER_DOMAINS)]
set header [gets $handle]
if {$header ne "instance\tdomain"} { fail "$::env(POWER_DOMAINS) has the header '$header'" }
set domain_of [dict create]
set number 1
while {[gets $handle line] >= 0} {
    incr number
    set fields [split $line \t]
    if {[llength $fields] != 2 || ![regexp {^\w+$} [lindex $fields 1]]} {
        fail "unparsed line $number in $::env(POWER_DOMAINS): $line"
    }
    dict set domain_of {*}$fields
}
close $handle

# FF LIBRARIES
# Leakage only, so no parasitics or constraints are read. The SRAM has no FF model and is left unlinked.
set libraries [glob -nocomplain $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,SLVT}_FF_nldm_*.lib*]
if {[llength $libraries] != 10} { fail "expected 10 FF libraries in $::env(PLATFORM_DIR)/lib/NLDM, found [llength $libraries]" }
foreach library $libraries {
    read_liberty $library
}
read_db $::env(ANALYSIS_ODB)

set macros {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master isBlock]} { lappend macros [$master getName] }
    }
}

# SUMS BY DOMAIN
set sums [dict create]
set missing {}
set unmodelled {}
set srams 0
set count 0
foreach inst [get_cells *] {
    incr count
    set name [plain_name [get_full_name $inst]]
    if {![dict exists $workload $name] || ![dict exists $domain_of $name]} {
        lappend missing $name
        continue
    }
    lassign [dict get $workload $name] cell internal switching leakage
    if {$cell in $macros} {
        incr srams
        add sram liberty [expr {$internal + $switching + $leakage}]
        continue
    }
    if {[$inst liberty_cell] eq "NULL"} {
        if {$internal + $switching + $leakage > 0} { lappend unmodelled "$name ($cell)" }
        continue
    }
    set key [dict get $domain_of $name]
    add $key dynamic [expr {$internal + $switching}]
    add $key leakage $leakage
    add $key leakage_ff [lindex [sta::instance_power $inst [sta::cmd_scene]] 2]
}
if {[llength $missing]} { fail "[llength $missing] instances are missing from the workload or domain table, [lindex $missing 0] first" }
if {$count != [dict size $workload]} { fail "the workload table has [dict size $workload] instances and the database $count" }
if {[llength $unmodelled]} { fail "[llength $unmodelled] cells draw power at TT but have no FF model, [lindex $unmodelled 0] first" }
if {$srams == 0} { fail "no SRAM in $::env(ANALYSIS_ODB)" }

# TABLE
file mkdir $::env(OUT_DIR)
set handle [open $::env(OUT_DIR)/chip_power.txt w]
proc emit {args} {
    global handle
    puts $handle [join $args]
    puts [join $args]
}
set row "%-18s %12s %12s %12s %12s"
proc emit_figures {name figures} {
    global row
    dict with figures {
        emit [format $row $name [format %.3f [expr {$dynamic * 1e3}]] [format %.4f [expr {$leakage * 1e3}]] \
            [format %.4f [expr {$leakage_ff * 1e3}]] [format %.3f [expr {($dynamic + $leakage) * 1e3}]]]
    }
}
emit "Power of $::env(ANALYSIS_ODB) in mW"
emit "TT: the workload table $table"
emit "FF: leakage from the FF libraries, with default state probabilities"
emit "Each of the $srams SRAMs counts $sram_mw mW in all at TT and FF, an estimate: the macro has no power data."
emit ""
emit [format $row domain dynamic_TT leakage_TT leakage_FF total_TT]
set zero {dynamic 0.0 leakage 0.0 leakage_ff 0.0}
set totals $zero
foreach key [lsort [lsearch -all -inline -not [dict keys $sums] sram]] {
    set figures [dict merge $zero [dict get $sums $key]]
    emit_figures $key $figures
    dict for {column value} $figures {
        dict set totals $column [expr {[dict get $totals $column] + $value}]
    }
}
emit_figures cells $totals
set cells [expr {([dict get $totals dynamic] + [dict get $totals leakage]) * 1e3}]
set sram_total [expr {$srams * $sram_mw}]
emit [format $row "SRAMs (estimate)" "not split" "not split" "not split" [format %.3f $sram_total]]
emit [format $row block - - - [format %.3f [expr {$cells + $sram_total}]]]
emit ""

# SIGNOFF'S COUNT
# signoff adds the macro power of the limits to the figure that the SRAM's Liberty gives on the same workload.
set liberty [expr {[dict get $sums sram liberty] * 1e3}]
emit [format "The same table counted as signoff does: cells %.3f, SRAM Liberty %.3f, %d x %s mW, %.3f mW in all." \
    $cells $liberty $srams $sram_mw [expr {$cells + $liberty + $sram_total}]]
close $handle
