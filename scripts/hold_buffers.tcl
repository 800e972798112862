# Hold buffers of one database by the path that each repairs, and the scan shift hops taken apart, at FF.
set corner FF
set hold_pattern {^hold[0-9]+$}

proc fail {message} {
    puts "FAIL hold_buffers: $message"
    exit 1
}

foreach name {HOLD_ODB PLATFORM_DIR OUT_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set platform $::env(PLATFORM_DIR)
set out $::env(OUT_DIR)
set reference [expr {[info exists ::env(REFERENCE_DIR)] ? $::env(REFERENCE_DIR) : ""}]
foreach file [list $::env(HOLD_ODB) $platform/setRC.tcl $platform/rcx_patterns.rules constraints/flow.sdc] {
    if {![file exists $file]} { fail "$file is missing" }
}
if {$reference ne "" && ![file exists $reference/hops.tsv]} { fail "$reference/hops.tsv is missing" }
file mkdir $out
set problems {}

# LIBRARIES AND DATABASE
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,SLVT}_${corner}_nldm_*.lib*] {
    read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_db $::env(HOLD_ODB)
set block [ord::get_db_block]

set physical {CORE_WELLTAP CORE_SPACER ENDCAP CORE_ANTENNACELL}
set checked [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $checked [$master getName]] || [$master getType] in $physical} continue
    dict set checked [$master getName] 1
    if {[string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} continue
    if {[get_lib_cells -quiet */[$master getName]] eq ""} { lappend problems "no $corner timing view of [$master getName]" }
}

# PARASITICS
# A routed database is extracted with the OpenRCX rules, as sign-off does. Before routing, the tree stage's own
# estimate applies: placement wires, clock wires on M5.
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    set parasitics "OpenRCX extraction"
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out/extracted.spef
    read_spef $out/extracted.spef
} else {
    set parasitics "placement estimates, clock wires on M5"
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# CONSTRAINTS
# The flow's own SDC, as the repair saw it: scan_en is free, so shift and capture paths are both timed.
set ::clock_tree_built 1
source constraints/flow.sdc
set_propagated_clock [all_clocks]

# HOLD BUFFERS
# repair_timing -hold names its buffers hold<N>. A name of that form on anything but a buffer means the
# pattern no longer tells them apart.
set holds [dict create]
foreach inst [$block getInsts] {
    if {![regexp $hold_pattern [$inst getName]]} continue
    set master [$inst getMaster]
    set cell [get_lib_cells -quiet */[$master getName]]
    if {$cell eq "" || ![get_property $cell is_buffer]} {
        lappend problems "[$inst getName] matches the hold buffer names but is a [$master getName]"
        continue
    }
    dict set holds [$inst getName] [$master getName]
}
if {![dict size $holds]} {
    fail "no buffer named hold<N> in $::env(HOLD_ODB); the flow repairs hold from the clock tree on, so the names have changed"
}

# CLOCK ORIGIN
# Root port and nearest clock gate of a clock net, through buffers and inverters
set origins [dict create]
proc clock_origin {net} {
    global origins
    if {$net eq "NULL"} { return {unconnected ""} }
    set key [$net getName]
    if {[dict exists $origins $key]} { return [dict get $origins $key] }
    set result [list unknown ""]
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { set result [list [$bterm getName] ""] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set result [list [lindex [clock_origin [[$inst findITerm CLK] getNet]] 0] [$inst getName]]
        } else {
            set inputs {}
            foreach pin [$inst getITerms] {
                if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend inputs $pin }
            }
            if {[llength $inputs] == 1} { set result [clock_origin [[lindex $inputs 0] getNet]] }
        }
    }
    dict set origins $key $result
    return $result
}

proc sequential {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [$master getName]]}]
}

proc unit {name} {
    set first [lindex [split $name .] 0]
    return [expr {[string match u_* $first] ? $first : "top"}]
}

proc min_slack {pin} {
    set slack [get_property $pin slack_min]
    return [expr {[string is double -strict $slack] && abs($slack) < 1e6 ? $slack : ""}]
}

