# No margin on any stage, for the failing test of scripts/stage_margins.tcl.
foreach stage {placed cts global_routed routed} {
    dict set stage_margins $stage margin 0
    dict set stage_margins $stage reason "none"
}
