# Power at TT by clock domain and by unit.
proc fail {message} {
    puts "FAIL power_split: $message"
    exit 1
}

foreach name {ANALYSIS_ODB PLATFORM_DIR OUT_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
if {![file exists $::env(ANALYSIS_ODB)]} { fail "$::env(ANALYSIS_ODB) is missing" }
file mkdir $::env(OUT_DIR)
source [file join [file dirname [info script]] instance_power.tcl]
read_db $::env(ANALYSIS_ODB)
set block [ord::get_db_block]
if {[catch { instance_power $block $::env(PLATFORM_DIR) $::env(OUT_DIR) } result]} { fail $result }
lassign $result watts source sram_mw replaced

# CLOCK ROOTS
# The port at the root of a clock net, through buffers, inverters and clock gates
set roots [dict create]
proc clock_root {net} {
    global roots
    if {$net eq "NULL"} { return "" }
    set key [$net getName]
    if {[dict exists $roots $key]} { return [dict get $roots $key] }
    dict set roots $key ""
    set result ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { set result [$bterm getName] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set result [clock_root [[$inst findITerm CLK] getNet]]
        } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            set result [clock_root [[$inst findITerm A] getNet]]
        }
    }
    dict set roots $key $result
    return $result
}

proc unit {name} {
    set first [lindex [split $name .] 0]
    return [expr {[string match u_* $first] ? $first : ""}]
}

proc clock_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { return $iterm }
    }
    return ""
}

# REGISTERS, SRAMS AND THE CLOCK NETWORK
# Each keeps its own unit, and its domain is the root of its clock. Dummy loads and cells on clock nets go to
# "clock tree" in the unit table. Spare cells, their tie cells included, have no clock and drive no logic of the
# design, so they are "spare" in both tables.
set domain [dict create]
set owner [dict create]
set registers {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        dict set owner [$inst getName] spare
        dict set domain [$inst getName] spare
        continue
    }
    set master [$inst getMaster]
    set name [$master getName]
    set sequential [expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $name]}]
    set output [$inst findITerm Y]
    set on_clock [expr {[string match clkload* [$inst getName]] || [string match ICG* $name]
        || ($output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK")}]
    if {!$sequential && !$on_clock} continue
    set pin [clock_pin $inst]
    set root [expr {$pin eq "" ? "" : [clock_root [$pin getNet]]}]
    if {$root eq ""} { fail "no clock root for [$inst getName]" }
    dict set domain [$inst getName] $root
    if {$sequential} {
        dict set owner [$inst getName] [expr {[$master isBlock] ? "u_table" : [unit [$inst getName]]}]
        lappend registers $inst
    } elseif {[string match ICG* $name]} {
        dict set owner [$inst getName] [unit [$inst getName]]
        lappend registers $inst
    } else {
        dict set owner [$inst getName] "clock tree"
    }
}

# LOGIC
# A cell without a register's name belongs to the first register or clock gate, by name, whose fan-in reaches
# it, then to the first whose fan-out reaches it. The walk stops at registers, SRAMs, clock nets and ports.
proc spread {start direction} {
    global owner domain
    set unit [dict get $owner [$start getName]]
    set root [dict get $domain [$start getName]]
    set queue {}
    foreach iterm [$start getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND CLOCK}} continue
        if {$direction eq "in" ? [$iterm isInputSignal] : [$iterm isOutputSignal]} { lappend queue [$iterm getNet] }
    }
    for {set index 0} {$index < [llength $queue]} {incr index} {
        set net [lindex $queue $index]
        foreach iterm [$net getITerms] {
            if {$direction eq "in" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[dict exists $owner [$inst getName]]} continue
            dict set owner [$inst getName] $unit
            dict set domain [$inst getName] $root
            foreach other [$inst getITerms] {
                if {[$other getNet] eq "NULL" || [[$other getNet] getSigType] in {POWER GROUND CLOCK}} continue
                if {$direction eq "in" ? [$other isInputSignal] : [$other isOutputSignal]} { lappend queue [$other getNet] }
            }
        }
    }
}
set registers [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $registers]
foreach direction {in out} {
    foreach inst $registers { spread $inst $direction }
}

