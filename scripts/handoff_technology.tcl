# Technology set-up of the block as the flow used it, written out as plain lists. Run by tclsh from the project's
# root with SETTINGS (the flow's variables as 'make print-NAME' gives them), KIT_DIR and OUT_DIR.

proc fail {message} {
    puts "FAIL handoff_technology: $message"
    exit 1
}

foreach name {SETTINGS KIT_DIR OUT_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set kit [file normalize $::env(KIT_DIR)]
set out $::env(OUT_DIR)
file mkdir $out

# FLOW SETTINGS
set names {
    DONT_USE_CELLS LIB_FILES SLOW_LIB_FILES FAST_LIB_FILES SC_LEF ADDITIONAL_LEFS GDS_FILES TECH_LEF
    CTS_BUF_LIST CTS_ARGS HOLD_BUF_CELL TAP_CELL_NAME FILL_CELLS TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT
    MIN_BUF_CELL_AND_PORTS MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER RCX_RULES
}
set settings [dict create]
set handle [open $::env(SETTINGS)]
foreach line [split [read $handle] \n] {
    if {[regexp {^([A-Z_0-9]+): ?(.*)$} $line -> name value]} { dict set settings $name [string trim $value] }
}
close $handle
foreach name $names {
    if {![dict exists $settings $name] || [dict get $settings $name] eq ""} { fail "the flow gives no $name" }
}

proc setting {name} {
    return [dict get $::settings $name]
}

# File names count from the kit: the flow reads the kit through build/platform, whose entries link into it.
proc kit_name {path} {
    set real [file normalize $path]
    catch { set real [file normalize [file readlink $path]] }
    if {[string first $::kit/ $real] == 0} { return [string range $real [string length $::kit/] end] }
    set tail [file tail $path]
    foreach folder {lib/NLDM lef gds} {
        if {[file exists $::kit/$folder/$tail]} { return $folder/$tail }
    }
    return $path
}

proc write_list {file header lines} {
    set handle [open $::out/$file w]
    puts $handle "# Written by scripts/handoff_technology.tcl from the flow's settings and $::kit."
    foreach line $header { puts $handle "# $line" }
    foreach line $lines { puts $handle $line }
    close $handle
}

# LIBERTY CELLS
proc liberty_cells {path} {
    if {![file exists $path]} { fail "no Liberty file $path" }
    set handle [open $path rb]
    if {[string match *.gz $path]} { zlib push gunzip $handle }
    set cells {}
    foreach line [split [read $handle] \n] {
        if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} { lappend cells $name }
    }
    close $handle
    if {![llength $cells]} { fail "no cell in $path" }
    return $cells
}

proc dont_use {cell} {
    foreach pattern [setting DONT_USE_CELLS] {
        if {[string match $pattern $cell]} { return $pattern }
    }
    return ""
}

# Cells of the libraries that a step reads, less the do-not-use patterns and the macros
proc usable {variable} {
    set cells {}
    foreach path [setting $variable] {
        if {[string match *fakeram* [file tail $path]]} continue
        foreach cell [liberty_cells $path] {
            if {[dont_use $cell] eq ""} { lappend cells $cell }
        }
    }
    return [lsort -unique $cells]
}

set library_files [lsort -unique [concat [setting LIB_FILES] [setting SLOW_LIB_FILES] [setting FAST_LIB_FILES]]]
set all_cells {}
foreach path $library_files {
    if {[string match *fakeram* [file tail $path]]} continue
    lappend all_cells {*}[liberty_cells $path]
}
set all_cells [lsort -unique $all_cells]

# SYNTHESIS
set synthesis_cells [usable LIB_FILES]
write_list synthesis_cells.txt [list \
    "Cells that synthesis may map to: the SS libraries of LIB_FILES less DONT_USE_CELLS." \
    "Libraries: [join [lmap path [setting LIB_FILES] { kit_name $path }] {, }]"] $synthesis_cells

# REPAIR
set repair_cells [usable SLOW_LIB_FILES]
set fast_cells [usable FAST_LIB_FILES]
if {$repair_cells ne $fast_cells} { fail "the slow and fast repair libraries hold different cells" }
write_list repair_cells.txt [list \
    "Cells that placement, clock-tree and routing repair may use: SLOW_LIB_FILES and FAST_LIB_FILES less DONT_USE_CELLS." \
    "Libraries at SS: [join [lmap path [setting SLOW_LIB_FILES] { kit_name $path }] {, }]"] $repair_cells

# DO NOT USE
set lines {}
foreach pattern [setting DONT_USE_CELLS] {
    set matched [lsearch -all -inline -glob $all_cells $pattern]
    if {![llength $matched]} { fail "DONT_USE_CELLS pattern $pattern matches no cell of the libraries" }
    lappend lines "$pattern ([llength $matched] cells)" {*}[lmap cell $matched { expr {"    $cell"} }]
}
write_list dont_use.txt {"DONT_USE_CELLS, each pattern with the cells that it removes from the libraries that the flow reads."} $lines

