# Hand-off views of the final database. Run by tclsh from the project's root with FINAL_ODB, FINAL_GDS,
# PLATFORM_DIR and OUT_DIR; it runs openroad on itself once for each step below.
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

        # One OpenRCX rule set, so one extraction serves SS and FF
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $out/$design.spef
        exit 0
    }

    if {[string match model_* $step]} {
        # TIMING MODEL
        set corner [string range $step 6 end]
        load_corner $corner

        # The model must not contain the input driver: write_timing_model adds the driving cell's delay into every
        # arc, clock port included, so the SDC's set_driving_cell is left out here.
        rename set_driving_cell handoff_set_driving_cell
        proc set_driving_cell {args} {}
        set ::clock_tree_built 1
        source constraints/func.sdc
        rename set_driving_cell {}
        rename handoff_set_driving_cell set_driving_cell
        set_propagated_clock [all_clocks]

        # Mean clock arrival at the registers, from which the port budgets count
        set handle [open $out/clock_arrivals_[string tolower $corner].txt w]
        foreach clock {det_clk fab_clk pclk} {
            puts $handle [format "%s %s %.2f" $clock $corner [mean_clock_arrival $clock]]
        }
        close $handle

        # Ports that the block itself times, with their worst slack
        set handle [open $out/timed_ports_[string tolower $corner].tsv w]
        foreach side {max min} { port_timing $side $handle }
        close $handle

        set library $out/${design}_[string tolower $corner].lib
        write_timing_model -library_name ${design}_[string tolower $corner] -cell_name $design $library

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
run_step layout [list $design.lef $design.v ${design}_physical.v $design.spef physical_only_cells.txt]
foreach corner $corners {
    set lower [string tolower $corner]
    run_step model_$corner [list ${design}_$lower.lib clock_arrivals_$lower.txt]
}
foreach mode $modes {
    foreach corner $corners {
        run_step sdc_${mode}_$corner [list ${design}_${mode}_[string tolower $corner].sdc]
    }
}
puts "PASS handoff_views: views written to $out"
