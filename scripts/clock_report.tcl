# Clock trees of one database at SS and FF, by clock and branch, with the clock arrivals on the worst paths
# between pipeline units. Run by tclsh from the project's root; it runs openroad on itself once for each corner.
set clocks {det_clk fab_clk pclk}
set corners {SS FF}
set path_count 50

# Interfaces by register instance name; "macro" stands for the SRAMs
set interfaces {
    bmu_acs {u_bmu.* u_acs.*}
    acs_rex {u_acs.* u_rex.*}
    rex_output {u_rex.* u_output.*}
    sram_zone {macro u_zone_regs.*}
}

proc fail {message} {
    puts "FAIL clock_report: $message"
    exit 1
}

foreach name {CLOCK_ODB PLATFORM_DIR OUT_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set out $::env(OUT_DIR)
set platform $::env(PLATFORM_DIR)

if {[info exists ::env(REPORT_CORNER)]} {
    # CORNER SESSION
    set corner $::env(REPORT_CORNER)
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,SLVT}_${corner}_nldm_*.lib*] {
        read_liberty $lib
    }
    read_liberty $platform/lib/NLDM/fakeram_256x64.lib
    read_db $::env(CLOCK_ODB)
    set block [ord::get_db_block]

    # Routed wires go to OpenRCX, whose one rule set serves both corners, so the slow session extracts and the
    # fast one reads its SPEF. A tree-only database gets the tree stage's own estimate, clock wires on M5.
    set routed 0
    foreach net [$block getNets] {
        if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    if {$routed} {
        set parasitics "OpenRCX"
        if {$corner eq "SS"} {
            define_process_corner -ext_model_index 0 X
            extract_parasitics -ext_model_file $platform/rcx_patterns.rules
            write_spef $out/clock_report.spef
        }
        read_spef $out/clock_report.spef
    } elseif {[grt::have_routes]} {
        set parasitics "global routes"
        source $platform/setRC.tcl
        estimate_parasitics -global_routing
    } else {
        set parasitics "placement, clock wires on M5"
        source $platform/setRC.tcl
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
    }

    set ::clock_tree_built 1
    source constraints/func.sdc
    set_propagated_clock [all_clocks]

    set handle [open $out/$corner.tsv w]
    puts $handle [join [list parasitics $parasitics] \t]

    # Clock arrival of the rising edge, midway between early and late as the port budgets count it
    proc arrival {pin} {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} { return "" }
        return [format %.2f [expr {($early + $late) / 2.0}]]
    }

    # Names as the timer prints them, without the database's escapes
    proc plain {name} {
        return [string map {\\ {}} $name]
    }

    # Branch of a clock net: the clock gate that it hangs from, through buffers and inverters, or ungated
    set branches [dict create]
    proc branch {net} {
        global branches
        if {$net eq "NULL"} { return unconnected }
        set key [$net getName]
        if {[dict exists $branches $key]} { return [dict get $branches $key] }
        set result ungated
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set inputs {}
            foreach pin [$inst getITerms] {
                if {[$pin isInputSignal]} { lappend inputs $pin }
            }
            if {[string match ICG* [[$inst getMaster] getName]]} {
                set result [plain [$inst getName]]
            } elseif {[llength $inputs] == 1} {
                set result [branch [[lindex $inputs 0] getNet]]
            } else {
                set result "behind [plain [$inst getName]]"
            }
            break
        }
        dict set branches $key $result
        return $result
    }

    # Tie cell that holds a spare's clock pin, or nothing. Spare flops and clock gates (flow/spares.tcl) have
    # their clock pins tied, so no clock reaches them and they are listed apart from the trees.
    proc spare_tie {iterm} {
        if {![string match spare_* [[$iterm getInst] getName]] || [$iterm getNet] eq "NULL"} { return "" }
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} {
                return [[$other getInst] getName]
            }
        }
        return ""
    }

    # PORT REGISTERS
    # As flow/clock_tree_repair.tcl finds them, with scan_en low from the func mode
    set port_registers [dict create]
    foreach side {max min} {
        foreach end [find_timing_paths -from [all_inputs] -path_delay $side -group_path_count 100000 \
                -endpoint_path_count 1 -unique_paths_to_endpoint] {
            if {![[$end pin] is_top_level_port]} { dict set port_registers [get_full_name [[$end pin] instance]] 1 }
        }
        foreach end [find_timing_paths -to [all_outputs] -path_delay $side -group_path_count 100000 \
                -endpoint_path_count 1 -unique_paths_to_endpoint] {
            set start [get_property $end startpoint]
            if {![$start is_top_level_port]} { dict set port_registers [get_full_name [$start instance]] 1 }
        }
    }

    # REGISTER CLOCK PINS
    # One line a clock pin: kind, clock, branch, instance, arrival, port register or not
    set clocked [dict create]
    set cells [dict create]
    foreach clock $clocks {
        if {[get_clocks -quiet $clock] eq ""} {
            puts $handle [join [list error "the SDC defines no clock $clock"] \t]
            continue
        }
        foreach pin [all_registers -clock $clock -clock_pins] {
            set inst [$pin instance]
            set name [get_full_name $inst]
            set master [[sta::sta_to_db_inst $inst] getMaster]
            if {[string match ICG* [$master getName]]} continue
            dict set clocked [get_full_name $pin] 1
            set kind [expr {[$master isBlock] ? "macro" : "register"}]
            set iterm [sta::sta_to_db_pin $pin]
            set time [arrival $pin]
            set branch [branch [$iterm getNet]]
            dict set cells $name [list $kind $clock $branch $time $inst]
            puts $handle [join [list $kind $clock $branch $name $time [dict exists $port_registers $name]] \t]
        }
    }

    # A clock pin that no clock reaches is a branch that cannot be timed
    foreach pin [all_registers -clock_pins] {
        if {[string match ICG* [get_property [$pin instance] ref_name]]} continue
        if {[dict exists $clocked [get_full_name $pin]]} continue
        set iterm [sta::sta_to_db_pin $pin]
        set tie [spare_tie $iterm]
        if {$tie ne ""} {
            puts $handle [join [list spare flop [get_full_name $pin] $tie] \t]
        } else {
            puts $handle [join [list unclocked [get_full_name $pin] [branch [$iterm getNet]]] \t]
        }
    }

    # CLOCK GATES
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set tie [spare_tie [$inst findITerm CLK]]
        if {$tie ne ""} {
            puts $handle [join [list spare gate [$inst getName]/CLK $tie] \t]
            continue
        }
        set pin [get_pins [$inst getName]/CLK]
        set clock [lmap item [get_property $pin clocks] { get_name $item }]
        puts $handle [join [list gate [plain [$inst getName]] [join $clock ,] [arrival $pin] [branch [[$inst findITerm CLK] getNet]]] \t]
    }

    # INTERFACES
    # Worst setup path to each of the worst endpoints, with the arrivals at both clock pins
    dict for {interface sides} $interfaces {
        set groups {}
        foreach pattern $sides {
            set group {}
            dict for {name entry} $cells {
                if {$pattern eq "macro" ? [lindex $entry 0] eq "macro" : [string match $pattern $name]} {
                    lappend group [lindex $entry 4]
                }
            }
            lappend groups $group
        }
        if {![llength [lindex $groups 0]] || ![llength [lindex $groups 1]]} {
            puts $handle [join [list error "$interface: no register matches [join $sides { or }]"] \t]
            continue
        }
        set found 0
        foreach path_end [find_timing_paths -from [lindex $groups 0] -to [lindex $groups 1] -path_delay max \
                -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack] {
            if {$found == $path_count} break
            set start [get_full_name [[get_property $path_end startpoint] instance]]
            set end [get_full_name [[get_property $path_end endpoint] instance]]
            if {![dict exists $cells $start] || ![dict exists $cells $end]} continue
            lassign [dict get $cells $start] - - start_branch launch
            lassign [dict get $cells $end] - - end_branch capture
            if {$launch eq "" || $capture eq ""} {
                puts $handle [join [list error "$interface: no clock arrival on the path from $start to $end"] \t]
                continue
            }
            puts $handle [join [list path $interface $start $end $launch $capture \
                [format %.2f [get_property $path_end slack]] $start_branch $end_branch] \t]
            incr found
        }
        if {!$found} { puts $handle [join [list error "$interface: no setup path from [lindex $sides 0] to [lindex $sides 1]"] \t] }
    }
    close $handle
    exit 0
}

