# Reads the hand-off views back as chip integration would, each tool in a fresh session. Run by tclsh from the
# project's root with HANDOFF_DIR (the views), PLATFORM_DIR and, for the spare list, FINAL_ODB; CHECKS may name a
# subset of the checks below. scripts/handoff_views.tcl also runs its budget session on the uncalibrated models.
set design tdmr_sova
set corners {SS FF}
set all_checks {files netlist lef sdc budgets clock_to_output gds spares}
set modes {func shift}
set libraries {}
foreach corner $corners {
    foreach view {late early} { lappend libraries ${design}_[string tolower $corner]_$view }
}

proc fail {message} {
    puts "FAIL handoff: $message"
    exit 1
}

foreach name {HANDOFF_DIR PLATFORM_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set views [file normalize $::env(HANDOFF_DIR)]
set platform $::env(PLATFORM_DIR)
set out $views/checks

# Standard cell and SRAM libraries of one corner
proc read_libraries {corner {groups {AO INVBUF OA SEQ SIMPLE}}} {
    global platform
    foreach group $groups {
        foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_{LVT,SLVT}_${corner}_nldm_*.lib*] {
            read_liberty $lib
        }
    }
    read_liberty $platform/lib/NLDM/fakeram_256x64.lib
}

proc read_table {file} {
    set handle [open $file]
    set rows [lmap line [split [string trim [read $handle]] \n] { split $line \t }]
    close $handle
    return $rows
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

# Worst slack and arrival at each port, max or min: paths from an input, paths to an output
proc port_timing {side handle} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
    }
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in $clock_ports} continue
        set direction [get_property $port direction]
        if {$direction eq "input"} {
            set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
        } else {
            set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
        }
        if {![llength $ends]} continue
        set end [lindex $ends 0]
        set slack [get_property $end slack]
        if {![string is double -strict $slack] || abs($slack) > 1e6} continue
        set arrival [sta::time_sta_ui [$end data_arrival_time]]
        puts $handle [join [list $name $direction $side [format %.2f $slack] [format %.2f $arrival]] \t]
    }
}

