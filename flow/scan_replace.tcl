set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# DFFHQN TO SDFH
# swapMaster needs equal pin lists, so each flop is rebuilt under its own name with the same connections.
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {![regsub {^DFFHQN(x[0-9]+_)} [$master getName] {SDFH\1} twin_name]} continue
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} { error "scan_replace: no $twin_name for $name" }

    set nets {}
    foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

# Any flop left without a scan twin would break a chain.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} continue
    if {![string match SDF* [$master getName]] && ![string match ICG* [$master getName]]} {
        error "scan_replace: [$inst getName] ([$master getName]) has no scan twin"
    }
}
puts "scan_replace: $swapped flops now SDFH, SE on scan_en"
