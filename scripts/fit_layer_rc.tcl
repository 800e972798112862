# Per-layer wire R and C for the flow's estimates, fitted to OpenRCX extraction of the routed database.
foreach name {ROUTED_ODB PLATFORM_DIR LAYER_RC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL layer_rc_fit: $name is not set"
        exit 1
    }
}
set platform $::env(PLATFORM_DIR)
foreach file [list $::env(ROUTED_ODB) $platform/rcx_patterns.rules $platform/setRC.tcl] {
    if {![file exists $file]} {
        puts "FAIL layer_rc_fit: $file is missing"
        exit 1
    }
}

# Solves the normal equations by Gauss-Jordan elimination. Returns {} for a singular system.
proc solve {matrix vector} {
    set size [llength $vector]
    for {set row 0} {$row < $size} {incr row} {
        lset matrix $row [concat [lindex $matrix $row] [lindex $vector $row]]
    }
    for {set column 0} {$column < $size} {incr column} {
        set pivot $column
        for {set row $column} {$row < $size} {incr row} {
            if {abs([lindex $matrix $row $column]) > abs([lindex $matrix $pivot $column])} { set pivot $row }
        }
        if {abs([lindex $matrix $pivot $column]) < 1e-12} { return {} }
        set swap [lindex $matrix $pivot]
        lset matrix $pivot [lindex $matrix $column]
        lset matrix $column $swap
        set head [lindex $matrix $column $column]
        lset matrix $column [lmap value [lindex $matrix $column] { expr {$value / $head}}]
        for {set row 0} {$row < $size} {incr row} {
            if {$row == $column} continue
            set factor [lindex $matrix $row $column]
            lset matrix $row [lmap value [lindex $matrix $row] base [lindex $matrix $column] { expr {$value - $factor * $base} }]
        }
    }
    lmap row $matrix { lindex $row end }
}

# PRESENT SETTINGS
# The platform's setRC.tcl is run in a child interpreter that records its values, in kohm and fF per micron.
proc record {kind args} {
    set options [dict create -resistance 0 -capacitance 0]
    for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        if {$word in {-signal -clock}} {
            set name [string range $word 1 end]
        } elseif {$word in {-layer -via}} {
            set name [lindex $args [incr index]]
        } else {
            dict set options $word [lindex $args [incr index]]
        }
    }
    if {$kind eq "via"} {
        set ::via_ohms($name) [expr {[dict get $options -resistance] * 1e3}]
    } else {
        set ::present($name) [list [dict get $options -resistance] [dict get $options -capacitance]]
    }
}
set reader [interp create]
$reader alias set_layer_rc apply {{args} { record [expr {"-via" in $args ? "via" : "layer"}] {*}$args }}
$reader alias set_wire_rc record wire
$reader eval [list source $platform/setRC.tcl]
interp delete $reader
foreach name {signal clock} {
    if {![info exists present($name)]} {
        puts "FAIL layer_rc_fit: $platform/setRC.tcl sets no $name wire RC"
        exit 1
    }
}

# DESIGN
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,SLVT}_SS_nldm_*.lib*] {
    read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_db $::env(ROUTED_ODB)
if {![grt::have_routes]} {
    puts "FAIL layer_rc_fit: $::env(ROUTED_ODB) holds no global routes"
    exit 1
}
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set micron [$tech getDbUnitsPerMicron]

# Routing layers in stack order
set routing {}
foreach layer [$tech getLayers] {
    if {[$layer getRoutingLevel] > 0} { lappend routing [$layer getName] }
}

# STEINER LENGTHS
# A placement estimate at 1 fF/um gives each net's Steiner length for the set_wire_rc fit.
set_wire_rc -signal -resistance 0 -capacitance 1
set_wire_rc -clock -resistance 0 -capacitance 1
estimate_parasitics -placement
set scene [sta::cmd_scene]

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# NET TABLE
set nets {}
foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} continue
    set name [$net getName]
    set lengths [grt::route_layer_lengths $net]
    set layer_lengths {}
    set via_res 0.0
    foreach layer [$tech getLayers] {
        set value [lindex $lengths [$layer getNumber]]
        if {[$layer getRoutingLevel] > 0} {
            lappend layer_lengths [expr {double($value) / $micron}]
        } elseif {[info exists via_ohms([$layer getName])]} {
            set via_res [expr {$via_res + $value * $via_ohms([$layer getName])}]
        }
    }
    set steiner [expr {[[sta::find_net $name] wire_capacitance $scene max] * 1e15}]
    lappend nets [list $name [string tolower $type] [$net getTotalResistance] \
        [expr {[$net getTotalCapacitance] + [$net getTotalCouplingCap]}] \
        $via_res $steiner $layer_lengths]
}
if {[llength $nets] < 1000} {
    puts "FAIL layer_rc_fit: only [llength $nets] routed nets in $::env(ROUTED_ODB)"
    exit 1
}

# Layers with global-route wire take part in the fit
set total_length [lrepeat [llength $routing] 0.0]
foreach entry $nets {
    set total_length [lmap sum $total_length length [lindex $entry 6] { expr {$sum + $length} }]
}
set fitted {}
foreach layer $routing sum $total_length {
    if {$sum > 0} { lappend fitted [lsearch $routing $layer] }
}