# WORST PATH THROUGH EACH BUFFER
# Forward from the output to the endpoint and back from the input to the startpoint, each step taking the pin
# of least hold slack. A cell's pin slack covers every path through it, so the walk follows the worst path.
# A port comes back as port:NAME.
proc walk_forward {pin} {
    for {set step 0} {$step < 500} {incr step} {
        set best ""
        set best_slack ""
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} { return "" }
        foreach port [get_ports -quiet -of_objects $net -filter "direction==output"] {
            set slack [min_slack $port]
            if {$slack ne "" && ($best eq "" || $slack < $best_slack)} {
                set best port:[get_name $port]
                set best_slack $slack
            }
        }
        foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
            set slack [min_slack $load]
            if {$slack ne "" && ($best eq "" || $slack < $best_slack)} {
                set best $load
                set best_slack $slack
            }
        }
        if {$best eq "" || [string match port:* $best]} { return $best }
        set inst [sta::sta_to_db_inst [$best instance]]
        if {[sequential $inst]} { return $best }
        set pin ""
        set best_slack ""
        foreach output [get_pins -quiet -of_objects [$best instance] -filter "direction==output"] {
            set slack [min_slack $output]
            if {$slack ne "" && ($pin eq "" || $slack < $best_slack)} {
                set pin $output
                set best_slack $slack
            }
        }
        if {$pin eq ""} { return "" }
    }
    return ""
}

proc walk_back {pin} {
    for {set step 0} {$step < 500} {incr step} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} { return "" }
        set driver [get_ports -quiet -of_objects $net -filter "direction==input"]
        if {$driver ne ""} { return port:[get_name $driver] }
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {[llength $driver] != 1} { return "" }
        set inst [sta::sta_to_db_inst [$driver instance]]
        if {[sequential $inst]} { return $driver }
        set pin ""
        set best_slack ""
        foreach input [get_pins -quiet -of_objects [$driver instance] -filter "direction==input"] {
            set slack [min_slack $input]
            if {$slack ne "" && ($pin eq "" || $slack < $best_slack)} {
                set pin $input
                set best_slack $slack
            }
        }
        if {$pin eq ""} { return "" }
    }
    return ""
}

# CLASSES
proc label {object} {
    return [expr {[string match port:* $object] ? [string range $object 5 end] : [get_full_name $object]}]
}

proc endpoint_class {start end} {
    if {[string match port:* $end]} { return "port: output [regsub {\[.*} [label $end] {}]" }
    if {[string match port:* $start]} { return "port: input [regsub {\[.*} [label $start] {}]" }
    set end_inst [sta::sta_to_db_inst [$end instance]]
    set start_inst [sta::sta_to_db_inst [$start instance]]
    if {[string match spare_* [$start_inst getName]] || [string match spare_* [$end_inst getName]]} { return spare }
    set end_pin [get_property $end lib_pin_name]
    if {[[$end_inst getMaster] isBlock]} { return "SRAM: input [regsub {\[.*} $end_pin {}]" }
    set start_unit [expr {[[$start_inst getMaster] isBlock] ? "SRAM" : [unit [$start_inst getName]]}]
    if {$end_pin eq "SI"} {
        set launch [[$start_inst findITerm CLK] getNet]
        set capture [[$end_inst findITerm CLK] getNet]
        if {$launch ne "NULL" && $launch eq $capture} { return "scan shift: same leaf net" }
        lassign [clock_origin $launch] launch_root launch_gate
        lassign [clock_origin $capture] capture_root capture_gate
        if {$launch_root ne $capture_root} { return "scan shift: across clocks" }
        if {$launch_gate eq $capture_gate} { return "scan shift: other leaf of the same gated branch" }
        return "scan shift: across gated branches"
    }
    if {[string match ICG* [[$end_inst getMaster] getName]]} {
        return "functional: $start_unit to clock gate in [unit [$end_inst getName]]"
    }
    if {$end_pin ne "D"} { return "functional: $start_unit to [unit [$end_inst getName]] pin $end_pin" }
    return "functional: $start_unit to [unit [$end_inst getName]]"
}

