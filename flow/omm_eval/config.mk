export DESIGN_NAME = omm_eval
export DESIGN_NICKNAME = omm_eval
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# sources
# the slices are read as their timing view, with no RTL, so that synthesis
# leaves them as plain cells without a parameter list
DESIGN_JSON = $(PROJECT_DIR)/design.json
export VERILOG_FILES ?= $(filter-out %/rtl/omm_slice.sv,$(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))))
export SDC_FILE = $(PROJECT_DIR)/constraints/omm_eval.sdc
# the grouper's 32 by 32 comparisons pass slang's default loop unrolling limit;
# abc maps each unit on its own, which takes a tenth of the flat run's time
export SYNTH_SLANG_ARGS += --unroll-limit=100000
export SYNTH_HIERARCHICAL = 1
# every unit keeps its hierarchy, since the size threshold needs a cost for the
# slices, which have none
export SYNTH_MINIMUM_KEEP_SIZE =

# slices
export SLICE_VIEWS = $(PROJECT_DIR)/build/omm_slice/views
export ADDITIONAL_LEFS = $(SLICE_VIEWS)/omm_slice.lef
export ADDITIONAL_LIBS = $(FAKERAM_LIBS) $(SLICE_VIEWS)/omm_slice_slow.lib
export MACRO_LIBS_SLOW = $(SLICE_VIEWS)/omm_slice_slow.lib
export MACRO_LIBS_FAST = $(SLICE_VIEWS)/omm_slice_fast.lib
export MACRO_LIBS_TYPICAL = $(SLICE_VIEWS)/omm_slice_typical.lib

# floorplan
export DIE_AREA = 0 0 493.344 308.34
export CORE_AREA = 1.08 1.08 492.264 307.26
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export MAX_ROUTING_LAYER = M7

# placement
# timing-driven global placement sat for over fifteen minutes in its first
# virtual repair at this size, where a plain repair_design takes under a minute;
# the top is placed for wire length and repaired after
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 0
# port buffers start at the pins and wire buffers over the slices, up to
# 124 um from the band's rows
export DETAIL_PLACEMENT_ARGS = -max_displacement {40 140}