# LEAST SQUARES
# Extracted capacitance is the sum of layer lengths times C per micron. Extracted resistance, less the global
# route's vias at the kit's via resistance, is the sum of layer lengths times R per micron.
set size [llength $fitted]
set zero [lrepeat $size [lrepeat $size 0.0]]
set normal_c $zero
set normal_r $zero
set right_c [lrepeat $size 0.0]
set right_r [lrepeat $size 0.0]
foreach entry $nets {
    lassign $entry name type res cap via_res steiner layer_lengths
    set x [lmap index $fitted { lindex $layer_lengths $index }]
    set wire_res [expr {$res - $via_res}]
    for {set i 0} {$i < $size} {incr i} {
        set xi [lindex $x $i]
        if {$xi == 0} continue
        lset right_c $i [expr {[lindex $right_c $i] + $xi * $cap}]
        lset right_r $i [expr {[lindex $right_r $i] + $xi * $wire_res}]
        for {set j 0} {$j < $size} {incr j} {
            set product [expr {$xi * [lindex $x $j]}]
            lset normal_c $i $j [expr {[lindex $normal_c $i $j] + $product}]
            lset normal_r $i $j [expr {[lindex $normal_r $i $j] + $product}]
        }
    }
}
set cap_fit [solve $normal_c $right_c]
set res_fit [solve $normal_r $right_r]
if {![llength $cap_fit] || ![llength $res_fit]} {
    puts "FAIL layer_rc_fit: the layer lengths give a singular system"
    exit 1
}

# Placement estimates: one R and C per micron of Steiner length for each net type. They are reported and
# not written, because they move the placement and clock tree slacks by tens of ps, which the stage margins
# would have to follow.
foreach type {signal clock} {
    set length_squared 0.0
    set length_res 0.0
    set length_cap 0.0
    foreach entry $nets {
        lassign $entry name net_type res cap via_res steiner
        if {$net_type ne $type} continue
        set length_squared [expr {$length_squared + $steiner * $steiner}]
        set length_res [expr {$length_res + $steiner * $res}]
        set length_cap [expr {$length_cap + $steiner * $cap}]
    }
    if {$length_squared == 0} {
        puts "FAIL layer_rc_fit: no $type net with a Steiner length"
        exit 1
    }
    set wire_fit($type) [list [expr {$length_res / $length_squared}] [expr {$length_cap / $length_squared}]]
}

# CHECKS AND REPORT
# Ohms and fF per micron from the fit; the flow's units are kohm and fF.
set failed 0
puts [format "%-6s %12s %12s %12s %12s %12s" layer length_um r_present r_fitted c_present c_fitted]
foreach index $fitted res $res_fit cap $cap_fit {
    set layer [lindex $routing $index]
    lassign [expr {[info exists present($layer)] ? $present($layer) : {- -}}] old_res old_cap
    puts [format "%-6s %12.0f %12s %12.5e %12s %12.5e" $layer [lindex $total_length $index] $old_res [expr {$res * 1e-3}] $old_cap $cap]
    if {$res <= 0 || $cap <= 0} {
        puts "FAIL layer_rc_fit: $layer fits to a resistance of $res ohm/um and a capacitance of $cap fF/um"
        set failed 1
    }
}
puts "set_wire_rc for placement estimates, per micron of Steiner length, not written:"
foreach type {signal clock} {
    lassign $wire_fit($type) res cap
    puts [format "%-6s %12s %12s %12.5e %12s %12.5e" $type - [lindex $present($type) 0] [expr {$res * 1e-3}] [lindex $present($type) 1] $cap]
}

# Residuals of the fitted layer model against extraction, and its total against extraction by net type
set cap_error 0.0
set cap_sum 0.0
set res_error 0.0
set res_sum 0.0
foreach type {signal clock} { set model($type) {0.0 0.0 0.0 0.0} }
foreach entry $nets {
    lassign $entry name type res cap via_res steiner layer_lengths
    set x [lmap index $fitted { lindex $layer_lengths $index }]
    set model_cap 0.0
    set model_res $via_res
    foreach xi $x c $cap_fit r $res_fit {
        set model_cap [expr {$model_cap + $xi * $c}]
        set model_res [expr {$model_res + $xi * $r}]
    }
    set cap_error [expr {$cap_error + abs($model_cap - $cap)}]
    set cap_sum [expr {$cap_sum + $cap}]
    set res_error [expr {$res_error + abs($model_res - $res)}]
    set res_sum [expr {$res_sum + $res}]
    set model($type) [lmap sum $model($type) value [list $model_cap $cap $model_res $res] { expr {$sum + $value} }]
}
puts [format "fit over %d nets: mean absolute error %.1f%% of extracted capacitance, %.1f%% of extracted resistance" \
    [llength $nets] [expr {100 * $cap_error / $cap_sum}] [expr {100 * $res_error / $res_sum}]]
foreach type {signal clock} {
    lassign $model($type) model_cap cap model_res res
    puts [format "%s nets: layer model over extraction %+.1f%% in capacitance, %+.1f%% in resistance" \
        $type [expr {100 * ($model_cap / $cap - 1)}] [expr {100 * ($model_res / $res - 1)}]]
}
if {$failed} { exit 1 }

# LAYER TABLE
set handle [open $::env(LAYER_RC) w]
puts $handle "# Generated by scripts/fit_layer_rc.tcl from OpenRCX extraction of the routed database; rerun it rather than editing this file."
puts $handle "# Kohm and fF per micron of global-route wire, read after the platform's setRC.tcl. Clock nets use the same layers."
foreach index $fitted res $res_fit cap $cap_fit {
    puts $handle [format "set_layer_rc -layer %s -resistance %.5e -capacitance %.5e" [lindex $routing $index] [expr {$res * 1e-3}] $cap]
}
close $handle
puts "PASS layer_rc_fit: $::env(LAYER_RC) written"
