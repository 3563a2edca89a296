export DESIGN_NAME = omm_slice
export DESIGN_NICKNAME = omm_slice
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# sources
DESIGN_JSON = $(PROJECT_DIR)/designs/omm_slice.json
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)))
export SDC_FILE = $(PROJECT_DIR)/constraints/omm_slice.sdc

# macros
export ADDITIONAL_LEFS = $(FAKERAM_LEFS)
export ADDITIONAL_LIBS = $(FAKERAM_LIBS)
export MACRO_LIBS_SLOW = $(FAKERAM_LIBS)
export MACRO_LIBS_FAST = $(FAKERAM_FAST_LIBS)
export MACRO_LIBS_TYPICAL = $(FAKERAM_LIBS)

# floorplan
export DIE_AREA = 0 0 113.616 116.37
export CORE_AREA = 1.08 1.08 112.536 115.29
export WEST_COLUMN_ORIENTATION = MY
export EAST_COLUMN_ORIENTATION = R0
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.62
export MAX_ROUTING_LAYER = M6

# placement
export PLACE_DENSITY = 0.62
export POST_RESIZE_TCL = $(FLOW_DIR)/omm_slice/ports.tcl

# repair
# the routed wires came out longer than the estimates, and 198 pins were then
# over the 320 ps slew limit, so every repair before routing aims at 80% of
# the slew and capacitance limits
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
# hold is repaired again on the routed wires, so the repairs before routing
# keep a smaller margin than the common 15 ps: with the shift mode's input
# delay of 0, that margin took 1,837 hold buffers at the tree, and global
# routing then overflowed above the tag macro
export HOLD_SLACK_MARGIN = 8

# clock tree
# leaves of at most 12 flops within 25 um, on buffers no larger than BUFx12f,
# keep the leaf delay and the skew between the gated branches small
export PRE_CTS_TCL = $(FLOW_DIR)/omm_slice/pre_clock.tcl
export CTS_CLUSTER_SIZE = 12
export CTS_CLUSTER_DIAMETER = 25
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/omm_slice/route.tcl

# post-route repair
# the round times the extracted wires that sign-off reads, so it takes
# smaller margins than the repairs on estimates
export ECO_SETUP_SLACK_MARGIN = 10
export ECO_HOLD_SLACK_MARGIN = 5
export ECO_SLEW_MARGIN = 10
export ECO_CAP_MARGIN = 10
