# HOLD AFTER LEGALIZATION
# The flow's repair at global route times its new hold buffers on estimates, and the legalization after it moves
# cells and clock buffers by up to 14 um. Hold is therefore timed again on the global routes of the legalized
# database and repaired once more, so that detailed routing starts from the hold that route_hold asks for.
estimate_parasitics -global_routing
report_worst_slack -min -digits 3

repair_timing -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold_repair.rpt

estimate_parasitics -global_routing
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3
write_guides $::env(RESULTS_DIR)/route.guide