# A walk stops at cells that an earlier one took, so chains behind them (scan outputs) take their driver's owner
set left [lmap inst [$block getInsts] { if {[dict exists $owner [$inst getName]]} continue; set inst }]
while {1} {
    set taken 0
    foreach inst $left {
        if {[dict exists $owner [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach driver [[$iterm getNet] getITerms] {
                set name [[$driver getInst] getName]
                if {![$driver isOutputSignal] || ![dict exists $owner $name]} continue
                dict set owner [$inst getName] [dict get $owner $name]
                dict set domain [$inst getName] [dict get $domain $name]
                incr taken
                break
            }
            if {[dict exists $owner [$inst getName]]} break
        }
    }
    if {!$taken} break
}

# TABLES
# The clock domain of every instance also goes to power_domains.tsv, for the block's power table at the chip level.
set domains [open $::env(OUT_DIR)/power_domains.tsv w]
puts $domains "instance\tdomain"
set by_domain [dict create]
set by_unit [dict create]
set total 0.0
set unowned {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set power [dict get $watts [plain_name $name]]
    set total [expr {$total + $power}]
    set master [$inst getMaster]
    if {[dict exists $owner $name]} {
        set unit [dict get $owner $name]
        set root [dict get $domain $name]
    } elseif {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP} || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        set unit "fill, taps, decap"
        set root none
    } elseif {[regexp {^TIE} [$master getName]]} {
        set unit "tie cells"
        set root none
    } else {
        set unit unattributed
        set root none
        if {$power > 0} { lappend unowned "$name ([$master getName])" }
    }
    if {$unit eq ""} { set unit top }
    puts $domains "[plain_name $name]\t$root"
    dict set by_domain $root [expr {([dict exists $by_domain $root] ? [dict get $by_domain $root] : 0.0) + $power}]
    dict set by_unit $unit [expr {([dict exists $by_unit $unit] ? [dict get $by_unit $unit] : 0.0) + $power}]
}
close $domains
if {$total <= 0} { fail "the instances draw no power" }

set handle [open $::env(OUT_DIR)/power_split.txt w]
proc emit {args} {
    global handle
    puts $handle [join $args]
    puts [join $args]
}
emit "Power of $::env(ANALYSIS_ODB) at TT from $source"
set srams [llength [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]]
emit [format "Each of the %d SRAMs counts %.1f mW, an estimate: the macro has no power data, and its Liberty gives %.2f mW." \
    $srams $sram_mw [expr {$replaced * 1e3 / $srams}]]
emit [format "Total %.2f mW" [expr {$total * 1e3}]]
emit ""
emit [format "%-24s %10s %7s" "clock domain" mW share]
foreach root [lsort [dict keys $by_domain]] {
    set power [dict get $by_domain $root]
    emit [format "%-24s %10.3f %6.1f%%" $root [expr {$power * 1e3}] [expr {100 * $power / $total}]]
}
emit ""
emit [format "%-24s %10s %7s" unit mW share]
foreach unit [lsort [dict keys $by_unit]] {
    set power [dict get $by_unit $unit]
    emit [format "%-24s %10.3f %6.1f%%" $unit [expr {$power * 1e3}] [expr {100 * $power / $total}]]
}
set hold_power 0.0
set hold_count 0
foreach inst [$block getInsts] {
    if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
    set hold_power [expr {$hold_power + [dict get $watts [plain_name [$inst getName]]]}]
    incr hold_count
}
emit ""
emit [format "The units include %d hold buffers, which draw %.3f mW." $hold_count [expr {$hold_power * 1e3}]]
close $handle
if {[llength $unowned]} { fail "[llength $unowned] cells that draw power reach no register: [join [lrange $unowned 0 9] {, }]" }