set classes [dict create]
set endpoints [dict create]
set class_endpoints [dict create]
set buffer_rows {}
dict for {name master} $holds {
    set inst [$block findInst $name]
    set output [get_pins -quiet $name/Y]
    set input [get_pins -quiet $name/A]
    if {$output eq "" || [[$inst findITerm Y] getNet] eq "NULL"} {
        lappend problems "$name drives no net"
        continue
    }
    set slack [min_slack $output]
    if {$slack eq ""} {
        lappend problems "$name lies on no timed hold path"
        continue
    }
    set end [walk_forward $output]
    set start [expr {$input eq "" ? "" : [walk_back $input]}]
    if {$end eq "" || $start eq ""} {
        lappend problems "$name: the walk from it found no [expr {$end eq "" ? "endpoint" : "startpoint"}]"
        continue
    }
    set class [endpoint_class $start $end]
    dict lappend classes $class $name
    dict set endpoints [label $end] 1
    dict set class_endpoints $class [label $end] 1
    lappend buffer_rows [list $name $master $class [label $start] [label $end] [format %.2f $slack]]
}

# SCAN SHIFT HOPS
# Every SI pin's worst hold path, split into its parts. crpr is the pessimism that the shared part of the tree
# takes back, and skew is the capture clock less the launch clock less crpr, so the slack is
#   clock_to_q + wire + buffers - hold_time - uncertainty - skew
# and "at zero skew" is that slack with skew and buffers taken out. The clock arrivals and crpr come from the
# JSON form of the report, which alone carries them.
# Spare flops (flow/spares.tcl) have SI tied and lie on no chain, so they have no hop.
set si_pins {}
set spare_flops 0
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    if {[string match spare_* [$inst getName]]} {
        incr spare_flops
        continue
    }
    set iterm [$inst findITerm SI]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend si_pins [get_pins [$iterm getName]] }
}
if {![llength $si_pins]} { lappend problems "no connected SI pin" }

proc last_arrival {text} {
    set times [regexp -all -inline {"arrival": ([-+0-9.eE]+)} $text]
    if {![llength $times]} { return "" }
    return [expr {[lindex $times end] * 1e12}]
}

sta::redirect_string_begin
report_checks -to $si_pins -path_delay min -group_path_count [llength $si_pins] -endpoint_path_count 1 \
    -unique_paths_to_endpoint -format json
