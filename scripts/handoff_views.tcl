# Hand-off views of the final database. Run by tclsh from the project's root with FINAL_ODB, FINAL_GDS,
# PLATFORM_DIR and OUT_DIR; it runs openroad on itself once for each step below, and sta on
# scripts/handoff_check.tcl to time the models.
set design tdmr_sova
set corners {SS FF}
set modes {func shift}

proc fail {message} {
    puts "FAIL handoff_views: $message"
    exit 1
}

foreach name {FINAL_ODB FINAL_GDS PLATFORM_DIR OUT_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set out $::env(OUT_DIR)
set platform $::env(PLATFORM_DIR)

# One corner of libraries, the final database and its extracted parasitics
proc load_corner {corner} {
    global platform out
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,SLVT}_${corner}_nldm_*.lib*] {
        read_liberty $lib
    }
    read_liberty $platform/lib/NLDM/fakeram_256x64.lib
    read_db $::env(FINAL_ODB)
    read_spef $out/$::design.spef
}

# Worst slack and arrival at each port other than a clock, max or min: paths from an input, paths to an output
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

# The SDC's set_driving_cell commands, held back while it is read and applied afterwards to the inputs other
# than clocks
proc hold_driving_cells {} {
    set ::driving_cells {}
    rename set_driving_cell handoff_set_driving_cell
    proc set_driving_cell {args} { lappend ::driving_cells $args }
}

proc release_driving_cells {} {
    rename set_driving_cell {}
    rename handoff_set_driving_cell set_driving_cell
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
    }
    foreach arguments $::driving_cells {
        set ports [lmap port [lindex $arguments end] { expr {[get_full_name $port] in $clock_ports ? [continue] : $port} }]
        set_driving_cell {*}[lrange $arguments 0 end-1] $ports
    }
}

if {[info exists ::env(HANDOFF_STEP)]} {
    set step $::env(HANDOFF_STEP)

    if {$step eq "layout"} {
        # LAYOUT VIEWS
        read_db $::env(FINAL_ODB)
        set block [ord::get_db_block]

        # Every occupied layer is closed over the whole block, so that the top routes signals only around it. M9
        # holds nothing but the supply pins, and its obstruction is taken out again: over it, the top's power grid
        # would otherwise be cut away where it has to join the block.
        write_abstract_lef -bloat_occupied_layers $out/abstract.lef
        set input [open $out/abstract.lef]
        set output [open $out/$design.lef w]
        set section ""
        set layer ""
        set removed 0
        foreach line [split [string trimright [read $input]] \n] {
            if {[regexp {^  OBS\s*$} $line]} {
                set section obs
            } elseif {[regexp {^  END\s*$} $line]} {
                set section ""
            } elseif {$section eq "obs" && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
                if {$layer eq "M9"} { incr removed }
            }
            if {$section eq "obs" && $layer eq "M9"} continue
            puts $output $line
        }
        close $input
        close $output
        file delete $out/abstract.lef
        if {$removed != 1} { fail "expected one M9 obstruction in the abstract, found $removed" }

        # Physical-only cells: taps, fill and decap
        set physical {}
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} { dict incr physical [$master getName] }
        }
        if {![dict size $physical]} { fail "no tap, fill or decap cell in $::env(FINAL_ODB)" }
        write_verilog -remove_cells [dict keys $physical] $out/$design.v
        write_verilog -include_pwr_gnd $out/${design}_physical.v
        set handle [open $out/physical_only_cells.txt w]
        dict for {name count} $physical { puts $handle "$name $count" }
        close $handle

        # Spare cells for the chip's metal ECOs, as the final database places them: origin in um, orientation
        # and group
        set rows {}
        foreach inst [$block getInsts] {
            if {![regexp {^spare_(g[0-9]+)_} [$inst getName] -> group]} continue
            lassign [$inst getLocation] x y
            lappend rows [join [list [$inst getName] [[$inst getMaster] getName] [format %.3f [ord::dbu_to_microns $x]] \
                [format %.3f [ord::dbu_to_microns $y]] [$inst getOrient] $group] ,]
        }
        set handle [open $out/spares.csv w]
        puts $handle "instance,cell,x_um,y_um,orientation,group"
        foreach row [lsort -dictionary $rows] { puts $handle $row }
        close $handle

        # One OpenRCX rule set, so one extraction serves SS and FF
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $out/$design.spef
        exit 0
    }

    if {[string match timing_* $step]} {
        # TIMING MODEL AND THE BLOCK'S OWN PORT TIMING
        # The chip's clock tree meets the clock pins without a driving cell, so the SDC's set_driving_cell is held
        # back. write_timing_model would also add the driving cell's delay into every arc, clock port included.
        lassign [split $step _] - mode corner
        set lower [string tolower $corner]
        load_corner $corner
        hold_driving_cells
        set ::clock_tree_built 1
        source constraints/$mode.sdc
        set_propagated_clock [all_clocks]

        # Mean clock arrival at the registers, from which the port budgets count. In shift mode OpenSTA clocks
        # no register behind a clock gate, so the mean is that of the ungated registers.
        set handle [open $out/clock_arrivals_${mode}_$lower.txt w]
        foreach clock {det_clk fab_clk pclk} {
            puts $handle [format "%s %s %.2f" $clock $corner [mean_clock_arrival $clock]]
        }
        close $handle

        if {$mode eq "func"} {
            # Signal ports for the wrapper in which the model is timed
            file mkdir $out/calibration/checks
            set handle [open $out/calibration/checks/ports.tsv w]
            foreach port [get_ports *] {
                set direction [get_property $port direction]
                if {$direction in {input output}} { puts $handle [join [list [get_full_name $port] $direction] \t] }
            }
            close $handle

            set library $out/calibration/${design}_${lower}_uncalibrated.lib
            write_timing_model -library_name ${design}_$lower -cell_name $design $library

            # The model lists the supplies as plain inputs and gives the cells' area. Supplies become pg_pins, and
            # the area that of the outline.
            set handle [open $library]
            set text [read $handle]
            close $handle
            set die [[ord::get_db_block] getDieArea]
            set area [format %.3f [expr {[ord::dbu_to_microns [$die dx]] * [ord::dbu_to_microns [$die dy]]}]]
            set edits [regsub -line {^(\s*)area : \S+\s*$} $text "\\1area : $area ;" text]
            regexp -line {^\s*nom_voltage\s*:\s*([0-9.]+)} $text -> voltage
            incr edits [regsub -line {^(\s*nom_voltage\s*:.*)$} $text "\\1\n  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);" text]
            foreach {supply type} {VDD primary_power VSS primary_ground} {
                incr edits [regsub "pin\\(\"$supply\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}" $text \
                    "pg_pin(\"$supply\") {\n      voltage_name : $supply;\n      pg_type : $type;\n    }" text]
            }
            if {$edits != 4} { fail "$library: expected four edits for area and supplies, made $edits" }
            set handle [open $library w]
            puts -nonewline $handle $text
            close $handle
        }

        # The block's own slack at each port, with the SDC's driving cell on the inputs other than clocks
        release_driving_cells
        set handle [open $out/timed_ports_${mode}_$lower.tsv w]
        foreach side {max min} { port_timing $side $handle }
        close $handle
        exit 0
    }

    if {[string match sdc_* $step]} {
        # MODE CONSTRAINTS
        # The budgets are resolved on the final database, one corner a session: each port delay counts from the
        # register nearest its clock's mean arrival at that corner (-reference_pin), which is not the same register
        # at SS and FF.
        lassign [split $step _] - mode corner
        load_corner $corner
        set ::clock_tree_built 1
        source constraints/$mode.sdc
        set_propagated_clock [all_clocks]
        write_sdc -no_timestamp $out/${design}_${mode}_[string tolower $corner].sdc
        exit 0
    }
    fail "unknown step $step"
}