# CLOCK TREE
set tree_buffers [setting CTS_BUF_LIST]
foreach flag {-buf_list -root_buf} {
    set at [lsearch -exact [setting CTS_ARGS] $flag]
    if {$at >= 0} { lappend tree_buffers {*}[lindex [setting CTS_ARGS] [expr {$at + 1}]] }
}
set handle [open rtl/sova_clock_gate.sv]
set gate_source [read $handle]
close $handle
if {![regexp {\m(ICG\w+)\s+u_icg} $gate_source -> clock_gate]} { fail "no ICG cell in rtl/sova_clock_gate.sv" }
set lines {}
foreach cell [lsort -unique $tree_buffers] { lappend lines "$cell tree buffer" }
lappend lines "$clock_gate clock gate, instantiated by rtl/sova_clock_gate.sv"
lappend lines "[setting HOLD_BUF_CELL] hold buffer"
foreach line $lines {
    if {[lindex $line 0] ni $all_cells} { fail "clock tree cell [lindex $line 0] is in no library that the flow reads" }
}
write_list clock_tree_cells.txt [list \
    "Clock tree cells: CTS_BUF_LIST and the buffers of CTS_ARGS, the clock gate, and HOLD_BUF_CELL." \
    "CTS_ARGS: [setting CTS_ARGS]"] $lines

# PHYSICAL CELLS
set lines {}
lappend lines "tap [setting TAP_CELL_NAME]"
foreach cell [setting FILL_CELLS] { lappend lines "fill $cell" }
lappend lines "tie_high [lindex [setting TIEHI_CELL_AND_PORT] 0]" "tie_low [lindex [setting TIELO_CELL_AND_PORT] 0]"
write_list physical_cells.txt {"Tap, fill and decap (FILL_CELLS) and tie cells that the flow places."} $lines

