set block [ord::get_db_block]
set db [ord::get_db]
source [file join [file dirname [info script]] .. constraints scan_chains.tcl]
set port_buffer [$db findMaster BUFx4_ASAP7_75t_L]

# Follows a clock net back through buffers, inverters and clock gates to the port that drives it.
proc scan_clock_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set inputs [list [$inst findITerm CLK]]
        } else {
            set inputs {}
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs $iterm }
            }
        }
        if {[llength $inputs] != 1} { return "" }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

# Flops whose D pin a net reaches directly or through one buffer or inverter.
proc scan_data_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "D" && [string match SDF* [[$inst getMaster] getName]]} {
            lappend found $inst
        } elseif {[regexp {^(BUF|INV)x} [[$inst getMaster] getName]]} {
            set output [$inst findITerm Y]
            if {[$output getNet] ne "NULL"} {
                foreach next [[$output getNet] getITerms] {
                    set load [$next getInst]
                    if {[[$next getMTerm] getName] eq "D" && [string match SDF* [[$load getMaster] getName]]} {
                        lappend found $load
                    }
                }
            }
        }
    }
    return [lsort -unique $found]
}

proc scan_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# FLOPS BY CLOCK DOMAIN
set domains [dict create]
foreach clock [dict keys $scan_chains] { dict set domains $clock {} }
# Spare flops (flow/spares.tcl) stay off the chains, their SI, SE and clock tied.
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set clock [scan_clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $scan_chains $clock]} {
        error "scan_stitch: [$inst getName] is clocked from '$clock', which has no chains"
    }
    dict lappend domains $clock $inst
}

# SYNCHRONIZERS
# Each first stage shifts straight into the flop that it feeds, so the two stay adjacent and no chain ends
# on a first stage.
set second_stage [dict create]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || ![string match *.first_stage* [$inst getName]]} continue
    set loads [scan_data_loads [[$inst findITerm QN] getNet]]
    if {[llength $loads] != 1} {
        error "scan_stitch: first stage [$inst getName] feeds [llength $loads] flops, one expected"
    }
    set clock [scan_clock_port [[$inst findITerm CLK] getNet]]
    if {[scan_clock_port [[[lindex $loads 0] findITerm CLK] getNet]] ne $clock} {
        error "scan_stitch: [$inst getName] and [[lindex $loads 0] getName] are in different domains"
    }
    dict set second_stage $inst [lindex $loads 0]
}
if {![dict size $second_stage]} { error "scan_stitch: no synchronizer first stage found" }
set followers [dict values $second_stage]

set ports 0
foreach bterm [$block getBTerms] {
    if {[string match {scan_in\[*} [$bterm getName]]} { incr ports }
}
if {$ports != [tcl::mathop::+ {*}[dict values $scan_chains]]} {
    error "scan_stitch: the design has $ports scan_in ports, and scan_chains.tcl lists [dict values $scan_chains] chains"
}

# CHAIN ORDER
# A domain is cut into vertical strips of equal flop count, one a chain. Each chain runs up the west half
# of its strip and back down the east half, so that both ends lie near the scan pins on the south edge.
set chains {}
dict for {clock count} $scan_chains {
    set units {}
    set flops 0
    foreach inst [dict get $domains $clock] {
        if {$inst in $followers} continue
        set members [expr {[dict exists $second_stage $inst] ? [list $inst [dict get $second_stage $inst]] : [list $inst]}]
        lappend units [list {*}[scan_centre $inst] $members]
        incr flops [llength $members]
    }
    if {$flops > $count * $scan_chain_limit} {
        error "scan_stitch: $flops flops on $clock do not fit $count chains of $scan_chain_limit"
    }

    set strips [lrepeat $count {}]
    set before 0
    foreach unit [lsort -integer -index 0 $units] {
        set index [expr {min($count - 1, $before * $count / $flops)}]
        lset strips $index [concat [lindex $strips $index] [list $unit]]
        incr before [llength [lindex $unit 2]]
    }

    foreach strip $strips {
        set xs [lsort -integer [lmap unit $strip { lindex $unit 0 }]]
        set middle [lindex $xs [expr {[llength $xs] / 2}]]
        set west {}
        set east {}
        foreach unit $strip {
            if {[lindex $unit 0] < $middle} { lappend west $unit } else { lappend east $unit }
        }
        set order {}
        foreach unit [concat [lsort -integer -index 1 $west] [lsort -integer -decreasing -index 1 $east]] {
            lappend order {*}[lindex $unit 2]
        }
        if {[llength $order] > $scan_chain_limit} {
            error "scan_stitch: a $clock chain of [llength $order] flops"
        }
        lappend chains $clock $order
    }
}

# STITCHING
# SDFH has only QN, so the data inverts at every link. The first SI and the last QN each get a buffer at
# their port, and the tie cell that holds scan_out low in the RTL is removed.
proc scan_port_buffer {block master name bterm} {
    set box [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

set index 0
set stitched 0
foreach {clock order} $chains {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} { error "scan_stitch: no scan_in/scan_out\[$index\] for a $clock chain" }

    set input_net [$scan_in getNet]
    if {$input_net eq "NULL"} {
        set input_net [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $input_net
    }
    set buffer [scan_port_buffer $block $port_buffer scan_in_buffer_$index $scan_in]
    [$buffer findITerm A] connect $input_net
    set net [odb::dbNet_create $block scan_chain_${index}_head]
    [$buffer findITerm Y] connect $net

    foreach inst $order {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block [$inst getName]_scan]
            [$inst findITerm QN] connect $net
        }
    }

    set output_net [$scan_out getNet]
    foreach iterm [$output_net getITerms] {
        set tie [$iterm getInst]
        if {![string match TIE* [[$tie getMaster] getName]]} {
            error "scan_stitch: scan_out\[$index\] is driven by [$tie getName], not a tie cell"
        }
        $iterm disconnect
        set used 0
        foreach other [$tie getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set used 1 }
        }
        if {!$used} { odb::dbInst_destroy $tie }
    }
    set buffer [scan_port_buffer $block $port_buffer scan_out_buffer_$index $scan_out]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output_net

    incr stitched [llength $order]
    puts "scan_stitch: chain $index on $clock, [llength $order] flops"
    incr index
}
puts "scan_stitch: $stitched flops on $index chains, [dict size $second_stage] synchronizers kept whole"
