# Static IR drop of each rail at TT, fed over the block pins on M9 as signoff/tdmr_sova.toml leaves it.
set supply 0.7

proc fail {message} {
    puts "FAIL ir_drop: $message"
    exit 1
}

foreach name {ANALYSIS_ODB PLATFORM_DIR OUT_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
if {![file exists $::env(ANALYSIS_ODB)]} { fail "$::env(ANALYSIS_ODB) is missing" }
set out $::env(OUT_DIR)
file mkdir $out
source [file join [file dirname [info script]] instance_power.tcl]
read_db $::env(ANALYSIS_ODB)
set block [ord::get_db_block]
if {[catch { instance_power $block $::env(PLATFORM_DIR) $out } result]} { fail $result }
lassign $result watts source sram_mw replaced

# M8 and M9 get the resistance that the final report gives them
source flow/final_report.tcl

foreach inst [$block getInsts] {
    psm::set_inst_power $inst [sta::cmd_scene] [dict get $watts [plain_name [$inst getName]]]
}
set total [tcl::mathop::+ {*}[dict values $watts]]

set rows {}
foreach {net volts} [list VDD $supply VSS 0.0] {
    if {[$block findNet $net] eq "NULL"} { fail "no net $net" }
    set_pdnsim_net_voltage -net $net -voltage $volts
    utl::teeStringBegin
    set failed [catch { analyze_power_grid -net $net -voltage_file $out/$net.voltage.csv } message]
    set report [utl::teeStringEnd]
    if {$failed} { fail "analyze_power_grid -net $net stopped: $message" }
    if {![regexp {Worstcase IR drop: *([-+0-9.eE]+) V} $report -> worst]
            || ![regexp {Average IR drop *: *([-+0-9.eE]+) V} $report -> average]} {
        fail "no IR drop figure in the report of $net: $report"
    }
    lappend rows [list $net [expr {$worst * 1e3}] [expr {100 * $worst / $supply}] [expr {$average * 1e3}]]
}

set handle [open $out/ir_drop.txt w]
proc emit {args} {
    global handle
    puts $handle [join $args]
    puts [join $args]
}
emit "Static IR drop of $::env(ANALYSIS_ODB) at TT, $supply V, fed over the block pins"
emit "Instance power from $source"
emit [format "Each SRAM counts %.1f mW in place of its Liberty figure, an estimate: the macro has no power data" $sram_mw]
emit [format "%.2f mW in all" [expr {$total * 1e3}]]
emit ""
emit [format "%-6s %14s %12s %16s" rail "worst drop mV" "% of supply" "average drop mV"]
foreach row $rows { emit [format "%-6s %14.2f %12.2f %16.2f" {*}$row] }
close $handle
