# Writes the late FF timing model of the final database with both corners loaded, as a flow session with
# several corners would.
set platform $::env(PLATFORM_DIR)
set views $::env(HANDOFF_DIR)
define_corners SS FF
foreach corner {SS FF} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,SLVT}_${corner}_nldm_*.lib*] {
        read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
}
read_db $::env(FINAL_ODB)
read_spef $views/tdmr_sova.spef

rename set_driving_cell handoff_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
source constraints/func.sdc
set_propagated_clock [all_clocks]
write_timing_model -scene FF -library_name tdmr_sova_ff_late -cell_name tdmr_sova $::env(BROKEN_LIBERTY)