# DRIVER
foreach file [list $::env(FINAL_ODB) $::env(FINAL_GDS) $platform/rcx_patterns.rules $platform/lib/NLDM/fakeram_256x64.lib] {
    if {![file exists $file]} { fail "$file is missing" }
}
file mkdir $out/logs
set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 2}]

proc run_step {step results} {
    global out threads
    foreach result $results { file delete -force $out/$result }
    set ::env(HANDOFF_STEP) $step
    set start [clock seconds]
    if {[catch { exec openroad -no_init -no_splash -threads $threads -exit [info script] > $out/logs/$step.log 2>@1 }]} {
        fail "step $step stopped, see $out/logs/$step.log"
    }
    foreach result $results {
        if {![file exists $out/$result] || [file size $out/$result] == 0} { fail "step $step wrote no $out/$result" }
    }
    puts "handoff_views: $step [expr {[clock seconds] - $start}] s, [join $results {, }]"
}

file copy -force $::env(FINAL_GDS) $out/$design.gds
run_step layout [list $design.lef $design.v ${design}_physical.v $design.spef physical_only_cells.txt spares.csv]
foreach mode $modes {
    foreach corner $corners {
        set lower [string tolower $corner]
        set results [list clock_arrivals_${mode}_$lower.txt timed_ports_${mode}_$lower.tsv]
        if {$mode eq "func"} { lappend results calibration/${design}_${lower}_uncalibrated.lib calibration/checks/ports.tsv }
        run_step timing_${mode}_$corner $results
        run_step sdc_${mode}_$corner [list ${design}_${mode}_$lower.sdc]
    }
}

# CALIBRATION
# write_timing_model leaves out the SDC's derates and writes one late clock-to-output table per output. Each model
# is therefore timed in the wrapper of scripts/handoff_check.tcl, and every arc of a port is moved by the port's
# worst difference to the block over both modes, rounded up to 0.1 ps. The early view is the late one moved by the
# hold difference.
proc read_slacks {file} {
    set slacks [dict create]
    set handle [open $file]
    foreach line [split [string trim [read $handle]] \n] {
        lassign [split $line \t] name direction side slack
        dict set slacks [string map {\\ {}} $name] $side $slack
    }
    close $handle
    return $slacks
}

