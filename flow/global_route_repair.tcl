# HOLD AFTER LEGALIZATION
# The flow's repair at global route times its new hold buffers on estimates, and the legalization after it moves
# cells and clock buffers by up to 14 um. Hold is therefore timed again on the global routes of the legalized
# database and repaired once more, so that detailed routing starts from the hold that route_hold asks for.
estimate_parasitics -global_routing
report_worst_slack -min -digits 3

# Clock wires beside the fabric bus extract well above their global-route estimate (r20, clknet_1_1_0_fab_clk
# 29 ps estimated and 45 ps extracted at FF), and pairs whose clocks split near the root lose that as hold. This
# pass repairs with late clock wires 10% slower on top of the 5% OCV of the SDC, which is then set back.
set_timing_derate -late -clock -net_delay [expr {1.05 * 1.10}]
repair_timing -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
set_timing_derate -late -clock -net_delay 1.05
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold_repair.rpt

estimate_parasitics -global_routing
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3
write_guides $::env(RESULTS_DIR)/route.guide
