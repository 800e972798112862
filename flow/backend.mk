# Settings from the clock tree to the GDS. The stages up to placement read flow/config.mk alone, so that a
# change here reruns only the stages that it concerns.
include $(dir $(DESIGN_CONFIG))config.mk

# CLOCK TREE
# The plan is in flow/clock_tree.tcl. Timing repair moves to the POST_CTS hook, which reads the SDC again
# once the tree is built, and ORFS has unset SDC_FILE by then.
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/clock_tree.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/clock_tree_repair.tcl
export FLOW_SDC := $(PROJECT_ROOT)/constraints/flow.sdc
export SKIP_CTS_REPAIR_TIMING = 1
# No non-default rule on the trunks: with one, repair_timing after the tree can stop on ODB-0445
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels -apply_ndr none \
	-buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L

# TIMING REPAIR
# The setup margin of each repair is its stage's margin in flow/stage_margins.tcl, which the Makefile passes
# to the clock tree and global route steps. The hold margin covers the gap from the tree stage's estimates
# to extraction. In r10 the 5,822 scan hops whose buffers did not change moved by +0.2 ps on average and
# -1.0 ps at the 10th percentile, and the bus inputs by -6.7 ps at worst, so 10 ps holds them. At 20 ps,
# 2,376 of 5,919 scan hops missed with no skew at all (clock-to-QN 35.6 ps at FF), which took 4,412 of the
# tree stage's 6,430 hold buffers. Ports that lose more are repaired again after global routing.
export HOLD_SLACK_MARGIN = 10
# Extracted slews ran up to 58% above the global-route estimates on long M2 and M3 runs in the bus area (r20,
# net11369 into _062044_/A, 210 ps estimated and 332 ps extracted), so repair_design after global routing aims 40%
# under the Liberty limit.
export SLEW_MARGIN = 40

# ROUTING
# Signals stay on M2 to M7 and clocks on M4 to M7, as the platform set-up limits them.
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# FILL
# Repair swaps some cells to SLVT, and the filler placer stops (DPL-0050) without fillers of that implant.
export FILL_CELLS = $(foreach flavour,L SL,$(addsuffix $(flavour),$(FILL_CELLS_T)))

# FINAL
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/final_report.tcl
export SKIP_REPORT_METRICS = 1
