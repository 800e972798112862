NUM_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow
DESIGN := tdmr_sova

ROOT := $(CURDIR)
BUILD := $(ROOT)/build
STAMPS := $(BUILD)/stamps
SAVED := $(BUILD)/$(DESIGN)
PLATFORM_DIR := $(BUILD)/platform/asap7
RESULTS := $(BUILD)/flow/results/asap7/$(DESIGN)/base
LOGS := $(BUILD)/flow/logs/asap7/$(DESIGN)/base
REPORTS := $(BUILD)/flow/reports/asap7/$(DESIGN)/base

export FLOW_HOME

# SKIP_REPORT_METRICS = 1 leaves out the flow's timing report at the end of each step. The databases stay the same,
# but the stages' stamps change with it, so that a later full run writes its reports.
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(BUILD)/flow \
	PLATFORM_HOME=$(BUILD)/platform NUM_CORES=$(NUM_CORES)$(if $(filter 1,$(SKIP_REPORT_METRICS)), SKIP_REPORT_METRICS=1)
OPENROAD := openroad -no_init -no_splash -threads $(NUM_CORES) -exit

# From the clock tree on, ORFS reads flow/backend.mk, which includes flow/config.mk.
ORFS_BACKEND := $(ORFS) DESIGN_CONFIG=$(ROOT)/flow/backend.mk