proc write_view {raw view library note shifts view_side} {
    set input [open $raw]
    set output [open $view w]
    set pin ""
    set type ""
    set table ""
    set moved 0
    set named 0
    foreach line [split [string trimright [read $input]] \n] {
        if {[regexp {^library \(\S+\) \{$} $line]} {
            set line "library ($library) \{"
            incr named
        } elseif {[regexp {^(\s*)comment\s*:} $line -> indent]} {
            set line "${indent}comment : \"$note\";"
            incr named
        } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set type ""
        } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
        } elseif {[regexp {^\s*(\w+)\([^)]*\)\s*\{$} $line -> table]} {
        } elseif {[regexp {^\s*values\(} $line]} {
            if {![regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head numbers tail]} {
                fail "$raw: table not on one line: $line"
            }
            switch -glob -- $type {
                setup_* { set side max }
                hold_* { set side min }
                rising_edge - falling_edge { set side $view_side }
                *_clock_tree_path { set side "" }
                default { fail "$raw: timing type $type at $pin" }
            }
            set timed [expr {$table in {rise_constraint fall_constraint cell_rise cell_fall}}]
            if {$side ne "" && $timed && [dict exists $shifts $pin $side]} {
                set amount [dict get $shifts $pin $side]
                if {$type in {rising_edge falling_edge} && $side eq "min"} { set amount [expr {-$amount}] }
                set numbers [join [lmap value [split $numbers ,] { format %.5f [expr {[string trim $value] + $amount}] }] ,]
                set line $head$numbers$tail
                incr moved
            }
        }
        puts $output $line
    }
    close $input
    close $output
    if {$named != 2} { fail "$raw: no library name or comment to replace" }
    return $moved
}

set calibration $out/calibration
foreach corner $corners {
    set lower [string tolower $corner]
    set uncalibrated $calibration/${design}_${lower}_uncalibrated.lib
    foreach view {late early} {
        write_view $uncalibrated $calibration/${design}_${lower}_$view.lib ${design}_${lower}_$view \
            "Uncalibrated, for the calibration only" {} max
    }

    set differences [dict create]
    foreach mode $modes {
        file delete $calibration/clock_arrivals_${mode}_$lower.txt
        file link -symbolic $calibration/clock_arrivals_${mode}_$lower.txt ../clock_arrivals_${mode}_$lower.txt
        set ::env(HANDOFF_SESSION) budget_${mode}_$corner
        set ::env(HANDOFF_DIR) $calibration
        set timed $calibration/checks/budget_${mode}_$lower.tsv
        file delete $timed
        set log $out/logs/calibration_${mode}_$corner.log
        if {[catch { exec sta -no_init -no_splash -exit scripts/handoff_check.tcl > $log 2>@1 }] || ![file exists $timed]} {
            fail "the model at $corner was not timed in $mode mode, see $log"
        }
        set model [read_slacks $timed]
        dict for {name sides} [read_slacks $out/timed_ports_${mode}_$lower.tsv] {
            dict for {side slack} $sides {
                if {![dict exists $model $name $side]} {
                    fail "$name ($side) is timed in the block in $mode mode, not through the model at $corner"
                }
                dict set differences [list $name $side] $mode [expr {[dict get $model $name $side] - $slack}]
            }
        }
    }
    unset ::env(HANDOFF_SESSION) ::env(HANDOFF_DIR)

    set shifts [dict create]
    set handle [open $calibration/shifts_$lower.tsv w]
    puts $handle "# Written by scripts/handoff_views.tcl: port, side, shift of its arcs in ps, and model slack less\
        block slack in each mode that times it"
    dict for {key by_mode} $differences {
        set shift [expr {ceil(10.0 * [tcl::mathfunc::max {*}[dict values $by_mode]]) / 10.0}]
        dict set shifts {*}$key $shift
        set figures [dict map {mode value} $by_mode { format %.2f $value }]
        puts $handle [join [list {*}$key [format %.1f $shift] {*}$figures] \t]
    }
    close $handle

    foreach {view side purpose} {late max setup early min hold} {
        set note "Written by scripts/handoff_views.tcl from write_timing_model at $corner, each port moved to the block's own\
            timing with derates. The $view view: read it with read_liberty -$side, for $purpose."
        set moved [write_view $uncalibrated $out/${design}_${lower}_$view.lib ${design}_${lower}_$view $note $shifts $side]
        if {!$moved} { fail "no table moved in ${design}_${lower}_$view.lib" }
        puts "handoff_views: ${design}_${lower}_$view.lib, $moved tables moved"
    }
}
puts "PASS handoff_views: views written to $out"
