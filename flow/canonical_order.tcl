foreach name {CANONICAL_ODB CANONICAL_WORK} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "canonical_order: $name is not set" }
}
set work $::env(CANONICAL_WORK)
file mkdir $work

read_db $::env(CANONICAL_ODB)
set block [ord::get_db_block]

# WHAT DEF DOES NOT CARRY
# DEF writes LOCKED and FIRM both as FIXED, and has no do-not-touch flag, block property, global connection
# rule or routing layer setting.
set locked {}
set firm {}
set untouchable_insts {}
foreach inst [$block getInsts] {
    switch [$inst getPlacementStatus] {
        LOCKED { lappend locked [$inst getName] }
        FIRM { lappend firm [$inst getName] }
    }
    if {[$inst isDoNotTouch]} { lappend untouchable_insts [$inst getName] }
}
set untouchable_nets {}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} { lappend untouchable_nets [$net getName] }
    if {[$net getNonDefaultRule] ne "NULL"} { error "canonical_order: net [$net getName] has a non-default rule" }
}
set properties {}
foreach property [odb::dbProperty_getProperties $block] {
    set name [$property getName]
    switch [$property getType] {
        0 { lappend properties [list String $name [[odb::dbStringProperty_find $block $name] getValue]] }
        1 { lappend properties [list Bool $name [[odb::dbBoolProperty_find $block $name] getValue]] }
        2 { lappend properties [list Int $name [[odb::dbIntProperty_find $block $name] getValue]] }
        3 { lappend properties [list Double $name [[odb::dbDoubleProperty_find $block $name] getValue]] }
        default { error "canonical_order: block property $name has type [$property getType]" }
    }
}
foreach {kind count} [list groups [llength [$block getGroups]] regions [llength [$block getRegions]] \
        "non-default rules" [llength [$block getNonDefaultRules]] "module instances" [llength [$block getModInsts]]] {
    if {$count} { error "canonical_order: the block has $count $kind, which the round trip does not keep" }
}
set connections {}
foreach rule [$block getGlobalConnects] {
    if {[$rule getRegion] ne "NULL"} { error "canonical_order: a global connection has a region" }
    lappend connections [list [[$rule getNet] getName] [$rule getInstPattern] [$rule getPinPattern]]
}
set layers [list [$block getMinRoutingLayer] [$block getMaxRoutingLayer] [$block getMinLayerForClock] \
    [$block getMaxLayerForClock]]
set access_indices [dict create]
foreach inst [$block getInsts] { dict set access_indices [$inst getPinAccessIdx] 1 }
set counts [list [llength [$block getInsts]] [llength [$block getNets]] [llength [$block getBTerms]]]

# ROUND TRIP
# The block is written as DEF, sorted by name and read into the same technology and libraries, so that its
# objects are numbered by their names. The repairs and the routers after the tree visit objects in that order.
write_def -version 5.8 $work/written.def
exec python3 [file join [file dirname [file normalize [info script]]] canonical_def.py] $work/written.def $work/sorted.def
# The libraries keep the block's pin access points, which must go with the block
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        foreach index [dict keys $access_indices] { $master clearPinAccess $index }
    }
}
odb::dbChip_destroy [[ord::get_db] getChip]
read_def $work/sorted.def
set block [ord::get_db_block]

foreach name $locked { [$block findInst $name] setPlacementStatus LOCKED }
foreach name $firm { [$block findInst $name] setPlacementStatus FIRM }
foreach name $untouchable_insts { [$block findInst $name] setDoNotTouch 1 }
foreach name $untouchable_nets { [$block findNet $name] setDoNotTouch 1 }
foreach rule $connections {
    lassign $rule net instances pins
    odb::dbGlobalConnect_create [$block findNet $net] NULL $instances $pins
}
lassign $layers bottom top clock_bottom clock_top
$block setMinRoutingLayer $bottom
$block setMaxRoutingLayer $top
$block setMinLayerForClock $clock_bottom
$block setMaxLayerForClock $clock_top
foreach property $properties {
    lassign $property kind name value
    odb::db${kind}Property_create $block $name $value
}
set read_counts [list [llength [$block getInsts]] [llength [$block getNets]] [llength [$block getBTerms]]]
if {$read_counts ne $counts} { error "canonical_order: instances, nets and ports $counts became $read_counts" }

write_db $::env(CANONICAL_ODB)
puts "canonical_order: $::env(CANONICAL_ODB) written in name order, [lindex $counts 0] instances, [lindex $counts 1] nets"