# STAGE INPUTS
SETUP_INPUTS := flow/setup_platform.tcl flow/layer_rc.tcl $(FLOW_HOME)/platforms/asap7/config.mk
SYNTH_INPUTS := $(STAMPS)/setup $(sort $(wildcard rtl/*.sv rtl/*.svh)) flow/config.mk \
	$(wildcard constraints/*.sdc constraints/*.tcl)
FLOORPLAN_INPUTS := $(STAMPS)/synth flow/config.mk flow/die_area.mk flow/floorplan.tcl flow/spares.tcl flow/spares.csv \
	flow/scan_replace.tcl flow/bus_stages.tcl flow/pdn.tcl flow/pdn_check.tcl
PLACE_INPUTS := $(STAMPS)/floorplan flow/config.mk flow/global_place.tcl flow/scan_stitch.tcl
CTS_INPUTS := $(STAMPS)/place flow/backend.mk flow/clock_tree.tcl flow/clock_tree_repair.tcl flow/scan_restitch.tcl \
	flow/canonical_order.tcl flow/canonical_def.py
ROUTE_INPUTS := $(STAMPS)/cts flow/backend.mk $(PLATFORM_DIR)/fastroute.tcl flow/global_route_repair.tcl
ECO_INPUTS := $(STAMPS)/route flow/backend.mk $(PLATFORM_DIR)/fastroute.tcl flow/eco.tcl

# Setup margin in ps of a stage, from flow/stage_margins.tcl: the repair of that stage aims at it. The margin
# is part of the stage's command, so a new margin reruns the stage and an edited reason does not.
stage_margin = $(or $(shell sed -n 's/^dict set stage_margins $(1) margin \([0-9.]*\)$$/\1/p' flow/stage_margins.tcl),\
	$(error no margin for $(1) in flow/stage_margins.tcl))
# Hold in ps that the final database keeps for the chip, from the same file: the ECO repairs up to it.
chip_hold = $(or $(shell sed -n 's/^set chip_hold \([0-9.]*\)$$/\1/p' flow/stage_margins.tcl),\
	$(error no chip_hold in flow/stage_margins.tcl))
# Hold in ps that global route repairs to, from the same file
route_hold = $(or $(shell sed -n 's/^set route_hold \([0-9.]*\)$$/\1/p' flow/stage_margins.tcl),\
	$(error no route_hold in flow/stage_margins.tcl))
# Setup in ps that global route repairs to, from the same file
route_setup = $(or $(shell sed -n 's/^set route_setup \([0-9.]*\)$$/\1/p' flow/stage_margins.tcl),\
	$(error no route_setup in flow/stage_margins.tcl))
FINAL_INPUTS := $(STAMPS)/eco flow/backend.mk flow/final_report.tcl scripts/gds_fixed_dates.py

# A stage runs again when the content of its inputs, the stamps of the stages before it or its own
# command changes; dates are never compared. $(1) stage, $(2) inputs, $(3) result, $(4) recipe.
define staged
	@mkdir -p $(STAMPS) $(SAVED)
	@sha256sum $(2) > /dev/null || exit 1; \
	hash=$$( (sha256sum $(2); echo '$(4)') | sha256sum | cut -c1-64); \
	if [ -f $(STAMPS)/$(1) ] && [ -f $(3) ] && [ "$$(cat $(STAMPS)/$(1))" = "$$hash" ]; then \
		echo "$(1): up to date"; \
	else \
		rm -f $(STAMPS)/$(1) && $(4) && echo $$hash > $(STAMPS)/$(1); \
	fi
endef

.PHONY: all setup synth floorplan place cts route eco final signoff
all: place

setup:
	$(call staged,setup,$(SETUP_INPUTS),$(PLATFORM_DIR)/config.mk,\
		tclsh flow/setup_platform.tcl $(FLOW_HOME)/platforms/asap7 $(PLATFORM_DIR))

# A name in the flow's SDC that matches nothing stops synthesis.
synth: setup
	$(call staged,synth,$(SYNTH_INPUTS),$(SAVED)/synth.odb,\
		rm -rf $(RESULTS) $(LOGS) $(REPORTS) && \
		$(ORFS) do-yosys-canonicalize do-yosys do-1_synth && \
		! grep -E "WARNING STA-[0-9]+.*(not found|no valid objects)" $(LOGS)/1_synth.log && \
		cp $(RESULTS)/1_2_yosys.v $(SAVED)/synth.v && \
		cp $(RESULTS)/1_synth.sdc $(SAVED)/synth.sdc && \
		cp $(RESULTS)/1_synth.odb $(SAVED)/synth.odb)

floorplan: synth
	$(call staged,floorplan,$(FLOORPLAN_INPUTS),$(SAVED)/floorplan.odb,\
		$(ORFS) do-floorplan && \
		cp $(RESULTS)/2_1_floorplan.odb $(SAVED)/floorplan_start.odb && \
		cp $(RESULTS)/2_floorplan.odb $(SAVED)/floorplan.odb && \
		cp $(RESULTS)/2_floorplan.sdc $(SAVED)/floorplan.sdc)

place: floorplan
	$(call staged,place,$(PLACE_INPUTS),$(SAVED)/placed.odb,\
		$(ORFS) do-place && \
		cp $(RESULTS)/3_3_place_gp.odb $(SAVED)/global_placed.odb && \
		cp $(RESULTS)/3_place.odb $(SAVED)/placed.odb && \
		cp $(RESULTS)/3_place.sdc $(SAVED)/placed.sdc)

# The tree stage creates objects in an order that changes from run to run, and the stages after it visit objects
# in database order. flow/canonical_order.tcl renumbers its database by name, and global and detailed routing then
# repeat from it.
CANONICAL = env CANONICAL_WORK=$(BUILD)/canonical $(OPENROAD) flow/canonical_order.tcl

cts: place
	$(call staged,cts,$(CTS_INPUTS),$(SAVED)/cts.odb,\
		$(ORFS_BACKEND) SETUP_SLACK_MARGIN=$(call stage_margin,cts) do-cts && \
		CANONICAL_ODB=$(RESULTS)/4_cts.odb $(CANONICAL) > $(LOGS)/4_2_canonical.log && \
		cp $(RESULTS)/4_cts.odb $(SAVED)/cts.odb && \
		cp $(RESULTS)/4_cts.sdc $(SAVED)/cts.sdc)

# The globally routed database is kept as well: its congestion and timing are judged before detailed routing.
route: cts
	$(call staged,route,$(ROUTE_INPUTS),$(SAVED)/routed.odb,\
		$(ORFS_BACKEND) SETUP_SLACK_MARGIN=$(route_setup) HOLD_SLACK_MARGIN=$(route_hold) \
			POST_GLOBAL_ROUTE_TCL=$(ROOT)/flow/global_route_repair.tcl do-5_1_grt && \
		cp $(RESULTS)/5_1_grt.odb $(SAVED)/global_routed.odb && \
		cp $(RESULTS)/5_1_grt.sdc $(SAVED)/global_routed.sdc && \
		$(ORFS_BACKEND) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc && \
		cp $(RESULTS)/5_route.odb $(SAVED)/routed.odb && \
		cp $(RESULTS)/5_route.sdc $(SAVED)/routed.sdc)

# The ECO reads the flow's own settings for libraries, extraction, routing and fill.
ECO_SETTINGS := SLOW_LIB_FILES FAST_LIB_FILES RCX_RULES FILL_CELLS DONT_USE_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
	MIN_CLK_ROUTING_LAYER DETAILED_ROUTE_END_ITERATION MAX_REPAIR_ANTENNAS_ITER_DRT
ECO_ENV = eval "$$($(ORFS_BACKEND) $(addprefix print-,$(ECO_SETTINGS)) | sed -n "s/^\([A-Z_]*\): \(.*\)/export \1=\"\2\"/p")"

# Setup and hold repair on the extracted routed database. The routed database stays as it is, and the
# result replaces the ORFS route result that the final stage reads.
eco: route
	$(call staged,eco,$(ECO_INPUTS),$(SAVED)/eco.odb,\
		mkdir -p $(LOGS) $(REPORTS) && $(ECO_ENV) && \
		env ROUTED_ODB=$(SAVED)/routed.odb ROUTED_SDC=$(SAVED)/routed.sdc \
			ECO_ODB=$(SAVED)/eco.odb ECO_SDC=$(SAVED)/eco.sdc ROUTE_RESULTS=$(RESULTS) \
			ECO_REPORT=$(REPORTS)/eco.rpt ECO_WORK=$(BUILD)/eco PLATFORM_DIR=$(PLATFORM_DIR) \
			FLOW_SDC=constraints/flow.sdc ECO_SETUP_MARGIN=$(call stage_margin,eco) ECO_HOLD_MARGIN=$(chip_hold) \
			$(OPENROAD) -log $(LOGS)/5_4_eco.log flow/eco.tcl)

# The GDS is saved without the run's dates, so that equal layouts give equal files.
final: eco
	$(call staged,final,$(FINAL_INPUTS),$(SAVED)/final.gds,\
		$(ORFS_BACKEND) do-finish do-gds && \
		cp $(RESULTS)/6_final.odb $(SAVED)/final.odb && \
		cp $(RESULTS)/6_final.sdc $(SAVED)/final.sdc && \
		cp $(RESULTS)/6_final.v $(SAVED)/final.v && \
		python3 scripts/gds_fixed_dates.py $(RESULTS)/6_final.gds $(SAVED)/final.gds)

# CHECKS
# The outline was sized for 46% starting utilization at RTL freeze. Later netlists are held to this band on it.
UTILIZATION_BAND = UTILIZATION_MIN=44 UTILIZATION_MAX=48

# The floorplan check reads the routing layers from the flow's own settings.
FLOW_LAYERS = $$($(ORFS) print-MIN_ROUTING_LAYER print-MAX_ROUTING_LAYER | sed -n 's/^\(M[A-Z]*_ROUTING_LAYER\): /\1=/p')
CHECK_FLOORPLAN = env $(FLOW_LAYERS) FLOORPLAN_ODB=$(SAVED)/floorplan_start.odb $(UTILIZATION_BAND) $(OPENROAD) scripts/check_floorplan.tcl

.PHONY: check-floorplan check-floorplan-fails ci-flow
check-floorplan: place
	PLACED_ODB=$(SAVED)/placed.odb $(CHECK_FLOORPLAN)

check-floorplan-fails: place
	@mkdir -p $(BUILD)/checks
	SOURCE_ODB=$(SAVED)/placed.odb BROKEN_ODB=$(BUILD)/checks/broken.odb $(OPENROAD) tests/cases/break_floorplan.tcl
	@if PLACED_ODB=$(BUILD)/checks/broken.odb $(CHECK_FLOORPLAN) > $(BUILD)/checks/broken.log 2>&1; then \
		echo "check_floorplan passed a broken database"; exit 1; \
	fi
	@for item in macro_orientation bus_order pin_side scan_flops scan_chains; do \
		grep -q "^FAIL $$item:" $(BUILD)/checks/broken.log || { echo "check_floorplan missed $$item"; exit 1; }; \
	done
	@grep -q "^FAIL scan_chains:.*first stage" $(BUILD)/checks/broken.log || { echo "check_floorplan missed the synchronizer order"; exit 1; }
	@grep "^FAIL" $(BUILD)/checks/broken.log
	@echo "check_floorplan failed the broken database, as it must"

# Starting utilization of the netlist on the frozen outline (flow/die_area.mk), and the same on half the core.
CHECK_UTILIZATION = env SYNTH_ODB=$(SAVED)/synth.odb $(UTILIZATION_BAND) $(OPENROAD) scripts/check_utilization.tcl

.PHONY: check-utilization check-utilization-fails
check-utilization: synth
	DIE_AREA_FILE=flow/die_area.mk $(CHECK_UTILIZATION)

check-utilization-fails: synth
	@mkdir -p $(BUILD)/checks
	@if DIE_AREA_FILE=tests/cases/die_area_half.mk $(CHECK_UTILIZATION) > $(BUILD)/checks/utilization_half.log 2>&1; then \
		echo "check_utilization passed half the core"; exit 1; \
	fi
	@grep "^FAIL utilization: 9[0-9]\.[0-9]*%" $(BUILD)/checks/utilization_half.log || \
		{ cat $(BUILD)/checks/utilization_half.log; exit 1; }
	@echo "check_utilization failed half the core, as it must"

# SPARE-CELL PLAN
# flow/spares.csv is generated from the floorplan database, which the plan itself changes only by the spares, and
# spare-plan-check must find it equal to a fresh plan. A copy with one group moved by a site must differ.
SPARE_PLAN = env PLAN_ODB=$(SAVED)/floorplan.odb $(OPENROAD) scripts/spare_plan.tcl

.PHONY: spare-plan spare-plan-check spare-plan-check-fails
spare-plan: floorplan
	PLAN_CSV=flow/spares.csv $(SPARE_PLAN)

plan_compare = diff -q $(1) $(BUILD)/checks/spares.csv > /dev/null && echo "PASS spare_plan: $(1) is the generator's plan" || \
	{ echo "FAIL spare_plan: $(1) differs from the generator's plan"; false; }

spare-plan-check: floorplan
	@mkdir -p $(BUILD)/checks
	PLAN_CSV=$(BUILD)/checks/spares.csv $(SPARE_PLAN)
	@$(call plan_compare,flow/spares.csv)

spare-plan-check-fails: spare-plan-check
	@awk -F, -v OFS=, '$$2 == "spare_g03_ff0" { $$4 = sprintf("%.3f", $$4 + 0.054) } 1' flow/spares.csv \
		> $(BUILD)/checks/spares_moved.csv
	@if $(call plan_compare,$(BUILD)/checks/spares_moved.csv); then \
		echo "the plan check passed a plan with a spare moved by a site"; exit 1; \
	fi
	@echo "the plan check failed a plan with a spare moved by a site, as it must"

ci-flow: place spare-plan-check spare-plan-check-fails check-utilization check-utilization-fails check-floorplan check-floorplan-fails check-vt check-vt-fails check-spares-placed check-spares-placed-fails

# The same check on the final database, ECO included: no signal wire on M8 or M9, bus stages whole after hold repair.
.PHONY: check-floorplan-final
check-floorplan-final: final
	PLACED_ODB=$(SAVED)/final.odb $(CHECK_FLOORPLAN)

# MODEL AND VECTORS
.PHONY: vectors vectors-check model-test
vectors:
	python3 model/gen_cases.py --out tests/cases

# The committed cases must be exactly what the generator writes.
vectors-check:
	@rm -rf $(BUILD)/cases && mkdir -p $(BUILD)/cases
	python3 model/gen_cases.py --out $(BUILD)/cases
	diff -r -x '*.tcl' -x '*.patch' -x '*.mk' $(BUILD)/cases tests/cases
	python3 model/gen_cases.py --out tests/cases --check

model-test:
	python3 model/test_model.py

# SIGN-OFF
SIGNOFF := signoff run signoff/tdmr_sova.toml -j $(NUM_CORES)

.PHONY: bench early ci
bench:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/bench

early: place
	$(SIGNOFF) --early $(SAVED)/placed.odb --out $(BUILD)/signoff/early

# The project's own checks run after signoff whatever its verdict, and the target fails when any of them does.
OWN_CHECKS := check-utilization check-utilization-fails check-floorplan-final check-vt-final scan-shift scan-shift-fails rc-correlation rc-correlation-fails \
	stage-margins stage-margins-fails xcheck xcheck-fails clock-report clock-report-fails check-spares check-spares-fails \
	spare-plan-check spare-plan-check-fails fingerprint fingerprint-fails

# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv, for the run that is recorded.
SIGNOFF_FLAGS ?=

signoff: final
	@status=0; $(SIGNOFF) --out $(BUILD)/signoff/full $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory -k $(OWN_CHECKS) || status=1; \
	exit $$status

# CI
# The bench and the flow run side by side, each pinned to its own cores. Placement is mostly single-threaded and gives
# the same database at any thread count, while the bench's three Verilator builds only run together from 9 cores on.
# ORFS starts its steps as goals of one make, so the flow itself never runs under -j: only the checks after it do.
CI_FLOW_CORES ?= 6
CI_CPUS = $(shell python3 -c 'import os; print(*sorted(os.sched_getaffinity(0)))')
CI_FLOW_CPUS = $(wordlist 1,$(CI_FLOW_CORES),$(CI_CPUS))
CI_BENCH_CPUS = $(filter-out $(CI_FLOW_CPUS),$(CI_CPUS))
comma := ,
empty :=
space := $(empty) $(empty)
cpu_list = $(subst $(space),$(comma),$(strip $(1)))

# Wall time of a command, printed after it
timed = start=$$(date +%s); $(2); status=$$?; echo "ci: $(1) took $$(( $$(date +%s) - start )) s"; exit $$status

.PHONY: ci ci-bench ci-layout
ci:
	@$(if $(CI_BENCH_CPUS),,echo "ci needs more than $(CI_FLOW_CORES) cores" && exit 1)
	@echo "ci: flow on cores $(call cpu_list,$(CI_FLOW_CPUS)), bench on cores $(call cpu_list,$(CI_BENCH_CPUS))"
	@$(call timed,all,$(MAKE) --no-print-directory -j 2 --output-sync=recurse ci-bench ci-layout)

ci-bench:
	@$(call timed,model and bench,taskset -c $(call cpu_list,$(CI_BENCH_CPUS)) $(MAKE) --no-print-directory -j 1 \
		model-test vectors-check xcheck xcheck-fails bench NUM_CORES=$(words $(CI_BENCH_CPUS)))

# Both calls must agree on these variables, or the second would find the stages stale and rebuild them under -j.
CI_FLOW_MAKE = taskset -c $(call cpu_list,$(CI_FLOW_CPUS)) $(MAKE) --no-print-directory \
	NUM_CORES=$(CI_FLOW_CORES) SKIP_REPORT_METRICS=1

ci-layout:
	@$(call timed,flow to placement,$(CI_FLOW_MAKE) -j 1 place)
	@$(call timed,placement checks and early,$(CI_FLOW_MAKE) -j $(CI_FLOW_CORES) ci-flow early)

# FOUR-STATE CHECK
# Icarus, from X at power-up: no control output may be unknown once the resets have acted.
XCHECK_MODELS := tb/models/ICGx1_ASAP7_75t_L.v tb/models/fakeram_256x64.v
define xcheck
	@mkdir -p $(2)
	iverilog -g2012 -o $(2)/xcheck.vvp -s xcheck_tb tb/xcheck_tb.sv $(1) $(XCHECK_MODELS)
	vvp -n $(2)/xcheck.vvp | tee $(2)/xcheck.log
endef

.PHONY: xcheck xcheck-fails
xcheck:
	$(call xcheck,$(sort $(wildcard rtl/*.sv)),$(BUILD)/xcheck)
	@grep -qx "1 passed, 0 failed" $(BUILD)/xcheck/xcheck.log

# The same check on a copy of the RTL whose output valid bit has lost its reset must fail.
xcheck-fails:
	@rm -rf $(BUILD)/xcheck_bad && mkdir -p $(BUILD)/xcheck_bad && cp -r rtl $(BUILD)/xcheck_bad/
	cd $(BUILD)/xcheck_bad && patch -s -p1 < $(ROOT)/tests/cases/xcheck_unreset_valid.patch
	$(call xcheck,$(BUILD)/xcheck_bad/rtl/*.sv,$(BUILD)/xcheck_bad)
	@grep -q "^FAIL after reset" $(BUILD)/xcheck_bad/xcheck.log && echo "xcheck failed the broken RTL, as it must"

# SCAN SHIFT
# Icarus at zero delay on the final netlist: every chain must shift its stream out after exactly its length.
SCAN_SHIFT := python3 scripts/scan_shift.py --platform $(FLOW_HOME)/platforms/asap7

.PHONY: scan-shift scan-shift-fails
scan-shift: final
	$(SCAN_SHIFT) --netlist $(SAVED)/final.v --work $(BUILD)/scan_shift

# A copy with one APB flop's SE tied low and one fabric bus flop's SI tied high must fail on both chains.
scan-shift-fails: final
	@rm -rf $(BUILD)/scan_shift_bad && mkdir -p $(BUILD)/scan_shift_bad
	tclsh tests/cases/break_scan_shift.tcl $(SAVED)/final.v $(BUILD)/scan_shift_bad/final.v
	@$(SCAN_SHIFT) --netlist $(BUILD)/scan_shift_bad/final.v --work $(BUILD)/scan_shift_bad \
		> $(BUILD)/scan_shift_bad/scan_shift.log 2>&1; status=$$?; \
	grep "^FAIL" $(BUILD)/scan_shift_bad/scan_shift.log; \
	if [ $$status -ne 1 ]; then echo "scan_shift did not fail the broken netlist (exit $$status)"; exit 1; fi
	@grep -q "^FAIL chain .*(fab_clk): trace ends open" $(BUILD)/scan_shift_bad/scan_shift.log || \
		{ echo "scan_shift missed the tied SI"; exit 1; }
	@grep -q "^FAIL chain .*(pclk):.*expected after.*never appears" $(BUILD)/scan_shift_bad/scan_shift.log || \
		{ echo "scan_shift missed the tied SE"; exit 1; }
	@echo "scan_shift failed the broken netlist, as it must"

# FLOW CORRELATION
# The layer table is committed, and layer-rc rewrites it from the routed database. Both checks below read the
# final database, and the stage margins also read the report of the last 'make signoff', which must be of it.
CHECK_RC_CORRELATION = env GLOBAL_ROUTED_ODB=$(SAVED)/global_routed.odb FINAL_ODB=$(SAVED)/final.odb \
	PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(NUM_CORES) tclsh scripts/rc_correlation.tcl
CHECK_STAGE_MARGINS = env SAVED_DIR=$(SAVED) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_SDC=constraints/flow.sdc NUM_CORES=$(NUM_CORES) tclsh scripts/stage_margins.tcl

.PHONY: layer-rc rc-correlation rc-correlation-fails stage-margins stage-margins-fails
layer-rc: route
	ROUTED_ODB=$(SAVED)/routed.odb PLATFORM_DIR=$(PLATFORM_DIR) LAYER_RC=flow/layer_rc.tcl \
		$(OPENROAD) scripts/fit_layer_rc.tcl

rc-correlation: final
	LAYER_RC=flow/layer_rc.tcl OUT_DIR=$(BUILD)/rc_correlation $(CHECK_RC_CORRELATION)

# Every layer's R and C at 1.5 times the fit must fail on the path errors, not on a missing input.
rc-correlation-fails: final
	@mkdir -p $(BUILD)/checks
	@if LAYER_RC=tests/cases/layer_rc_scaled.tcl OUT_DIR=$(BUILD)/checks/rc_scaled $(CHECK_RC_CORRELATION) \
		> $(BUILD)/checks/rc_scaled.log 2>&1; then \
		echo "rc_correlation passed a layer table scaled by 1.5"; exit 1; \
	fi
	@grep "^FAIL layer_rc_correlation: [0-9]* paths" $(BUILD)/checks/rc_scaled.log || \
		{ cat $(BUILD)/checks/rc_scaled.log; exit 1; }
	@echo "rc_correlation failed the scaled layer table, as it must"

stage-margins: final
	STAGE_MARGINS=flow/stage_margins.tcl OUT_DIR=$(BUILD)/stage_margins SIGNOFF_REPORT=$(BUILD)/signoff/full/report.json \
		$(CHECK_STAGE_MARGINS)

# Both cases compare the stage results of the last 'make stage-margins' again. With margins of -100 ps, every stage
# must read above the sign-off slacks. With every stage exactly its margin above sign-off, within a femtosecond as
# the sessions and sign-off report them, and sign-off hold exactly the hold kept for the chip, the check must pass.
stage-margins-fails: final
	@test -f $(BUILD)/stage_margins/eco_FF.tsv || { echo "no stage results in $(BUILD)/stage_margins: run make stage-margins"; exit 1; }
	@rm -rf $(BUILD)/checks/margins_negative $(BUILD)/checks/margins_equal && mkdir -p $(BUILD)/checks/margins_negative
	@cp $(BUILD)/stage_margins/*_SS.tsv $(BUILD)/stage_margins/*_FF.tsv $(BUILD)/checks/margins_negative/
	@if REUSE_SESSIONS=1 STAGE_MARGINS=tests/cases/stage_margins_negative.tcl OUT_DIR=$(BUILD)/checks/margins_negative \
		SIGNOFF_REPORT=$(BUILD)/signoff/full/report.json $(CHECK_STAGE_MARGINS) > $(BUILD)/checks/margins_negative.log 2>&1; then \
		echo "stage_margins passed a table of negative margins"; exit 1; \
	fi
	@for stage in placed cts global_routed routed eco; do \
		grep -q "^$$stage .* FAIL .* FAIL *$$" $(BUILD)/checks/margins_negative.log || { cat $(BUILD)/checks/margins_negative.log; exit 1; }; \
	done
	@grep "^FAIL stage_margins: placed setup less margin" $(BUILD)/checks/margins_negative.log
	tclsh tests/cases/stage_margins_equal.tcl $(BUILD)/signoff/full/report.json $(BUILD)/checks/margins_equal
	@REUSE_SESSIONS=1 STAGE_MARGINS=flow/stage_margins.tcl OUT_DIR=$(BUILD)/checks/margins_equal \
		SIGNOFF_REPORT=$(BUILD)/checks/margins_equal/report.json $(CHECK_STAGE_MARGINS) > $(BUILD)/checks/margins_equal.log 2>&1 || \
		{ cat $(BUILD)/checks/margins_equal.log; echo "stage_margins failed stages exactly at their margins"; exit 1; }
	@grep "^PASS stage_margins" $(BUILD)/checks/margins_equal.log
	@echo "stage_margins failed the table of negative margins and passed the stages exactly at their margins, as it must"

# CLOCK TREES
# Insertion delay and skew of each branch, port register offsets and the clock arrivals between pipeline units, at
# SS and FF. The report fails only where a section cannot be computed: the limits on the trees are signoff's.
CLOCK_REPORT = env PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(NUM_CORES) tclsh scripts/clock_report.tcl

.PHONY: clock-report clock-report-fails
clock-report: final
	CLOCK_ODB=$(SAVED)/final.odb OUT_DIR=$(BUILD)/clock_report $(CLOCK_REPORT)

# A copy of the tree-stage database with one SRAM clock pin and the ACS step gate's clock input cut must fail on both.
clock-report-fails: cts
	@mkdir -p $(BUILD)/checks
	SOURCE_ODB=$(SAVED)/cts.odb BROKEN_ODB=$(BUILD)/checks/broken_clocks.odb $(OPENROAD) tests/cases/break_clock_tree.tcl
	@if CLOCK_ODB=$(BUILD)/checks/broken_clocks.odb OUT_DIR=$(BUILD)/checks/clock_report $(CLOCK_REPORT) \
		> $(BUILD)/checks/clock_report.log 2>&1; then \
		echo "clock_report passed a tree with cut clock pins"; exit 1; \
	fi
	@grep "^FAIL" $(BUILD)/checks/clock_report.log
	@grep -q "^FAIL clock_report: SS: no clock reaches 1 clock pin on no net, u_table.*/clk first" $(BUILD)/checks/clock_report.log || \
		{ echo "clock_report missed the SRAM clock pin"; exit 1; }
	@grep -q "^FAIL clock_report: SS: no clock reaches [0-9]* clock pins under u_acs.u_gate_step.u_icg" $(BUILD)/checks/clock_report.log || \
		{ echo "clock_report missed the ACS step gate"; exit 1; }
	@echo "clock_report failed the cut tree, as it must"

# HOLD BUFFERS
# Each hold buffer of the tree stage and of the final database, classed by the path that it repairs, and the scan
# shift hops taken apart at FF. The final run compares its hops with the tree stage's estimate.
HOLD_BUFFERS = env PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD) scripts/hold_buffers.tcl

.PHONY: hold-buffers hold-buffers-fails
hold-buffers: final
	HOLD_ODB=$(SAVED)/cts.odb OUT_DIR=$(BUILD)/hold_buffers/cts $(HOLD_BUFFERS)
	HOLD_ODB=$(SAVED)/final.odb OUT_DIR=$(BUILD)/hold_buffers/final REFERENCE_DIR=$(BUILD)/hold_buffers/cts $(HOLD_BUFFERS)

# A copy of the tree-stage database with one hold buffer's output cut and an inverter named like a hold buffer.
hold-buffers-fails: cts
	@mkdir -p $(BUILD)/checks
	SOURCE_ODB=$(SAVED)/cts.odb BROKEN_ODB=$(BUILD)/checks/broken_holds.odb $(OPENROAD) tests/cases/break_hold_buffers.tcl
	@if HOLD_ODB=$(BUILD)/checks/broken_holds.odb OUT_DIR=$(BUILD)/checks/hold_buffers $(HOLD_BUFFERS) \
		> $(BUILD)/checks/hold_buffers.log 2>&1; then \
		echo "hold_buffers passed a database with a cut hold buffer"; exit 1; \
	fi
	@grep "^FAIL" $(BUILD)/checks/hold_buffers.log
	@grep -q "^FAIL hold_buffers: hold[0-9]* drives no net" $(BUILD)/checks/hold_buffers.log || \
		{ echo "hold_buffers missed the cut output"; exit 1; }
	@grep -q "^FAIL hold_buffers: hold[0-9]* matches the hold buffer names but is a INV" $(BUILD)/checks/hold_buffers.log || \
		{ echo "hold_buffers missed the inverter"; exit 1; }
	@echo "hold_buffers failed the broken database, as it must"

# ANALYSES OF THE FINAL DATABASE
# Reports without a verdict: the limits on Vt share and power are judged by check-vt-final and signoff, and the
# static drop per rail is signoff's own figure. Power takes each instance's power from the workload run of the last
# 'make signoff' where it exists, and from the timer's default activity otherwise, which the report then states.
# The block's table for the chip level (chip_power.txt) needs the workload run and fails without it.
POWER_TABLE := $(BUILD)/signoff/full/power/instances.tsv
ANALYSIS = env ANALYSIS_ODB=$(SAVED)/final.odb PLATFORM_DIR=$(PLATFORM_DIR) OUT_DIR=$(BUILD)/analyses \
	POWER_TABLE=$(POWER_TABLE) $(OPENROAD)
CHIP_POWER = env ANALYSIS_ODB=$(SAVED)/final.odb PLATFORM_DIR=$(PLATFORM_DIR) \
	POWER_DOMAINS=$(BUILD)/analyses/power_domains.tsv $(OPENROAD) scripts/chip_power.tcl

.PHONY: analyses vt-mix power-split power-split-fails
analyses: vt-mix power-split

vt-mix: final
	$(ANALYSIS) scripts/vt_mix.tcl

power-split: final
	$(ANALYSIS) scripts/power_split.tcl
	OUT_DIR=$(BUILD)/analyses POWER_TABLE=$(POWER_TABLE) $(CHIP_POWER)
	@$(MAKE) --no-print-directory power-split-fails

# A copy of the workload table with one SRAM's leakage unreadable, and a table that is not there, must both fail.
power-split-fails:
	@test -f $(BUILD)/analyses/power_domains.tsv || { echo "no $(BUILD)/analyses/power_domains.tsv: run make power-split"; exit 1; }
	@mkdir -p $(BUILD)/checks/chip_power && rm -f $(BUILD)/checks/no_power.tsv
	tclsh tests/cases/break_power_table.tcl $(POWER_TABLE) $(BUILD)/checks/broken_power.tsv
	@if OUT_DIR=$(BUILD)/checks/chip_power POWER_TABLE=$(BUILD)/checks/broken_power.tsv $(CHIP_POWER) \
		> $(BUILD)/checks/chip_power_broken.log 2>&1; then \
		echo "chip_power passed a table with an unreadable figure"; exit 1; \
	fi
	@grep "^FAIL" $(BUILD)/checks/chip_power_broken.log
	@grep -q "^FAIL chip_power: unparsed line [0-9]* in .*broken_power.tsv: u_table" $(BUILD)/checks/chip_power_broken.log || \
		{ echo "chip_power missed the unreadable figure"; exit 1; }
	@if OUT_DIR=$(BUILD)/checks/chip_power POWER_TABLE=$(BUILD)/checks/no_power.tsv $(CHIP_POWER) \
		> $(BUILD)/checks/chip_power_missing.log 2>&1; then \
		echo "chip_power passed without a workload table"; exit 1; \
	fi
	@grep "^FAIL" $(BUILD)/checks/chip_power_missing.log
	@grep -q "^FAIL chip_power: .*no_power.tsv is missing" $(BUILD)/checks/chip_power_missing.log || \
		{ echo "chip_power missed the missing table"; exit 1; }
	@echo "chip_power failed the broken and the missing table, as it must"

# VT SHARE
VT_ODB ?= $(SAVED)/placed.odb
.PHONY: check-vt check-vt-final check-vt-fails
check-vt: place
	CHECK_ODB=$(VT_ODB) $(OPENROAD) scripts/check_vt.tcl

check-vt-final: final
	CHECK_ODB=$(SAVED)/final.odb $(OPENROAD) scripts/check_vt.tcl

check-vt-fails: place
	@mkdir -p $(BUILD)/checks
	SOURCE_ODB=$(SAVED)/placed.odb BROKEN_ODB=$(BUILD)/checks/broken_vt.odb $(OPENROAD) tests/cases/break_vt.tcl
	@if CHECK_ODB=$(BUILD)/checks/broken_vt.odb $(OPENROAD) scripts/check_vt.tcl; then \
		echo "check_vt passed a database over the SLVT cap"; exit 1; \
	fi
	@echo "check_vt failed the broken database, as it must"

# SPARE CELLS
# Every spare of flow/spares.csv as planned, tied, unread and off the scan chains, and every logic cell within 20 um
# of a complete group. The table of groups goes to $(BUILD)/spares/. A copy with group g05 moved by 2 um, the input
# spare_g10_nand2/A on a logic net and group g20 removed must fail on all three.
CHECK_SPARES = $(OPENROAD) scripts/check_spares.tcl

define check_spares_fails
	@mkdir -p $(BUILD)/checks
	SOURCE_ODB=$(1) BROKEN_ODB=$(BUILD)/checks/broken_spares_$(2).odb $(OPENROAD) tests/cases/break_spares.tcl
	@if CHECK_ODB=$(BUILD)/checks/broken_spares_$(2).odb OUT_DIR=$(BUILD)/checks/spares_$(2) $(CHECK_SPARES) \
		> $(BUILD)/checks/spares_$(2).log 2>&1; then \
		echo "check_spares passed a database with broken spare groups"; exit 1; \
	fi
	@grep "^FAIL" $(BUILD)/checks/spares_$(2).log
	@grep -q "^FAIL spares_places: .*group g05: 15 cells moved" $(BUILD)/checks/spares_$(2).log || \
		{ echo "check_spares missed the moved group g05"; exit 1; }
	@grep -q "^FAIL spares_ties: .*spare_g10_nand2/A is on " $(BUILD)/checks/spares_$(2).log || \
		{ echo "check_spares missed the input of spare_g10_nand2 on a logic net"; exit 1; }
	@grep -q "^FAIL spares_groups: .*group g20 is missing" $(BUILD)/checks/spares_$(2).log || \
		{ echo "check_spares missed the removed group g20"; exit 1; }
	@echo "check_spares failed the broken database, as it must"
endef

.PHONY: check-spares check-spares-fails check-spares-placed check-spares-placed-fails
check-spares: final
	CHECK_ODB=$(SAVED)/final.odb OUT_DIR=$(BUILD)/spares/final $(CHECK_SPARES)

check-spares-fails: final
	$(call check_spares_fails,$(SAVED)/final.odb,final)

check-spares-placed: place
	CHECK_ODB=$(SAVED)/placed.odb OUT_DIR=$(BUILD)/spares/placed $(CHECK_SPARES)

check-spares-placed-fails: place
	$(call check_spares_fails,$(SAVED)/placed.odb,placed)

# A metal-only change must leave the base layers as they are. The fingerprint lists every instance of the final
# database, fill and taps included, with its master, place and orientation, and compares the list with
# FINGERPRINT_REFERENCE (the instances.txt of an earlier database) when that is given. The same list with one
# filler moved by a site must fail.
FINGERPRINT = $(OPENROAD) scripts/base_fingerprint.tcl

.PHONY: fingerprint fingerprint-fails
fingerprint: final
	FINGERPRINT_ODB=$(SAVED)/final.odb OUT_DIR=$(BUILD)/fingerprint \
		$(if $(FINGERPRINT_REFERENCE),FINGERPRINT_REFERENCE=$(FINGERPRINT_REFERENCE)) $(FINGERPRINT)

fingerprint-fails: fingerprint
	@mkdir -p $(BUILD)/checks
	@awk '!moved && $$2 ~ /^FILLER/ { $$3 += 54; moved = 1 } 1' $(BUILD)/fingerprint/instances.txt \
		> $(BUILD)/checks/instances_moved.txt
	@! cmp -s $(BUILD)/fingerprint/instances.txt $(BUILD)/checks/instances_moved.txt || \
		{ echo "no filler in $(BUILD)/fingerprint/instances.txt to move"; exit 1; }
	@if FINGERPRINT_ODB=$(SAVED)/final.odb OUT_DIR=$(BUILD)/checks/fingerprint \
		FINGERPRINT_REFERENCE=$(BUILD)/checks/instances_moved.txt $(FINGERPRINT) > $(BUILD)/checks/fingerprint.log 2>&1; then \
		echo "base_fingerprint passed a list with a filler moved"; exit 1; \
	fi
	@grep "^FAIL" $(BUILD)/checks/fingerprint.log
	@grep -q "^FAIL base_fingerprint: 1 instance differs" $(BUILD)/checks/fingerprint.log || \
		{ echo "base_fingerprint missed the moved filler"; exit 1; }
	@echo "base_fingerprint failed the list with a filler moved, as it must"

# HAND-OFF
# Views of the final database for chip integration, and their read-back checks: build/handoff/
HANDOFF := $(BUILD)/handoff
HANDOFF_SETTINGS := DONT_USE_CELLS LIB_FILES SLOW_LIB_FILES FAST_LIB_FILES SC_LEF ADDITIONAL_LEFS GDS_FILES TECH_LEF \
	CTS_BUF_LIST CTS_ARGS HOLD_BUF_CELL TAP_CELL_NAME FILL_CELLS TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT \
	MIN_BUF_CELL_AND_PORTS MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER RCX_RULES
HANDOFF_CHECK = env PLATFORM_DIR=$(PLATFORM_DIR) FINAL_ODB=$(SAVED)/final.odb NUM_CORES=$(NUM_CORES) tclsh scripts/handoff_check.tcl

.PHONY: handoff handoff-fails
handoff: final
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/technology
	$(ORFS_BACKEND) $(addprefix print-,$(HANDOFF_SETTINGS)) > $(HANDOFF)/technology/flow_settings.txt
	SETTINGS=$(HANDOFF)/technology/flow_settings.txt KIT_DIR=$(FLOW_HOME)/platforms/asap7 OUT_DIR=$(HANDOFF)/technology \
		tclsh scripts/handoff_technology.tcl
	FINAL_ODB=$(SAVED)/final.odb FINAL_GDS=$(SAVED)/final.gds PLATFORM_DIR=$(PLATFORM_DIR) OUT_DIR=$(HANDOFF) \
		NUM_CORES=$(NUM_CORES) tclsh scripts/handoff_views.tcl
	@status=0; HANDOFF_DIR=$(HANDOFF) $(HANDOFF_CHECK) || status=1; \
	$(MAKE) --no-print-directory handoff-fails || status=1; \
	exit $$status

# Four broken copies of the views: a LEF without the llr_valid pin must fail the LEF check, a late FF model written
# with both corners loaded the clock-to-output check, the plain write_timing_model output at SS the budget check, and
# a spare list with one spare moved by a site and another left out the spare check.
handoff-fails:
	@test -f $(HANDOFF)/tdmr_sova.lef || { echo "no $(HANDOFF)/tdmr_sova.lef: run make handoff"; exit 1; }
	@rm -rf $(BUILD)/checks/handoff_lef $(BUILD)/checks/handoff_liberty $(BUILD)/checks/handoff_plain \
		$(BUILD)/checks/handoff_spares && mkdir -p $(BUILD)/checks
	tclsh tests/cases/break_handoff.tcl $(HANDOFF) $(BUILD)/checks/handoff_lef tdmr_sova.lef llr_valid
	@if HANDOFF_DIR=$(BUILD)/checks/handoff_lef CHECKS=lef $(HANDOFF_CHECK) > $(BUILD)/checks/handoff_lef.log 2>&1; then \
		echo "the hand-off check passed a LEF without llr_valid"; exit 1; \
	fi
	@grep "^FAIL" $(BUILD)/checks/handoff_lef.log
	@grep -q "^FAIL lef: .*llr_valid (output) has no LEF pin" $(BUILD)/checks/handoff_lef.log || \
		{ echo "the hand-off check missed the LEF pin"; exit 1; }
	tclsh tests/cases/break_handoff.tcl $(HANDOFF) $(BUILD)/checks/handoff_liberty tdmr_sova_ff_late.lib
	PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_DIR=$(HANDOFF) FINAL_ODB=$(SAVED)/final.odb \
		BROKEN_LIBERTY=$(BUILD)/checks/handoff_liberty/tdmr_sova_ff_late.lib \
		$(OPENROAD) tests/cases/handoff_two_corners.tcl > $(BUILD)/checks/handoff_two_corners.log 2>&1
	@if HANDOFF_DIR=$(BUILD)/checks/handoff_liberty CHECKS=clock_to_output $(HANDOFF_CHECK) \
		> $(BUILD)/checks/handoff_liberty.log 2>&1; then \
		echo "the hand-off check passed an FF model written with both corners loaded"; exit 1; \
	fi
	@grep "^FAIL" $(BUILD)/checks/handoff_liberty.log
	@grep -q "^FAIL clock_to_output: [0-9]* outputs not faster at FF" $(BUILD)/checks/handoff_liberty.log || \
		{ echo "the hand-off check missed the two-corner model"; exit 1; }
	tclsh tests/cases/handoff_plain_model.tcl $(HANDOFF) $(BUILD)/checks/handoff_plain SS
	@if HANDOFF_DIR=$(BUILD)/checks/handoff_plain CHECKS=budgets $(HANDOFF_CHECK) > $(BUILD)/checks/handoff_plain.log 2>&1; then \
		echo "the hand-off check passed the plain timing model"; exit 1; \
	fi
	@grep "^FAIL" $(BUILD)/checks/handoff_plain.log
	@grep -q "^FAIL budgets_func_ss: [0-9]* port slacks read better through the views than in the block" \
		$(BUILD)/checks/handoff_plain.log || { echo "the hand-off check missed the plain model"; exit 1; }
	tclsh tests/cases/break_handoff.tcl $(HANDOFF) $(BUILD)/checks/handoff_spares spares.csv spare_g03_ff0
	@if HANDOFF_DIR=$(BUILD)/checks/handoff_spares CHECKS=spares $(HANDOFF_CHECK) > $(BUILD)/checks/handoff_spares.log 2>&1; then \
		echo "the hand-off check passed a spare list with one spare moved and one left out"; exit 1; \
	fi
	@grep "^FAIL" $(BUILD)/checks/handoff_spares.log
	@grep -q "^FAIL spares: .*spare_g03_ff0 listed at .* the database has it at" $(BUILD)/checks/handoff_spares.log || \
		{ echo "the hand-off check missed the moved spare"; exit 1; }
	@grep -q "^FAIL spares: .*spare_g[0-9]*_[a-z0-9]* is not listed" $(BUILD)/checks/handoff_spares.log || \
		{ echo "the hand-off check missed the spare left out"; exit 1; }
	@echo "the hand-off check failed the LEF without llr_valid, the two-corner FF model, the plain SS model and the" \
		"spare list with one spare moved and one left out, as it must"

# SPARE TRIAL
# A metal-only change with spare cells on a copy of the final database, as a diagnosis of the spare plan, signed off
# by its own configuration against that copy. The GDS is streamed by the flow's own step on a variant of its own.
SPARE_TRIAL := $(BUILD)/spare_trial
SPARE_TRIAL_FLOW := $(BUILD)/flow/results/asap7/$(DESIGN)/spare_trial

.PHONY: spare-trial spare-trial-signoff
spare-trial: final
	@rm -rf $(SPARE_TRIAL) $(SPARE_TRIAL_FLOW) && mkdir -p $(SPARE_TRIAL) $(SPARE_TRIAL_FLOW) $(BUILD)/flow/logs/asap7/$(DESIGN)/spare_trial
	cp $(SAVED)/final.odb $(SPARE_TRIAL)/start.odb
	$(ECO_ENV) && env START_ODB=$(SPARE_TRIAL)/start.odb RESULTS=$(SPARE_TRIAL) PLATFORM_DIR=$(PLATFORM_DIR) \
		FLOW_SDC=constraints/flow.sdc $(OPENROAD) -log $(SPARE_TRIAL)/spare_trial.log eco/spare_trial.tcl
	cp $(SPARE_TRIAL)/final.def $(SPARE_TRIAL_FLOW)/6_final.def
	$(ORFS_BACKEND) FLOW_VARIANT=spare_trial do-gds
	python3 scripts/gds_fixed_dates.py $(SPARE_TRIAL_FLOW)/6_final.gds $(SPARE_TRIAL)/final.gds

spare-trial-signoff:
	signoff run signoff/tdmr_sova_trial.toml -j $(NUM_CORES) -D build=$(BUILD) --only frozen,timing,structure,drc,lvs,equiv,rtl \
		--out $(BUILD)/signoff/spare_trial