set report [sta::redirect_string_end]
set clocks [dict create]
foreach chunk [lrange [split [string map [list "\"type\": \"check\"" \x01] $report] \x01] 1 end] {
    set launch ""
    set capture ""
    if {[regexp {"endpoint": "([^"]*)"} $chunk -> pin]
            && [regexp {"crpr": ([-+0-9.eE]+),\s*"margin": ([-+0-9.eE]+)} $chunk -> crpr hold_time]} {
        set source [string first {"source_clock_path"} $chunk]
        set data [string first {"source_path"} $chunk]
        set target [string first {"target_clock_path"} $chunk]
        set arrival [string first {"data_arrival_time"} $chunk]
        if {$source >= 0 && $data > $source} { set launch [last_arrival [string range $chunk $source $data]] }
        if {$target >= 0 && $arrival > $target} { set capture [last_arrival [string range $chunk $target $arrival]] }
    }
    if {$launch eq "" || $capture eq ""} {
        if {[regexp {"startpoint": "([^"]*)"} $chunk -> start] && [get_ports -quiet $start] ne ""} continue
        fail "unparsed path in the JSON report: [string range $chunk 0 300]"
    }
    dict set clocks $pin [list $launch $capture [expr {-$crpr * 1e12}] [expr {$hold_time * 1e12}]]
}

set hops [dict create]
foreach path_end [find_timing_paths -to $si_pins -path_delay min -group_path_count [llength $si_pins] \
        -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set points [get_property $path_end points]
    set start [get_property [lindex $points 0] pin]
    if {[$start is_top_level_port]} continue
    set end [get_full_name [get_property $path_end endpoint]]
    if {![dict exists $clocks $end]} {
        lappend problems "$end: no clock arrivals in the JSON report"
        continue
    }
    lassign [dict get $clocks $end] launch capture crpr hold_time
    set class [endpoint_class $start [get_property $path_end endpoint]]
    set previous [get_property [lindex $points 0] arrival]
    set clock_to_q [expr {$previous - $launch}]
    set wire 0.0
    set buffers 0.0
    set count 0
    foreach point [lrange $points 1 end] {
        set pin [get_property $point pin]
        set time [get_property $point arrival]
        if {[get_property $pin direction] eq "output"} {
            set buffers [expr {$buffers + $time - $previous}]
            if {[regexp $hold_pattern [get_full_name [$pin instance]]]} { incr count }
        } else {
            set wire [expr {$wire + $time - $previous}]
        }
        set previous $time
    }
    set slack [get_property $path_end slack]
    set required [sta::time_sta_ui [$path_end data_required_time]]
    set uncertainty [expr {$required - $capture + $crpr - $hold_time}]
    set skew [expr {$capture - $crpr - $launch}]
    dict set hops $end [list $class $count $launch $capture $crpr $skew $clock_to_q $wire $buffers \
        $hold_time $uncertainty $slack [expr {$clock_to_q + $wire - $hold_time - $uncertainty}]]
}
set hop_fields {class hold_buffers launch capture crpr skew clock_to_q wire buffers hold_time uncertainty slack zero_skew}

# REFERENCE
# The hops of an earlier stage, as its own run of this script wrote them
set earlier [dict create]
if {$reference ne ""} {
    set handle [open $reference/hops.tsv]
    set header [split [gets $handle] \t]
    if {$header ne [list endpoint {*}$hop_fields]} { fail "$reference/hops.tsv has the columns $header" }
    while {[gets $handle line] >= 0} {
        set fields [split $line \t]
        dict set earlier [lindex $fields 0] [lrange $fields 1 end]
    }
    close $handle
}

if {[llength $problems]} {
    foreach problem $problems { puts "FAIL hold_buffers: $problem" }
    exit 1
}

# TABLES
set handle [open $out/buffers.tsv w]
puts $handle [join {buffer cell class startpoint endpoint slack_ps} \t]
foreach row $buffer_rows { puts $handle [join $row \t] }
close $handle
set handle [open $out/hops.tsv w]
puts $handle [join [list endpoint {*}$hop_fields] \t]
dict for {end entry} $hops {
    puts $handle [join [list $end [lindex $entry 0] [lindex $entry 1] {*}[lmap value [lrange $entry 2 end] { format %.2f $value }]] \t]
}
close $handle

set text [open $out/hold_buffers.txt w]
proc emit {args} {
    global text
    puts $text [join $args]
    puts [join $args]
}

proc mean {values} {
    if {![llength $values]} { return "" }
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc quantile {values fraction} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1) + 0.5)}]]
}

emit "Hold buffers in $::env(HOLD_ODB)"
emit "Corner $corner, constraints/flow.sdc, parasitics from $parasitics"
emit [format "%d hold buffers on %d endpoints" [dict size $holds] [dict size $endpoints]]
emit ""
emit [format "%-60s %8s %9s %10s" class buffers endpoints "slack ps"]
foreach class [lsort [dict keys $classes]] {
    set slacks [lmap row $buffer_rows { if {[lindex $row 2] ne $class} continue; lindex $row 5 }]
    emit [format "%-60s %8d %9d %10.1f" $class [llength [dict get $classes $class]] [dict size [dict get $class_endpoints $class]] \
        [tcl::mathfunc::min {*}$slacks]]
}

emit ""
emit [format "%-60s %8s" cell buffers]
set cells [dict create]
dict for {name master} $holds { dict incr cells $master }
foreach master [lsort [dict keys $cells]] { emit [format "%-60s %8d" $master [dict get $cells $master]] }

