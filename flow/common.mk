export PLATFORM = asap7
export FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
export FAKERAM_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export FAKERAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
# the fast corner reads the same typical views under other library names,
# since a second library of one name is dropped
export FAKERAM_FAST_LIBS = $(PROJECT_DIR)/build/kit/fakeram7_64x256_fast.lib $(PROJECT_DIR)/build/kit/fakeram7_128x64_fast.lib

# synthesis
# the slow corner maps the logic; the adder map's full adders are slower than
# what abc builds, and abc's own pass inside synth is skipped for the flow's one
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 909
# register arrays written under several clock gates can't be mapped as
# memories, and every array here is meant as flops
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SLANG_ARGS = --no-implicit-memories

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS_FAST)
# only the views and reports of our own read the typical corner
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIBS_TYPICAL)

# every stage
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/$(DESIGN_NAME)/setup.tcl
export SKIP_REPORT_METRICS = 1

# floorplan
export MIN_ROUTING_LAYER = M2
export TIE_SEPARATION = 5
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/lib/scan_swap.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/$(DESIGN_NAME)/floorplan.tcl
export PDN_TCL = $(FLOW_DIR)/$(DESIGN_NAME)/pdn.tcl

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/$(DESIGN_NAME)/scan.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN = 15

# clock tree
export PROJECT_SDC = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/$(DESIGN_NAME)/clock.tcl
