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
# the band is 77.22 um tall: at 64.26 um the top's cells took 52.7% of its rows
# and global routing had not cleared the grouper's overflow after 35 rounds
# (top 16); at 80.46 um the 1.6:1 outline left 16.2 um beside the slices at the
# west and east edges, whose rows took cells 90 um from the band (top 29).
# Without those rows the edges must be channels of at most 12 um: the band
# gives up 12 rows, and with channels of 11.88 um between the slices the edges
# are 11.988 um
export DIE_AREA = 0 0 514.08 321.3
export CORE_AREA = 1.08 1.08 513.0 320.22
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export MAX_ROUTING_LAYER = M7

# placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/$(DESIGN_NAME)/place_guides.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/$(DESIGN_NAME)/place_pull.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/$(DESIGN_NAME)/release.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/$(DESIGN_NAME)/place_repair.tcl
# timing-driven global placement sat for over fifteen minutes in its first
# virtual repair at this size, where a plain repair_design takes under a minute;
# the top is placed for wire length and repaired after
# the band holds about 35% in cells. Spread at 0.40 from end to end, its
# wire length grew by 40% and global routing overflowed 21,096 times (top 39);
# at 0.50 the band is packed about the grouper's middle, and the placed cells
# routed globally with an overflow of 26 and setup met (top 41)
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 0
# the routability mode's estimate counts the tiles over the slices, where only
# m7 is free: it inflated the band's cells by 86% and diverged (top 21).
# Without it the placer stopped, or went back to its snapshot at an overflow of
# 25% at the flow's largest step (1.05), with or without its regions (tops 21
# and 23); at 1.02 it converged in top 24 and not in top 25, whose snapshot
# the detailed placer legalized
export GPL_ROUTABILITY_DRIVEN = 0
export MAX_PLACE_STEP_COEF = 1.02
# port buffers start at the pins and wire buffers over the slices, up to
# 124 um from the band's rows
export DETAIL_PLACEMENT_ARGS = -max_displacement {40 140}

# clock tree
export PRE_CTS_TCL = $(FLOW_DIR)/$(DESIGN_NAME)/pre_clock.tcl
# the flow's own arguments, and the clock gates taken as plain sinks with no
# insertion delay (flow/omm_eval/pre_clock.tcl)
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -no_insertion_delay
# setup and hold are repaired after the tree (flow/omm_eval/clock.tcl)
export CLOCK_TREE_REPAIR ?= 1

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/$(DESIGN_NAME)/route.tcl
# with the slices' M7 free and no rows beside them, the placed band still held
# about 1,500 congested cells at the grouper (x = 50 to 150 um) after 10
# rounds, and 20 more did not clear them (tops 29 and 32); the route goes on
# to detailed routing after 10 rounds with that congestion, whose outcome the
# detailed router's count of violations records
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion -verbose
# the kit has no antenna diode, so the global route stage's antenna repair can
# insert nothing; with congestion kept it also left no routes for the
# parasitics estimate that follows (EST-0005, top 34)
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
# detailed routing ends at round 20 rather than the flow's 64 (at a setting of
# 5, top 52 ran rounds 0 to 5), so that a route that does not converge ends in
# bounded time with its violations counted; the router stops by itself at a
# round that leaves none. Top 34's first round had 80,450 violations at 90% after 27
# minutes on fourteen threads, and top 36's first four rounds took about 26,
# 29, 26 and 19 minutes; rounds after the third work only around the
# violations left. With six rounds top 52 left 276 violations, still falling
# (1,840, 443, 276 in its rounds 3 to 5) and most of them at the intake's
# funnel that the placement guides no longer make
export DETAILED_ROUTE_END_ITERATION = 20
# as after the tree, setup is not repaired on global-route parasitics until the
# grouper's write path is shortened in its RTL, where repair spent its time
export SKIP_INCREMENTAL_REPAIR = 1

# gds
export SLICE_GDS ?= $(PROJECT_DIR)/build/omm_slice/results/asap7/omm_slice/base/6_final.gds
# until the routed slice exists, the slices stand in the top's gds as empty cells
export ADDITIONAL_GDS = $(wildcard $(SLICE_GDS))
# the SRAM macros have no layout in the kit and are empty cells in the slice's
# gds too; the platform allows that (fakeram.*), but a setting here replaces
# the platform's, and without fakeram.* the merge wrote the whole stream and
# then stopped on the two empty SRAM cells (top 36)
export GDS_ALLOW_EMPTY = fakeram.*$(if $(wildcard $(SLICE_GDS)),,|omm_slice)