if {$reference ne "" && [file exists $reference/buffers.tsv]} {
    set handle [open $reference/buffers.tsv]
    gets $handle
    set before [dict create]
    while {[gets $handle line] >= 0} { dict set before [lindex [split $line \t] 0] 1 }
    close $handle
    set kept [llength [lmap name [dict keys $holds] { if {![dict exists $before $name]} continue; set name }]]
    emit ""
    emit [format "%d of them were in %s, %d are new, %d of those are gone" $kept $reference \
        [expr {[dict size $holds] - $kept}] [expr {[dict size $before] - $kept}]]
}

# Mean of each part of the hops, by class, and with and without hold buffers
emit ""
emit "Scan shift hops (SI), mean in ps; skew is capture less launch less CRPR; at zero skew also drops the buffers"
if {$spare_flops} { emit "The $spare_flops spare flops have no hop: their SI is tied." }
set columns {launch capture crpr skew clock_to_q wire buffers hold_time uncertainty slack zero_skew}
emit [format "%-48s %6s %9s" hops count buffered] {*}[lmap column $columns { format %9s $column }]
set groups [dict create]
dict for {end entry} $hops {
    dict lappend groups [lindex $entry 0] $entry
    dict lappend groups "all hops" $entry
}
foreach group [concat [lsort [lsearch -all -inline -not [dict keys $groups] "all hops"]] [list "all hops"]] {
    set entries [dict get $groups $group]
    set buffered [llength [lmap entry $entries { if {[lindex $entry 1] == 0} continue; set entry }]]
    set row [format "%-48s %6d %9d" [string map {"scan shift: " ""} $group] [llength $entries] $buffered]
    for {set index 2} {$index < 13} {incr index} {
        append row [format " %9.1f" [mean [lmap entry $entries { lindex $entry $index }]]]
    }
    emit $row
}

# Hops that are short of a hold margin even with launch and capture on one clock net
set zero_skew [lmap entry [dict values $hops] { lindex $entry 12 }]
emit ""
emit "Hops short of a hold margin at zero skew, without buffers"
foreach margin {0 5 10 20} {
    set short [llength [lmap value $zero_skew { if {$value >= $margin} continue; set value }]]
    emit [format "  margin %2d ps: %6d of %d hops" $margin $short [llength $zero_skew]]
}
emit [format "  zero-skew slack: 10%% %.1f, median %.1f, 90%% %.1f ps" [quantile $zero_skew 0.1] \
    [quantile $zero_skew 0.5] [quantile $zero_skew 0.9]]

# Change of each hop from the earlier stage, on hops whose hold buffers are as many as there
if {$reference ne ""} {
    set changes [dict create]
    set compared 0
    dict for {end entry} $hops {
        if {![dict exists $earlier $end]} continue
        set old [dict get $earlier $end]
        if {[lindex $old 1] != [lindex $entry 1]} continue
        incr compared
        foreach column {skew clock_to_q wire buffers hold_time slack} index {5 6 7 8 9 11} {
            dict lappend changes $column [expr {[lindex $entry $index] - [lindex $old $index]}]
        }
    }
    emit ""
    if {!$compared} {
        emit "No hop has as many hold buffers here as in $reference"
    } else {
        emit "Change from $reference on $compared hops with as many hold buffers, in ps"
        emit [format "%-14s %9s %9s %9s %9s %9s %9s" part mean min 10% median 90% max]
        dict for {column values} $changes {
            emit [format "%-14s %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" $column [mean $values] [tcl::mathfunc::min {*}$values] \
                [quantile $values 0.1] [quantile $values 0.5] [quantile $values 0.9] [tcl::mathfunc::max {*}$values]]
        }
        set slacks [dict get $changes slack]
        emit [format "Hops that lost more than 1, 5 and 10 ps of hold slack: %d, %d, %d" \
            {*}[lmap limit {-1 -5 -10} { llength [lmap value $slacks { if {$value >= $limit} continue; set value }] }]]
    }
}
close $text
