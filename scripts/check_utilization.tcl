# Starting utilization of the synthesized netlist on the frozen outline: standard cells after scan replacement
# (each DFFHQN counted as its SDFH twin, as flow/scan_replace.tcl swaps them) and the macros, over the core area
# of DIE_AREA_FILE. The outline was sized for 46%; outside UTILIZATION_MIN to UTILIZATION_MAX (percent) the
# netlist has moved far enough from the frozen one to call for a new outline, and the check fails.
# Environment: SYNTH_ODB, DIE_AREA_FILE, UTILIZATION_MIN, UTILIZATION_MAX.

foreach name {SYNTH_ODB DIE_AREA_FILE UTILIZATION_MIN UTILIZATION_MAX} {
    if {![info exists ::env($name)]} {
        puts "FAIL utilization: $name is not set"
        exit 1
    }
}

# CORE AREA
set core {}
set handle [open $::env(DIE_AREA_FILE) r]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*export\s+CORE_AREA\s*=\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$} $line -> x0 y0 x1 y1]} {
        set core [list $x0 $y0 $x1 $y1]
    }
}
close $handle
if {[llength $core] != 4} {
    puts "FAIL utilization: no CORE_AREA line in $::env(DIE_AREA_FILE)"
    exit 1
}
lassign $core x0 y0 x1 y1
set core_area [expr {($x1 - $x0) * ($y1 - $y0)}]

# CELL AREA AFTER SCAN REPLACEMENT
read_db $::env(SYNTH_ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cells 0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regsub {^DFFHQN(x[0-9]+_)} [$master getName] {SDFH\1} twin]} {
        set master [$db findMaster $twin]
        if {$master eq "NULL"} {
            puts "FAIL utilization: no scan twin $twin for [$inst getName]"
            exit 1
        }
        incr flops
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
if {$cells == 0} {
    puts "FAIL utilization: no standard cells in $::env(SYNTH_ODB)"
    exit 1
}

set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set summary [format "%.2f%% (cells %.1f um2 in %d cells, %d flops as SDFH; macros %.1f um2; core %.2f um2)" \
    $utilization $cell_area $cells $flops $macro_area $core_area]
if {$utilization < $::env(UTILIZATION_MIN) || $utilization > $::env(UTILIZATION_MAX)} {
    puts "FAIL utilization: $summary, outside $::env(UTILIZATION_MIN) to $::env(UTILIZATION_MAX)%"
    exit 1
}
puts "PASS utilization: $summary"
