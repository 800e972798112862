set utilization 0.46
set aspect 2.0
set margin 2.16 ;# 40 sites and 8 rows
set row_pair 0.54

read_db $::env(SYNTH_ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CELL AREA AFTER SCAN REPLACEMENT
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regsub {^DFFHQN(x[0-9]+_)} [$master getName] {SDFH\1} twin]} {
        set master [$db findMaster $twin]
        if {$master eq "NULL"} { error "no scan twin $twin for [$inst getName]" }
        incr flops
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# OUTLINE
# The die is twice as wide as high, and the core keeps the same margin on every side.
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {(-2.0 * $margin + sqrt(4.0 * $margin * $margin + 8.0 * $core_target)) / 4.0}]
set core_height [expr {round($core_height / $row_pair) * $row_pair}]
set die_height [expr {$core_height + 2.0 * $margin}]
set die_width [expr {$aspect * $die_height}]
set core_width [expr {$die_width - 2.0 * $margin}]
set achieved [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

set handle [open $::env(DIE_AREA_FILE) w]
puts $handle [format "export DIE_AREA = 0 0 %.3f %.3f" $die_width $die_height]
puts $handle [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $margin $margin \
    [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
puts $handle [format "# cells %.1f um2 (%d flops as SDFH), macros %.1f um2, utilization %.2f%%" \
    $cell_area $flops $macro_area [expr {100.0 * $achieved}]]
close $handle
puts [format "size_die: die %.3f x %.3f um, core %.3f x %.3f um, utilization %.2f%%" \
    $die_width $die_height $core_width $core_height [expr {100.0 * $achieved}]]