# DRIVER
foreach file [list $::env(CLOCK_ODB) $platform/setRC.tcl $platform/rcx_patterns.rules constraints/func.sdc] {
    if {![file exists $file]} { fail "$file is missing" }
}
file mkdir $out
file delete -force $out/clock_report.spef
set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
foreach corner $corners {
    file delete -force $out/$corner.tsv
    set ::env(REPORT_CORNER) $corner
    if {[catch { exec openroad -no_init -no_splash -threads $threads -exit [info script] > $out/$corner.log 2>@1 }]} {
        fail "the $corner session stopped, see $out/$corner.log"
    }
    if {![file exists $out/$corner.tsv]} { fail "the $corner session wrote no $out/$corner.tsv" }
}

# READ THE SESSIONS
set problems {}
foreach name {arrivals branch_of ports gates paths unclocked spares} { set $name [dict create] }
foreach corner $corners {
    set handle [open $out/$corner.tsv]
    set lines [split [string trim [read $handle]] \n]
    close $handle
    foreach line $lines {
        set fields [split $line \t]
        switch [lindex $fields 0] {
            parasitics { set parasitics($corner) [lindex $fields 1] }
            error { lappend problems "$corner: [lindex $fields 1]" }
            unclocked { dict lappend unclocked [list $corner [lindex $fields 2]] [lindex $fields 1] }
            spare { dict set spares [lindex $fields 1] [lindex $fields 2] [lindex $fields 3] }
            register - macro {
                lassign $fields kind clock branch name time port
                if {$time eq ""} {
                    lappend problems "$corner: $name has no clock arrival on $clock"
                    continue
                }
                dict set arrivals $corner $kind $clock $name $time
                dict set branch_of $kind $clock $name $branch
                if {$port} { dict set ports $clock $name 1 }
            }
            gate {
                lassign $fields - name clock time parent
                dict set gates $name [list $clock $parent]
                if {$time eq ""} { lappend problems "$corner: clock gate $name has no clock arrival" }
            }
            path {
                lassign $fields - interface start end launch capture slack start_branch end_branch
                dict lappend paths [list $corner $interface] [list $launch $capture $slack $start_branch $end_branch]
            }
            default { fail "unparsed line in $out/$corner.tsv: $line" }
        }
    }
    if {![info exists parasitics($corner)]} { fail "$out/$corner.tsv names no parasitics" }
}
dict for {key pins} $unclocked {
    lassign $key corner branch
    switch $branch {
        unconnected { set place "on no net" }
        ungated { set place "on the ungated tree" }
        default { set place "under $branch" }
    }
    set count [expr {[llength $pins] == 1 ? "1 clock pin" : "[llength $pins] clock pins"}]
    lappend problems "$corner: no clock reaches $count $place, [lindex $pins 0] first"
}

