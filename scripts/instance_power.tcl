# Power of each instance at TT, in watts. The workload's activity comes from the power table that signoff writes
# from its gate-level simulation (POWER_TABLE). Without that table the timer's default activity applies.
# Each SRAM draws the macro power of the sign-off limits in place of its Liberty figure, which is a placeholder:
# signoff adds the two.

proc plain_name {name} {
    return [string map {\\ {}} $name]
}

proc instance_power {block platform out} {
    set limits signoff/tdmr_sova.limits.toml
    if {![file exists $limits]} { error "$limits is missing" }
    set handle [open $limits]
    set text [read $handle]
    close $handle
    if {![regexp -line {^macro_mw\.fakeram_256x64\s*=\s*([0-9.]+)} $text -> sram_mw]} {
        error "$limits gives no macro_mw.fakeram_256x64"
    }

    set watts [dict create]
    set table [expr {[info exists ::env(POWER_TABLE)] ? $::env(POWER_TABLE) : ""}]
    if {$table ne "" && [file exists $table]} {
        set handle [open $table]
        set header [split [gets $handle] \t]
        if {[lrange $header 0 1] ne {instance cell} || [lindex $header 5] ne "total_w"} {
            error "$table has the columns $header"
        }
        while {[gets $handle line] >= 0} {
            set fields [split $line \t]
            if {![string is double -strict [lindex $fields 5]]} { error "unparsed line in $table: $line" }
            dict set watts [lindex $fields 0] [lindex $fields 5]
        }
        close $handle
        set source "activity of the workload run (signoff's $table)"
    } else {
        # DEFAULT ACTIVITY
        foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,SLVT}_TT_nldm_*.lib*] {
            read_liberty $lib
        }
        read_liberty $platform/lib/NLDM/fakeram_256x64.lib
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $out/power.spef
        read_spef $out/power.spef
        set ::clock_tree_built 1
        set mode func
        source constraints/common.tcl
        set_propagated_clock [all_clocks]
        foreach inst [get_cells *] {
            dict set watts [plain_name [get_full_name $inst]] [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
        }
        set source "the timer's default activity (no workload table at '$table'), an estimate"
    }

    # Every placed instance must have a figure
    set missing {}
    set replaced 0.0
    foreach inst [$block getInsts] {
        set name [plain_name [$inst getName]]
        if {![dict exists $watts $name]} {
            lappend missing $name
            continue
        }
        if {[[$inst getMaster] isBlock]} {
            set replaced [expr {$replaced + [dict get $watts $name]}]
            dict set watts $name [expr {$sram_mw / 1e3}]
        }
    }
    if {[llength $missing]} { error "[llength $missing] instances have no power figure, [lindex $missing 0] first" }
    return [list $watts $source $sram_mw $replaced]
}
