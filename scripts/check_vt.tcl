# SLVT share of the placed cells against the specification's cap of 32%.
set slvt_cap 32.0

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP CORE_ANTENNACELL}} continue
    if {[string match "DECAP*" [$master getName]] || [string match "FILLER*" [$master getName]]} continue
    incr cells
    if {[string match "*_ASAP7_75t_SL" [$master getName]]} { incr slvt }
}
if {$cells == 0} {
    puts "FAIL vt_share: no placed cell found in $::env(CHECK_ODB)"
    exit 1
}
set share [expr {100.0 * $slvt / $cells}]
if {$share <= $slvt_cap} {
    puts [format "PASS vt_share: %d of %d cells SLVT, %.2f%% against a cap of %.0f%%" $slvt $cells $share $slvt_cap]
} else {
    puts [format "FAIL vt_share: %d of %d cells SLVT, %.2f%% against a cap of %.0f%%" $slvt $cells $share $slvt_cap]
    exit 1
}