if {[info exists ::env(HANDOFF_SESSION)]} {
    set session $::env(HANDOFF_SESSION)

    if {$session eq "netlist"} {
        # NETLIST, LIBERTY AND SPEF
        read_libraries SS
        read_verilog $views/$design.v
        link_design $design
        set handle [open $out/ports.tsv w]
        foreach port [get_ports *] {
            puts $handle [join [list [get_full_name $port] [get_property $port direction]] \t]
        }
        close $handle

        foreach library $libraries {
            read_liberty $views/$library.lib
            set handle [open $out/liberty_$library.tsv w]
            foreach pin [get_lib_pins $library/$design/*] {
                puts $handle [join [list [get_full_name $pin] [get_property $pin direction]] \t]
            }
            close $handle
        }

        # Unannotated drivers, each with its load count: an unread input has no wire to extract
        read_spef $views/$design.spef
        sta::redirect_file_begin $out/spef_annotation.txt
        report_parasitic_annotation -report_unannotated
        sta::redirect_file_end
        set handle [open $out/spef_annotation.txt]
        set report [read $handle]
        close $handle
        set handle [open $out/spef_unannotated.tsv w]
        set section ""
        foreach line [split $report \n] {
            if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} continue
            if {$section eq "" || [string trim $line] eq ""} continue
            set name [string trim $line]
            set nets [expr {[get_ports -quiet $name] ne "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects [get_pins -quiet $name]]}]
            set loads 0
            foreach net $nets {
                foreach pin [get_pins -quiet -of_objects $net] {
                    if {[get_property $pin direction] eq "input"} { incr loads }
                }
                foreach other [get_ports -quiet -of_objects $net] {
                    if {[get_property $other direction] eq "output"} { incr loads }
                }
            }
            puts $handle [join [list [lindex $section 0] $name $loads] \t]
        }
        close $handle
        exit 0
    }

    if {$session eq "lef"} {
        # LEF AGAINST THE NETLIST
        read_lef $platform/lef/asap7_tech_1x_201209.lef
        foreach lef [glob $platform/lef/asap7sc7p5t_28_{L,SL}_1x_*.lef] { read_lef $lef }
        read_lef $platform/lef/fakeram_256x64.lef
        read_verilog $views/$design.v
        link_design $design
        set ports [dict create]
        foreach bterm [[ord::get_db_block] getBTerms] {
            dict set ports [$bterm getName] [string tolower [$bterm getIoType]]
        }

        read_lef $views/$design.lef
        set master ""
        foreach lib [[ord::get_db] getLibs] {
            set found [$lib findMaster $design]
            if {$found ne "NULL"} { set master $found }
        }
        set handle [open $out/lef.tsv w]
        if {$master eq ""} {
            puts $handle "error\tno macro $design in $views/$design.lef"
            close $handle
            exit 0
        }
        set width [ord::dbu_to_microns [$master getWidth]]
        set height [ord::dbu_to_microns [$master getHeight]]
        puts $handle [join [list size $width $height [$master getType]] \t]

        # One line a pin: name, direction, use, netlist direction, edge and layer of each shape
        set width_dbu [$master getWidth]
        set height_dbu [$master getHeight]
        foreach mterm [$master getMTerms] {
            set name [$mterm getName]
            set shapes {}
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    set layer [[$box getTechLayer] getName]
                    set edges {}
                    if {[$box xMin] <= 0} { lappend edges west }
                    if {[$box xMax] >= $width_dbu} { lappend edges east }
                    if {[$box yMin] <= 0} { lappend edges south }
                    if {[$box yMax] >= $height_dbu} { lappend edges north }
                    lappend shapes "$layer:[expr {[llength $edges] ? [join $edges +] : {inside}}]"
                }
            }
            set netlist [expr {[dict exists $ports $name] ? [dict get $ports $name] : "none"}]
            puts $handle [join [list pin $name [string tolower [$mterm getIoType]] [string tolower [$mterm getSigType]] \
                $netlist [join $shapes " "]] \t]
        }
        dict for {name direction} $ports {
            if {[$master findMTerm $name] eq "NULL"} { puts $handle [join [list missing $name $direction] \t] }
        }

        # Obstructions: the part of the outline that each layer's boxes cover
        set covered [dict create]
        foreach box [$master getObstructions] {
            set layer [[$box getTechLayer] getName]
            set area [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
            dict set covered $layer [expr {[dict exists $covered $layer] ? [dict get $covered $layer] + $area : $area}]
        }
        dict for {layer area} $covered {
            puts $handle [join [list obstruction $layer [format %.4f [expr {$area / (double($width_dbu) * $height_dbu)}]]] \t]
        }
        close $handle
        exit 0
    }

    if {$session eq "spares"} {
        # SPARE CELLS OF THE FINAL DATABASE
        read_db $::env(FINAL_ODB)
        set block [ord::get_db_block]
        set handle [open $out/spares_database.tsv w]
        puts $handle [join [list dbu [$block getDbUnitsPerMicron]] \t]
        foreach inst [$block getInsts] {
            if {![string match spare_* [$inst getName]]} continue
            puts $handle [join [list spare [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] \t]
        }
        close $handle
        exit 0
    }

    if {[string match sdc_* $session]} {
        # MODE CONSTRAINTS ON THE NETLIST AND SPEF
        lassign [split $session _] - mode corner
        read_libraries $corner
        read_verilog $views/$design.v
        link_design $design
        read_spef $views/$design.spef
        source $views/${design}_${mode}_[string tolower $corner].sdc
        sta::redirect_string_begin
        check_setup -verbose
        set findings [string trim [sta::redirect_string_end]]
        set handle [open $out/sdc_${mode}_[string tolower $corner].tsv w]
        foreach side {max min} {
            puts $handle [join [list slack $side [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd $side]]]] \t]
        }
        foreach line [split $findings \n] { puts $handle [join [list finding $line] \t] }

        # Clock pins of spare flops that a tie cell holds
        foreach pin [all_registers -clock_pins] {
            if {![string match spare_* [get_full_name [$pin instance]]]} continue
            foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction==output"] {
                if {[string match TIE* [get_property [$driver instance] ref_name]]} {
                    puts $handle [join [list tied_spare [get_full_name $pin]] \t]
                }
            }
        }
        close $handle
        exit 0
    }

    if {[string match budget_* $session]} {
        # THE BLOCK THROUGH ITS VIEWS
        # The views sit in a wrapper whose ports carry the block's names, so the block's own SDC constrains them.
        # Its budgets count from the mean clock arrival inside the block, which the views' arcs already contain:
        # each input delay is moved later and each output delay earlier by that arrival.
        lassign [split $session _] - mode corner
        set lower [string tolower $corner]
        set buses [dict create]
        set bits [dict create]
        foreach row [read_table $out/ports.tsv] {
            lassign $row name direction
            set name [plain $name]
            if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
                dict set buses $base $direction
                dict lappend bits $base $bit
            } else {
                dict set buses $name $direction
            }
        }
        set handle [open $out/wrapper.v w]
        puts $handle "module ${design}_wrapper ([join [dict keys $buses] {, }]);"
        dict for {name direction} $buses {
            set range ""
            if {[dict exists $bits $name]} {
                set range "\[[tcl::mathfunc::max {*}[dict get $bits $name]]:[tcl::mathfunc::min {*}[dict get $bits $name]]\] "
            }
            puts $handle "  $direction $range$name;"
        }
        puts $handle "  $design u_block ([join [lmap name [dict keys $buses] { expr {".$name\($name\)"} }] {, }]);"
        puts $handle "endmodule"
        close $handle

        read_libraries $corner INVBUF
        read_liberty -max $views/${design}_${lower}_late.lib
        read_liberty -min $views/${design}_${lower}_early.lib
        read_verilog $out/wrapper.v
        link_design ${design}_wrapper

        set arrivals [dict create]
        set handle [open $views/clock_arrivals_${mode}_$lower.txt]
        foreach line [split [string trim [read $handle]] \n] {
            lassign $line clock - time
            dict set arrivals $clock $time
        }
        close $handle

        proc shift_delay {arguments sign} {
            global arrivals
            set result {}
            set clock ""
            set delay_at -1
            for {set i 0} {$i < [llength $arguments]} {incr i} {
                set word [lindex $arguments $i]
                if {$word in {-clock -reference_pin}} {
                    if {$word eq "-reference_pin"} { error "a reference pin in the wrapper" }
                    set clock [lindex $arguments [incr i]]
                    lappend result $word $clock
                } elseif {$delay_at < 0 && [string is double -strict $word]} {
                    set delay_at [llength $result]
                    lappend result $word
                } else {
                    lappend result $word
                }
            }
            if {$clock eq "" || $delay_at < 0 || ![dict exists $arrivals $clock]} {
                error "no clock arrival for the port delay $arguments"
            }
            return [lreplace $result $delay_at $delay_at \
                [expr {[lindex $result $delay_at] + $sign * [dict get $arrivals $clock]}]]
        }
        rename set_input_delay handoff_set_input_delay
        rename set_output_delay handoff_set_output_delay
        proc set_input_delay {args} { handoff_set_input_delay {*}[shift_delay $args 1] }
        proc set_output_delay {args} { handoff_set_output_delay {*}[shift_delay $args -1] }

        # The top's clock tree drives the clock pins, and the budgets count from its arrival there, so the
        # clock ports get no driving cell.
        rename set_driving_cell handoff_set_driving_cell
        proc set_driving_cell {args} {
            set clock_ports {}
            foreach clock [all_clocks] {
                foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
            }
            set ports [lmap port [lindex $args end] { expr {[get_full_name $port] in $clock_ports ? [continue] : $port} }]
            handoff_set_driving_cell {*}[lrange $args 0 end-1] $ports
        }
        source constraints/$mode.sdc

        # With ideal clocks, OpenSTA takes the model's clock tree path off every arc from its clock pins.
        set_propagated_clock [all_clocks]

        # The views contain the block's derates, so the SDC's derates must not apply to them a second time
        set_timing_derate -early 1.0 -cell_delay [get_cells u_block]
        set_timing_derate -late 1.0 -cell_delay [get_cells u_block]

        set handle [open $out/budget_${mode}_$lower.tsv w]
        foreach side {max min} { port_timing $side $handle }
        close $handle
        exit 0
    }
    fail "unknown session $session"
}

# DRIVER
set checks [expr {[info exists ::env(CHECKS)] && $::env(CHECKS) ne "" ? $::env(CHECKS) : $all_checks}]
foreach check $checks {
    if {$check ni $all_checks} { fail "unknown check $check" }
}
file mkdir $out
set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 2}]
set results {}

proc result {check ok message} {
    global results
    set line "[expr {$ok ? {PASS} : {FAIL}}] $check: $message"
    puts $line
    lappend results $line
}

proc run_session {tool session results} {
    global out threads
    foreach result $results { file delete -force $out/$result }
    set ::env(HANDOFF_SESSION) $session
    set options [expr {$tool eq "openroad" ? [list -no_init -no_splash -threads $threads -exit] : [list -no_init -no_splash -exit]}]
    if {[catch { exec $tool {*}$options [info script] > $out/$session.log 2>@1 }]} {
        fail "the $session session stopped, see $out/$session.log"
    }
    foreach result $results {
        if {![file exists $out/$result]} { fail "the $session session wrote no $out/$result" }
    }
}

# FILES
set expected [list $design.gds $design.lef $design.v ${design}_physical.v $design.spef spares.csv]
foreach mode $modes {
    foreach corner $corners { lappend expected ${design}_${mode}_[string tolower $corner].sdc }
}
foreach library $libraries { lappend expected $library.lib }
foreach mode $modes {
    foreach corner $corners {
        set lower [string tolower $corner]
        lappend expected clock_arrivals_${mode}_$lower.txt timed_ports_${mode}_$lower.tsv
    }
}
foreach list {synthesis_cells repair_cells clock_tree_cells dont_use physical_cells spare_cells vt layers layer_rc stage_margins} {
    lappend expected technology/$list.txt
}
if {"files" in $checks} {
    set missing [lmap file $expected { expr {[file exists $views/$file] && [file size $views/$file] > 0 ? [continue] : $file} }]
    result files [expr {![llength $missing]}] [expr {[llength $missing] ? "missing or empty: [join $missing {, }]" : \
        "[llength $expected] views and lists present"}]
}

# NETLIST AGAINST LIBERTY, SPEF ANNOTATION
set ports [dict create]
if {[lsearch -regexp $checks {netlist|lef|budgets|clock_to_output|gds}] >= 0} {
    run_session sta netlist {ports.tsv}
    foreach row [read_table $out/ports.tsv] { dict set ports [plain [lindex $row 0]] [lindex $row 1] }
    if {[dict size $ports] == 0} { fail "no port in $views/$design.v" }
}
if {"netlist" in $checks} {
    foreach library $libraries {
        if {![file exists $out/liberty_$library.tsv]} { fail "no pin list of $library.lib, see $out/netlist.log" }
        set pins [dict create]
        foreach row [read_table $out/liberty_$library.tsv] {
            lassign $row name direction
            set name [plain [lindex [split $name /] end]]
            # Bus pins are listed as a whole and bit by bit
            if {[dict exists $ports $name] || ![llength [lsearch -all -glob [dict keys $ports] "$name\\\[*"]]} {
                dict set pins $name $direction
            }
        }
        set problems {}
        dict for {name direction} $ports {
            if {![dict exists $pins $name]} {
                lappend problems "$name missing"
            } elseif {[dict get $pins $name] ne $direction} {
                lappend problems "$name [dict get $pins $name], netlist $direction"
            }
        }
        dict for {name direction} $pins {
            if {![dict exists $ports $name]} { lappend problems "$name ($direction) not in the netlist" }
        }
        result liberty_pins_[string range $library [string length ${design}_] end] [expr {![llength $problems]}] \
            [expr {[llength $problems] ? "$library.lib against $design.v: [join [lrange $problems 0 9] {; }]" : \
            "$library.lib has the [dict size $ports] ports of $design.v, with their directions"}]
    }

    if {![file exists $out/spef_annotation.txt]} { fail "no SPEF annotation report, see $out/netlist.log" }
    set handle [open $out/spef_annotation.txt]
    set report [read $handle]
    close $handle
    if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated] ||
        ![regexp {Found (\d+) partially unannotated drivers} $report -> partial] ||
        ![file exists $out/spef_unannotated.tsv]} {
        fail "no annotation count in $out/spef_annotation.txt"
    }
    set loaded {}
    set unloaded {}
    set open_spares 0
    foreach row [read_table $out/spef_unannotated.tsv] {
        lassign $row kind name loads
        if {$kind eq "unannotated" && $loads == 0} {
            if {[string match spare_* [plain $name]]} { incr open_spares } else { lappend unloaded [plain $name] }
        } else {
            lappend loaded "[plain $name] ($kind, $loads loads)"
        }
    }
    if {[llength $loaded] + [llength $unloaded] + $open_spares != $unannotated + $partial} {
        fail "$out/spef_unannotated.tsv lists [expr {[llength $loaded] + [llength $unloaded] + $open_spares}] drivers, the report\
            [expr {$unannotated + $partial}]"
    }
    result spef [expr {![llength $loaded]}] [expr {[llength $loaded] ? \
        "$design.spef on $design.v: [llength $loaded] drivers with loads not annotated: [join [lrange $loaded 0 9] {; }]" : \
        "$design.spef annotates every driven net of $design.v[expr {[llength $unloaded] ? \
        ", [llength $unloaded] drivers without a load have no wire ([join [lrange $unloaded 0 4] {, }] ...)" : ""}][expr {$open_spares ? \
        ", nor have the $open_spares open outputs of spare cells" : ""}]"}]
}

# LEF
if {"lef" in $checks} {
    run_session openroad lef {lef.tsv}
    set problems {}
    set sides [dict create]
    set obstructions [dict create]
    set signal_layers {M2 M3 M4 M5 M6 M7}
    foreach row [read_table $out/lef.tsv] {
        switch [lindex $row 0] {
            error { lappend problems [lindex $row 1] }
            size {
                lassign $row - width height type
                set handle [open flow/die_area.mk]
                regexp -line {^export DIE_AREA = (\S+) (\S+) (\S+) (\S+)} [read $handle] -> x0 y0 x1 y1
                close $handle
                if {abs($width - ($x1 - $x0)) > 1e-3 || abs($height - ($y1 - $y0)) > 1e-3 || $type ne "BLOCK"} {
                    lappend problems "macro $type of $width x $height um, the die is [expr {$x1 - $x0}] x [expr {$y1 - $y0}]"
                }
            }
            missing { lappend problems "[lindex $row 1] ([lindex $row 2]) has no LEF pin" }
            pin {
                lassign $row - name direction use netlist shapes
                if {$use in {power ground}} {
                    if {$name ni {VDD VSS}} { lappend problems "$name is a $use pin" }
                    foreach shape $shapes {
                        if {![string match M9:* $shape]} { lappend problems "$name has a shape on [lindex [split $shape :] 0]" }
                    }
                    dict set sides $name M9
                    continue
                }
                if {$netlist eq "none"} {
                    lappend problems "$name is not a port of the netlist"
                } elseif {$direction ne $netlist} {
                    lappend problems "$name is $direction, netlist $netlist"
                }
                set edge ""
                foreach shape $shapes {
                    lassign [split $shape :] layer place
                    if {$layer ni $signal_layers} { lappend problems "$name on $layer" }
                    if {$place ne "inside"} { set edge "$place $layer" }
                }
                if {$edge eq ""} { lappend problems "$name touches no edge" } else { dict lappend sides $edge $name }
            }
            obstruction { dict set obstructions [lindex $row 1] [lindex $row 2] }
        }
    }
    foreach supply {VDD VSS} {
        if {![dict exists $sides $supply]} { lappend problems "no $supply pin" }
    }
    foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
        if {![dict exists $obstructions $layer] || [dict get $obstructions $layer] < 0.999} {
            lappend problems "$layer is not obstructed over the whole block"
        }
    }
    if {[dict exists $obstructions M9]} { lappend problems "an obstruction on M9 covers the supply pins" }
    set summary [join [lmap edge [lsort [dict keys $sides]] { expr {$edge in {VDD VSS} ? [continue] : "[llength [dict get $sides $edge]] $edge"} }] ", "]
    result lef [expr {![llength $problems]}] [expr {[llength $problems] ? "[llength $problems] problems: [join [lrange $problems 0 9] {; }]" : \
        "every port of $design.v has a pin on an edge ($summary), supplies on M9, M1 to M8 obstructed"}]
}

# MODE CONSTRAINTS
# Each mode's SDC must read on the netlist and SPEF without a warning and leave check_setup nothing to report, with
# two exceptions. In shift mode OpenSTA passes no clock edge through a clock gate whose SE is held at 1, so the
# registers behind the gates are reported unconstrained there. And the spare flops, whose clock pins tie cells
# hold, are reported unclocked in both modes. Both counts are printed.
if {"sdc" in $checks} {
    foreach mode $modes {
        foreach corner $corners {
            set lower [string tolower $corner]
            run_session sta sdc_${mode}_$corner [list sdc_${mode}_$lower.tsv]
            set handle [open $out/sdc_${mode}_$corner.log]
            set warnings [lsearch -all -inline -regexp [split [read $handle] \n] "${design}_${mode}_$lower\\.sdc"]
            close $handle
            set rows [read_table $out/sdc_${mode}_$lower.tsv]
            set tied [dict create]
            foreach row $rows {
                if {[lindex $row 0] eq "tied_spare"} { dict set tied [lindex $row 1] 1 }
            }
            set slacks [dict create]
            set findings {}
            set unclocked {}
            set spares 0
            set gated ""
            set category ""
            foreach row $rows {
                switch [lindex $row 0] {
                    slack { dict set slacks [lindex $row 1] [lindex $row 2] }
                    finding {
                        set line [lindex $row 1]
                        if {[regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?} $line -> count] && $mode eq "shift"} {
                            set category gated
                            set gated $count
                        } elseif {[regexp {^Warning: There (?:is|are) \d+ unclocked register/latch pins?} $line]} {
                            set category unclocked
                            set unclocked_warning $line
                        } elseif {[string match Warning:* $line]} {
                            set category other
                            lappend findings $line
                        } elseif {$category eq "unclocked"} {
                            if {[dict exists $tied [string trim $line]]} { incr spares } else { lappend unclocked $line }
                        } elseif {$category ne "gated"} {
                            lappend findings $line
                        }
                    }
                }
            }
            if {[llength $unclocked]} { lappend findings $unclocked_warning {*}$unclocked }
            set problems [concat $warnings $findings]
            if {[dict size $slacks] != 2} { lappend problems "no worst slack" }
            result sdc_${mode}_$lower [expr {![llength $problems]}] [expr {[llength $problems] ? \
                "[llength $problems] warnings or findings: [join [lrange $problems 0 4] {; }]" : \
                "${design}_${mode}_$lower.sdc reads cleanly on $design.v and $design.spef at $corner, worst setup\
                [dict get $slacks max] ps, hold [dict get $slacks min] ps[expr {$gated ne "" ? \
                ", $gated endpoints behind clock gates untimed by OpenSTA" : ""}][expr {$spares ? \
                ", $spares spare flops unclocked, their clock pins tied" : ""}]"}]
        }
    }
}

# PORT BUDGETS THROUGH THE VIEWS
if {[lsearch -regexp $checks {budgets|clock_to_output}] >= 0} {
    foreach mode [expr {"budgets" in $checks ? $modes : "func"}] {
        foreach corner $corners {
            run_session sta budget_${mode}_$corner [list budget_${mode}_[string tolower $corner].tsv]
        }
    }
}

proc load_timing {file} {
    set table [dict create]
    foreach row [read_table $file] {
        lassign $row name direction side slack arrival
        dict set table [plain $name] $side [list $slack $arrival $direction]
    }
    return $table
}

# Port groups of the doc's budget table
proc port_group {name} {
    foreach {group pattern} {smp smp_* llr llr_* fbus fbus_* apb apb_* scan scan_* resets *rst* resets presetn} {
        if {[string match $pattern $name]} { return $group }
    }
    return other
}

# Keeps the entry with the lowest or highest figure for a key
proc keep {variable key kind figure name} {
    upvar $variable table
    if {[dict exists $table $key $kind]} {
        set kept [lindex [dict get $table $key $kind] 0]
        if {($kind in {block view least} && $figure >= $kept) || ($kind eq "most" && $figure <= $kept)} return
    }
    dict set table $key $kind [list $figure $name]
}

# Pessimism is the block's own slack less the slack through the views. A port slack that reads better through the
# views by more than half a picosecond fails, since a chip timed through them would pass paths that the block fails.
set optimism_limit 0.5
if {"budgets" in $checks} {
    foreach mode $modes {
        foreach corner $corners {
            set lower [string tolower $corner]
            set views_timing [load_timing $out/budget_${mode}_$lower.tsv]
            set block [load_timing $views/timed_ports_${mode}_$lower.tsv]
            set untimed {}
            set optimistic {}
            set negative {}
            set worst [dict create]
            dict for {name sides} $block {
                dict for {side entry} $sides {
                    set key [list [port_group $name] $side]
                    set own [lindex $entry 0]
                    keep worst $key block $own $name
                    if {![dict exists $views_timing $name $side]} {
                        lappend untimed "$name ($side)"
                        continue
                    }
                    set slack [lindex [dict get $views_timing $name $side] 0]
                    set pessimism [expr {$own - $slack}]
                    keep worst $key view $slack $name
                    keep worst $key least $pessimism $name
                    keep worst $key most $pessimism $name
                    if {$pessimism < -$optimism_limit} { lappend optimistic [list $pessimism "$name $side [format %.1f $slack] ps, block [format %.1f $own] ps"] }
                    if {$slack < 0} { lappend negative "$name $side [format %.1f $slack] ps" }
                }
            }

            set handle [open $out/budgets_${mode}_$lower.txt w]
            puts $handle "Worst port slack in ps in $mode mode at $corner, max (setup) and min (hold), in the block and through\
                ${design}_${lower}_late.lib and _early.lib, and the least and most pessimism of the views (block slack less view slack)"
            set format "%-7s %-4s %9s  %-18s %9s  %-18s %9s  %-18s %9s  %s"
            puts $handle [format $format group side block port view port least port most port]
            foreach key [lsort [dict keys $worst]] {
                set row $key
                foreach kind {block view least most} {
                    if {[dict exists $worst $key $kind]} {
                        lassign [dict get $worst $key $kind] figure name
                        lappend row [format %.1f $figure] $name
                    } else {
                        lappend row - -
                    }
                }
                puts $handle [format $format {*}$row]
            }
            close $handle

            set extra 0
            dict for {name sides} $views_timing {
                dict for {side entry} $sides {
                    if {![dict exists $block $name $side]} { incr extra }
                }
            }

            set problems {}
            if {[llength $optimistic]} {
                set optimistic [lsort -real -index 0 $optimistic]
                lappend problems "[llength $optimistic] port slacks read better through the views than in the block by more\
                    than $optimism_limit ps: [join [lmap item [lrange $optimistic 0 4] { lindex $item 1 }] {; }]"
            }
            if {[llength $untimed]} { lappend problems "[llength $untimed] port slacks timed in the block, not through the views: [join [lrange $untimed 0 4] {, }]" }
            if {[llength $negative]} { lappend problems "[llength $negative] negative port slacks through the views: [join [lrange $negative 0 4] {, }]" }
            if {![dict size $block]} { lappend problems "no port timed in $views/timed_ports_${mode}_$lower.tsv" }
            set most [tcl::mathfunc::max {*}[lmap key [dict keys $worst] { expr {[dict exists $worst $key most] ? [lindex [dict get $worst $key most] 0] : 0} }]]
            result budgets_${mode}_$lower [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems {; }] : \
                "the [dict size $block] ports that the block times in $mode mode read at most [format %.1f $most] ps worse\
                through the views at $corner, and none better by more than $optimism_limit ps; $extra more port slacks are\
                timed through the views only (see budgets_${mode}_$lower.txt)"}]
        }
    }
}

# CLOCK TO OUTPUT
# A model written with both corners loaded gets the slow clock-to-output at the fast corner too, or nearly so. The
# kit's cells are about a third faster at FF than at SS, so an output that gains less than a tenth is taken as that.
set fast_limit 0.9
if {"clock_to_output" in $checks} {
    set slow [load_timing $out/budget_func_ss.tsv]
    set fast [load_timing $out/budget_func_ff.tsv]
    set problems {}
    set count 0
    set ratio 0.0
    dict for {name sides} $slow {
        if {![dict exists $sides max] || [lindex [dict get $sides max] 2] ne "output"} continue
        if {![dict exists $fast $name max]} {
            lappend problems "$name has no FF clock-to-output"
            continue
        }
        set slow_arrival [lindex [dict get $sides max] 1]
        set fast_arrival [lindex [dict get $fast $name max] 1]
        incr count
        set ratio [expr {max($ratio, $fast_arrival / $slow_arrival)}]
        if {$fast_arrival > $fast_limit * $slow_arrival} { lappend problems "$name FF $fast_arrival ps, SS $slow_arrival ps" }
    }
    if {!$count} { lappend problems "no clock-to-output in the SS model" }
    result clock_to_output [expr {![llength $problems]}] [expr {[llength $problems] ? \
        "[llength $problems] outputs not faster at FF than [format %.0f [expr {100 * $fast_limit}]]% of SS:\
        [join [lrange $problems 0 4] {; }]" : \
        "each of $count outputs takes at most [format %.0f [expr {100 * $ratio}]]% of its SS clock-to-output at FF"}]
}

# GDS
if {"gds" in $checks} {
    set handle [open $out/port_names.txt w]
    puts $handle [join [concat [dict keys $ports] VDD VSS] \n]
    close $handle
    file delete -force $out/gds.txt
    if {[catch { exec klayout -zz -r scripts/handoff_gds.py -rd gds=$views/$design.gds -rd top=$design \
            -rd ports=$out/port_names.txt -rd report=$out/gds.txt > $out/gds.log 2>@1 }] || ![file exists $out/gds.txt]} {
        fail "the GDS session stopped, see $out/gds.log"
    }
    set handle [open $out/gds.txt]
    set lines [split [string trim [read $handle]] \n]
    close $handle
    foreach line $lines {
        if {[regexp {^(PASS|FAIL) (\S+): (.*)$} $line -> verdict check message]} {
            result $check [expr {$verdict eq "PASS"}] $message
        }
    }
    if {![llength [lsearch -all -regexp $lines {^(PASS|FAIL) }]]} { fail "no verdict in $out/gds.txt" }
}

# SPARE CELLS
# spares.csv must name exactly the spare_* instances of the final database, each with its cell, its origin in um to
# three decimals, its orientation and the group that its name gives.
if {"spares" in $checks} {
    if {![info exists ::env(FINAL_ODB)] || ![file exists $::env(FINAL_ODB)]} {
        result spares 0 "no final database to compare spares.csv with (FINAL_ODB)"
    } else {
        run_session openroad spares {spares_database.tsv}
        set dbu 0
        set database [dict create]
        foreach row [read_table $out/spares_database.tsv] {
            switch [lindex $row 0] {
                dbu { set dbu [lindex $row 1] }
                spare { dict set database [lindex $row 1] [lrange $row 2 end] }
                default { fail "unparsed line in $out/spares_database.tsv: [join $row { }]" }
            }
        }
        if {!$dbu} { fail "no database units in $out/spares_database.tsv" }

        set problems {}
        set listed [dict create]
        set groups [dict create]
        set handle [open $views/spares.csv]
        set lines [split [string trim [read $handle]] \n]
        close $handle
        if {[lindex $lines 0] ne "instance,cell,x_um,y_um,orientation,group"} { lappend problems "header '[lindex $lines 0]'" }
        foreach line [lrange $lines 1 end] {
            set fields [split $line ,]
            lassign $fields name cell x y orientation group
            if {[llength $fields] != 6 || ![string is double -strict $x] || ![string is double -strict $y]} {
                lappend problems "unparsed line '$line'"
                continue
            }
            if {[dict exists $listed $name]} { lappend problems "$name listed twice" }
            dict set listed $name 1
            dict set groups $group 1
            if {![dict exists $database $name]} {
                lappend problems "$name is no spare of the database"
                continue
            }
            lassign [dict get $database $name] own_cell own_x own_y own_orientation
            set place [format "%.3f %.3f %s" [expr {double($own_x) / $dbu}] [expr {double($own_y) / $dbu}] $own_orientation]
            if {$cell ne $own_cell} { lappend problems "$name listed as $cell, the database has $own_cell" }
            if {abs($x * $dbu - $own_x) > 0.0005 * $dbu || abs($y * $dbu - $own_y) > 0.0005 * $dbu || $orientation ne $own_orientation} {
                lappend problems "$name listed at $x $y $orientation, the database has it at $place"
            }
            if {![regexp {^spare_(g[0-9]+)_} $name -> own_group] || $group ne $own_group} { lappend problems "$name listed in group $group" }
        }
        foreach name [lsort -dictionary [dict keys $database]] {
            if {![dict exists $listed $name]} { lappend problems "$name is not listed" }
        }
        if {![dict size $database]} { lappend problems "the final database has no spare_* instance" }
        result spares [expr {![llength $problems]}] [expr {[llength $problems] ? \
            "[llength $problems] problems in spares.csv against $::env(FINAL_ODB): [join [lrange $problems 0 9] {; }]" : \
            "spares.csv names the [dict size $database] spare_* instances of $::env(FINAL_ODB) in [dict size $groups] groups,\
            each with its cell, origin and orientation"}]
    }
}

set handle [open $out/summary.txt w]
puts $handle [join $results \n]
close $handle
if {[llength [lsearch -all $results FAIL*]]} {
    puts "FAIL handoff: [llength [lsearch -all $results FAIL*]] of [llength $results] checks failed"
    exit 1
}
puts "PASS handoff: [llength $results] checks"
