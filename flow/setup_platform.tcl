#!/usr/bin/env tclsh
# Usage: tclsh flow/setup_platform.tcl KIT_DIR OUT_DIR

if {[llength $argv] != 2} {
    puts stderr "usage: setup_platform.tcl KIT_DIR OUT_DIR"
    exit 2
}
lassign $argv kit out
set kit [file normalize $kit]
set out [file normalize $out]
if {![file exists $kit/config.mk]} {
    puts stderr "setup_platform: no platform at $kit"
    exit 1
}

# CELL LISTS
set synth_dont_use {
    DFFHQx4_ASAP7_75t_*
    DFFLQx4_ASAP7_75t_*
    DFFASRHQNx1_ASAP7_75t_*
}
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set hold_buffer BUFx2_ASAP7_75t_L
set repair_vt SL

# Every name and pattern must match a cell of the kit, so that a renamed cell stops the set-up.
set masters {}
foreach lef [glob $kit/lef/asap7sc7p5t_28_*_1x_*.lef] {
    set handle [open $lef]
    foreach line [split [read $handle] \n] {
        if {[regexp {^MACRO\s+(\S+)} $line -> name]} { lappend masters $name }
    }
    close $handle
}
foreach pattern [concat $synth_dont_use $clock_buffers $hold_buffer] {
    if {![llength [lsearch -all -glob $masters $pattern]]} {
        puts stderr "setup_platform: $pattern matches no cell of the kit"
        exit 1
    }
}
foreach pattern [list $kit/lef/asap7sc7p5t_28_${repair_vt}_1x_*.lef $kit/gds/asap7sc7p5t_28_${repair_vt}_*.gds] {
    if {![llength [glob -nocomplain $pattern]]} {
        puts stderr "setup_platform: the kit has no $pattern"
        exit 1
    }
}

# KIT VIEWS, READ IN PLACE
file delete -force $out
file mkdir $out
foreach entry [glob -directory $kit -tails *] {
    if {$entry in {config.mk setRC.tcl}} continue
    file link -symbolic $out/$entry $kit/$entry
}

# LAYER RC
# Every stage reads setRC.tcl: the kit's values first, then the table fitted to OpenRCX extraction of this block.
set layer_rc [file join [file dirname [file normalize [info script]]] layer_rc.tcl]
if {![file exists $layer_rc]} {
    puts stderr "setup_platform: no layer table at $layer_rc"
    exit 1
}
set handle [open $out/setRC.tcl w]
puts $handle "# Derived from $kit by flow/setup_platform.tcl; rerun it rather than editing this file."
puts $handle "source $kit/setRC.tcl"
puts $handle "source $layer_rc"
close $handle

# PLATFORM SETTINGS
set handle [open $out/config.mk w]
puts $handle "# Derived from $kit by flow/setup_platform.tcl; rerun it rather than editing this file."
puts $handle ""
puts $handle "# LVT is the primary flavour: synthesis, flops, clock tree, fill and taps"
puts $handle "export ASAP7_USE_VT = LVT"
puts $handle "include $kit/config.mk"
puts $handle ""
puts $handle "# Flops map to DFFHQN, whose scan twin is SDFH. No asynchronous flop is allowed."
puts $handle "export DONT_USE_CELLS += [join $synth_dont_use]"
puts $handle ""
puts $handle "# SLVT views for repair. Synthesis maps with LIB_FILES, which stay LVT only."
puts $handle "export ADDITIONAL_LEFS += [lindex [glob $kit/lef/asap7sc7p5t_28_${repair_vt}_1x_*.lef] 0]"
puts $handle "export GDS_FILES += [lindex [glob $kit/gds/asap7sc7p5t_28_${repair_vt}_*.gds] 0]"
puts $handle "export WC_REPAIR_LIB_FILES = \$(WC_NLDM_LIB_FILES) \$(subst PLACEHOLDER,$repair_vt,\$(WC_NLDM_LIB_FILES_T))"
puts $handle "export BC_REPAIR_LIB_FILES = \$(BC_NLDM_LIB_FILES) \$(subst PLACEHOLDER,$repair_vt,\$(BC_NLDM_LIB_FILES_T))"
puts $handle "export TC_REPAIR_LIB_FILES = \$(TC_NLDM_LIB_FILES) \$(subst PLACEHOLDER,$repair_vt,\$(TC_NLDM_LIB_FILES_T))"
puts $handle ""
puts $handle "# Clock tree and hold buffers"
puts $handle "export CTS_BUF_LIST = [join $clock_buffers]"
puts $handle "export HOLD_BUF_CELL = $hold_buffer"
puts $handle ""
puts $handle "# Signals on M2 to M7, clocks from M4; M8 and M9 carry power only"
puts $handle "export MIN_ROUTING_LAYER = M2"
puts $handle "export MIN_CLK_ROUTING_LAYER = M4"
puts $handle "export MAX_ROUTING_LAYER = M7"
close $handle

puts "setup_platform: $out derived from $kit"