# SPARE CELLS
# The plan that the floorplan places (flow/spares.csv). A cell that DONT_USE_CELLS removes is marked, since no repair
# step of the flow picks it: an ECO that uses such a spare is made by hand.
set handle [open flow/spares.csv]
set plan [lsearch -all -inline -not -glob [split [string trim [read $handle]] \n] #*]
close $handle
if {[lindex $plan 0] ne "group,instance,cell,x,y,orient,tie"} { fail "flow/spares.csv has no plan header" }
set spare_counts [dict create]
set spare_groups [dict create]
foreach line [lrange $plan 1 end] {
    lassign [split $line ,] group - cell
    if {$cell ni $all_cells} { fail "spare cell $cell is in no library that the flow reads" }
    dict incr spare_counts $cell
    dict set spare_groups $group 1
}
if {![dict size $spare_counts]} { fail "flow/spares.csv places no spare cell" }
set lines [list [format "%-24s %6s  %s" cell spares note]]
foreach cell [lsort [dict keys $spare_counts]] {
    set pattern [dont_use $cell]
    lappend lines [string trimright [format "%-24s %6d  %s" $cell [dict get $spare_counts $cell] \
        [expr {$pattern eq "" ? "" : "DONT_USE_CELLS $pattern"}]]]
}
write_list spare_cells.txt [list \
    "Spare cells that flow/spares.csv places, [dict size $spare_groups] groups in all; spares.csv of the hand-off gives each instance." \
    "A cell marked DONT_USE_CELLS is used by no repair step of the flow."] $lines

# VT
# The cap is the one that scripts/check_vt.tcl holds the placed and final databases to.
set handle [open scripts/check_vt.tcl]
set vt_source [read $handle]
close $handle
if {![regexp -line {^set slvt_cap ([0-9.]+)$} $vt_source -> slvt_cap]} { fail "no slvt_cap in scripts/check_vt.tcl" }
set lines {}
foreach {flavour suffix} {LVT _L SLVT _SL RVT _R} {
    set synthesis [llength [lsearch -all -glob $synthesis_cells *_ASAP7_75t$suffix]]
    set repair [llength [lsearch -all -glob $repair_cells *_ASAP7_75t$suffix]]
    lappend lines [format "%-5s %4d cells for synthesis, %4d for repair" $flavour $synthesis $repair]
}
lappend lines "SLVT cap: ${slvt_cap}% of placed cells, taps, fill and decap not counted (make check-vt-final)"
write_list vt.txt {"Threshold flavours: the cells of each that synthesis and repair may use, and the SLVT cap."} $lines

# LAYERS
set tech_lef [setting TECH_LEF]
set handle [open $tech_lef]
set layers {}
set layer ""
foreach line [split [read $handle] \n] {
    if {[regexp {^LAYER (\S+)} $line -> name]} {
        set layer $name
        set routing 0
    } elseif {$layer ne "" && [regexp {^\s*TYPE ROUTING} $line]} {
        set routing 1
    } elseif {$layer ne "" && [regexp {^\s*DIRECTION (\S+)} $line -> direction] && $routing} {
        dict set layers $layer direction [string tolower $direction]
    } elseif {$layer ne "" && [regexp {^\s*PITCH ([0-9.]+)} $line -> pitch] && $routing} {
        dict set layers $layer pitch $pitch
    } elseif {[regexp "^END $layer\$" $line]} {
        set layer ""
    }
}
close $handle
set metals [lsort -dictionary [lsearch -all -inline -regexp [dict keys $layers] {^M[0-9]+$}]]
if {[llength $metals] < 9} { fail "fewer than nine metal layers in [kit_name $tech_lef]" }
proc level {name} { return [string range $name 1 end] }
set signal_low [level [setting MIN_ROUTING_LAYER]]
set signal_high [level [setting MAX_ROUTING_LAYER]]
set clock_low [level [setting MIN_CLK_ROUTING_LAYER]]
set lines [list [format "%-5s %-10s %-6s %s" layer direction pitch use]]
foreach metal $metals {
    set number [level $metal]
    if {$number < $signal_low} {
        set use "cell pins and supply rails"
    } elseif {$number > $signal_high} {
        set use "power only"
    } elseif {$number >= $clock_low} {
        set use "signals and clocks"
    } else {
        set use "signals"
    }
    lappend lines [format "%-5s %-10s %-6s %s" $metal [dict get $layers $metal direction] [dict get $layers $metal pitch] $use]
}
write_list layers.txt [list "Routing layers of [kit_name $tech_lef]: MIN_ROUTING_LAYER [setting MIN_ROUTING_LAYER],\
    MAX_ROUTING_LAYER [setting MAX_ROUTING_LAYER], MIN_CLK_ROUTING_LAYER [setting MIN_CLK_ROUTING_LAYER]. Pitch in um."] $lines

# LAYER RC
# The kit's table comes first, and flow/layer_rc.tcl, fitted to OpenRCX extraction of this block, replaces its rows.
proc read_layer_rc {path} {
    if {![file exists $path]} { fail "no layer table $path" }
    set handle [open $path]
    set table [dict create]
    foreach line [split [read $handle] \n] {
        if {[regexp {^\s*set_layer_rc\s+-(layer|via)\s+(\S+)\s+(.*)$} $line -> kind name rest]} {
            foreach {flag value} $rest { dict set table $name [string range $flag 1 end] $value }
        }
    }
    close $handle
    return $table
}
proc rc_value {table name key} {
    if {![dict exists $table $name $key]} { return "-" }
    return [format %.5e [dict get $table $name $key]]
}
set kit_rc [read_layer_rc $kit/setRC.tcl]
set fitted_rc [read_layer_rc flow/layer_rc.tcl]
set power_rc [read_layer_rc flow/final_report.tcl]
if {![dict size $fitted_rc]} { fail "flow/layer_rc.tcl sets no layer" }
set lines [list [format "%-5s %12s %12s %12s %12s  %s" layer kit_r kit_c flow_r flow_c source]]
foreach name [lsort -dictionary [dict keys [dict merge $kit_rc $fitted_rc $power_rc]]] {
    set row [list [rc_value $kit_rc $name resistance] [rc_value $kit_rc $name capacitance]]
    set source kit
    set flow_table $kit_rc
    if {[dict exists $fitted_rc $name]} {
        set source "flow/layer_rc.tcl"
        set flow_table $fitted_rc
    } elseif {[dict exists $power_rc $name]} {
        set source "flow/final_report.tcl"
        set flow_table $power_rc
    }
    lappend row [rc_value $flow_table $name resistance] [rc_value $flow_table $name capacitance]
    lappend lines [format "%-5s %12s %12s %12s %12s  %s" $name {*}$row $source]
}
write_list layer_rc.txt [list \
    "Per-layer wire resistance (kohm/um) and capacitance (fF/um) of parasitic estimates before extraction, and via" \
    "resistance (kohm). kit: [kit_name $kit/setRC.tcl]; flow: what every stage reads after it." \
    "Extraction for sign-off and for the hand-off SPEF uses the kit's OpenRCX rules, [kit_name [setting RCX_RULES]]."] $lines

# STAGE MARGINS
source flow/stage_margins.tcl
set lines {}
dict for {stage entry} $stage_margins {
    lappend lines [format "%-14s setup %3s ps  %s" $stage [dict get $entry margin] [dict get $entry reason]]
    lappend lines [format "%-14s hold  %3s ps  %s" $stage [dict get $entry hold_margin] [dict get $entry hold_reason]]
}
lappend lines [format "%-14s hold  %3s ps  %s" final $chip_hold "kept at FF on the final database for the chip's flat timing"]
write_list stage_margins.txt {"Setup margin at SS and hold margin at FF of each stage, from flow/stage_margins.tcl."} $lines

set written [lsort [glob -tails -directory $out *.txt]]
puts "PASS handoff_technology: [llength $written] lists in $out ([join $written {, }])"