proc stats {values} {
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    return [list [llength $values] [lindex $sorted 0] $mean [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}

# Arrivals of a set of clock pins at a corner, by kind and name
proc times {corner kind clock names} {
    global arrivals
    lmap name $names {
        if {![dict exists $arrivals $corner $kind $clock $name]} continue
        dict get $arrivals $corner $kind $clock $name
    }
}

# BRANCHES
# {clock {row {kind names}}}: ungated, each gate, the SRAM pins, the port registers and all registers
set rows [dict create]
foreach clock $clocks {
    if {![dict exists $branch_of register $clock]} {
        lappend problems "no register clock pin on $clock"
        continue
    }
    set members [dict create]
    dict for {name branch} [dict get $branch_of register $clock] { dict lappend members $branch $name }
    if {[dict exists $members ungated]} { dict set rows $clock ungated [list register [dict get $members ungated]] }
    foreach branch [lsort [dict keys $members]] {
        if {$branch ne "ungated"} { dict set rows $clock $branch [list register [dict get $members $branch]] }
    }
    if {[dict exists $branch_of macro $clock]} {
        dict set rows $clock "SRAM clock pins" [list macro [dict keys [dict get $branch_of macro $clock]]]
    }
    if {[dict exists $ports $clock]} {
        dict set rows $clock "port registers" [list register [dict keys [dict get $ports $clock]]]
    } else {
        lappend problems "no port register on $clock"
    }
    dict set rows $clock "all registers" [list register [dict keys [dict get $branch_of register $clock]]]
}

# Every clock gate must lead to registers, its own or those of a gate behind it, and the SRAMs must all be clocked
set leading [dict create]
dict for {name entry} $gates {
    lassign $entry clock parent
    if {$clock eq "" || ![dict exists $rows $clock $name]} continue
    while {[dict exists $gates $name] && ![dict exists $leading $name]} {
        dict set leading $name 1
        set name [lindex [dict get $gates $name] 1]
    }
}
dict for {name entry} $gates {
    if {![dict exists $leading $name]} { lappend problems "clock gate $name clocks no register" }
}
if {![dict exists $branch_of macro]} { lappend problems "no SRAM clock pin is clocked" }

# Each row's figures at each corner: count, min, mean, max, skew
set figures [dict create]
dict for {clock entries} $rows {
    dict for {row entry} $entries {
        lassign $entry kind names
        foreach corner $corners {
            set values [times $corner $kind $clock $names]
            if {[llength $values] != [llength $names]} {
                lappend problems "$corner: $clock $row lacks [expr {[llength $names] - [llength $values]}] arrivals"
            }
            if {[llength $values]} { dict set figures $clock $row $corner [stats $values] }
        }
    }
}

# PORT REGISTER OFFSETS
# From the mean of all registers of the clock, SRAMs left out as in the port budgets
set offsets [dict create]
dict for {clock names} $ports {
    foreach corner $corners {
        if {![dict exists $figures $clock "all registers" $corner]} continue
        set mean [lindex [dict get $figures $clock "all registers" $corner] 2]
        foreach name [dict keys $names] {
            if {![dict exists $arrivals $corner register $clock $name]} continue
            dict set offsets $clock $name $corner [expr {[dict get $arrivals $corner register $clock $name] - $mean}]
        }
    }
}

# INTERFACE ARRIVALS
dict for {interface sides} $interfaces {
    foreach corner $corners {
        if {![dict exists $paths [list $corner $interface]]} {
            lappend problems "$corner: no paths on $interface"
        }
    }
}

# TABLE AND CSV
set text [open $out/clock_report.txt w]
set csv [open $out/clock_report.csv w]
puts $csv [join {section clock name corner count min_ps mean_ps max_ps skew_ps offset_ps launch_ps capture_ps worst_slack_ps} ,]
proc emit {args} {
    global text
    puts $text [join $args]
    puts [join $args]
}

emit "Clock trees of $::env(CLOCK_ODB)"
foreach corner $corners { emit "$corner: parasitics from $parasitics($corner)" }
emit "Arrivals of the rising edge in ps, midway between early and late; SRAM pins are not in the clock's mean."
if {[dict size $spares]} {
    set counts [lmap kind {flop gate} { expr {[dict exists $spares $kind] ? [dict size [dict get $spares $kind]] : 0} }]
    emit [format "%d spare flops and %d spare clock gates have their clock pins on tie cells, and no figure counts them." {*}$counts]
}

dict for {clock entries} $rows {
    emit ""
    emit [format "%-44s %6s | %s | %s" $clock pins {*}[lmap corner $corners { format "%-3s %6s %6s %6s %6s" $corner min mean max skew }]]
    dict for {row entry} $entries {
        set cells_text {}
        set count 0
        foreach corner $corners {
            if {[dict exists $figures $clock $row $corner]} {
                lassign [dict get $figures $clock $row $corner] count low mean high skew
                lappend cells_text [format "%-3s %6.1f %6.1f %6.1f %6.1f" "" $low $mean $high $skew]
                set section [expr {$row in {ungated "SRAM clock pins" "port registers" "all registers"} ? \
                    [string map {" " _} $row] : "gate"}]
                puts $csv [join [list $section $clock $row $corner $count [format %.1f $low] [format %.1f $mean] \
                    [format %.1f $high] [format %.1f $skew] {} {} {} {}] ,]
            } else {
                lappend cells_text [format "%30s" "not computed"]
            }
        }
        emit [format "%-44s %6d | %s | %s" $row $count {*}$cells_text]
    }
}

emit ""
emit "Port register offsets from the mean of all registers of their clock, in ps"
emit [format "%-8s %6s  %-64s %8s  %-64s %8s" clock count "worst at SS" offset "worst at FF" offset]
dict for {clock entries} $offsets {
    set line [list $clock [dict size $entries]]
    foreach corner $corners {
        set worst ""
        dict for {name values} $entries {
            if {![dict exists $values $corner]} continue
            set value [dict get $values $corner]
            if {$worst eq "" || abs($value) > abs([lindex $worst 1])} { set worst [list $name $value] }
        }
        lappend line {*}$worst
        puts $csv [join [list port_worst $clock [lindex $worst 0] $corner {} {} {} {} {} [format %.1f [lindex $worst 1]] {} {} {}] ,]
    }
    emit [format "%-8s %6d  %-64s %+8.1f  %-64s %+8.1f" {*}$line]
    dict for {name values} $entries {
        foreach corner $corners {
            if {[dict exists $values $corner]} {
                puts $csv [join [list port_register $clock $name $corner {} {} {} {} {} [format %.1f [dict get $values $corner]] {} {} {}] ,]
            }
        }
    }
}

emit ""
emit "Worst $path_count setup paths between units (worst path to each endpoint), clock arrivals in ps"
emit [format "%-11s | %s | %s" interface {*}[lmap corner $corners { format "%-3s %5s %7s %7s %7s %7s" $corner paths launch capture late slack }]]
set branch_lines {}
dict for {interface sides} $interfaces {
    set cells_text {}
    foreach corner $corners {
        if {![dict exists $paths [list $corner $interface]]} {
            lappend cells_text [format "%41s" "not computed"]
            continue
        }
        set entries [dict get $paths [list $corner $interface]]
        set launch [lindex [stats [lmap entry $entries { lindex $entry 0 }]] 2]
        set capture [lindex [stats [lmap entry $entries { lindex $entry 1 }]] 2]
        set slack [lindex [stats [lmap entry $entries { lindex $entry 2 }]] 1]
        lappend cells_text [format "%-3s %5d %7.1f %7.1f %+7.1f %7.1f" "" [llength $entries] $launch $capture [expr {$launch - $capture}] $slack]
        puts $csv [join [list interface det_clk $interface $corner [llength $entries] {} {} {} {} {} \
            [format %.1f $launch] [format %.1f $capture] [format %.1f $slack]] ,]

        # Branches that launch and capture most of the paths
        foreach column {3 4} label {launch capture} {
            set tally [dict create]
            foreach entry $entries { dict incr tally [lindex $entry $column] }
            set ranked [lsort -integer -decreasing -stride 2 -index 1 $tally]
            lappend branch_lines [format "%-11s %s %-7s %s" $interface $corner $label \
                [join [lmap {name count} [lrange $ranked 0 5] { expr {"$name $count"} }] ", "]]
        }
    }
    emit [format "%-11s | %s | %s" $interface {*}$cells_text]
}
emit "late: mean launch less mean capture arrival"
emit ""
emit "Branches of those paths, with their path counts"
foreach line $branch_lines { emit $line }
close $csv

# FULL PORT REGISTER LIST
puts $text ""
puts $text "Port registers by offset, in ps"
dict for {clock entries} $offsets {
    set ranked [lsort -real -decreasing -index 1 [lmap {name values} $entries {
        list $name [tcl::mathfunc::max {*}[lmap corner $corners {
            expr {[dict exists $values $corner] ? abs([dict get $values $corner]) : 0}
        }]] $values
    }]]
    foreach entry $ranked {
        lassign $entry name - values
        puts $text [format "%-8s %-60s %s" $clock $name [join [lmap corner $corners {
            expr {[dict exists $values $corner] ? [format "%s %+7.1f" $corner [dict get $values $corner]] : "$corner -"}
        }] "  "]]
    }
}
close $text

if {[llength $problems]} {
    foreach problem $problems { puts "FAIL clock_report: $problem" }
    exit 1
}
puts "PASS clock_report: every branch, port register and interface computed at [join $corners { and }], see $out"
