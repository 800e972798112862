PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/..)
FLOW_BUILD ?= $(PROJECT_ROOT)/build

# DESIGN
export DESIGN_NAME = tdmr_sova
export PLATFORM = asap7
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/flow.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# CORNERS
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_REPAIR_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_REPAIR_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
# Flat, without the stock FAx1/HAxp5 adder map and without Yosys's own ABC pass, both of which give
# slow arithmetic on this kit. LIB_FILES hold LVT cells only (build/platform), so SLVT stays out of mapping.
export SYNTH_HDL_FRONTEND = slang
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 1176

# FLOORPLAN
# DIE_AREA and CORE_AREA are the outline frozen with the RTL.
include $(PROJECT_ROOT)/flow/die_area.mk
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/floorplan.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export POST_TAPCELL_TCL = $(PROJECT_ROOT)/flow/bus_stages.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/pdn.tcl
export POST_PDN_TCL = $(PROJECT_ROOT)/flow/pdn_check.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/global_place.tcl
