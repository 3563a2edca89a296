FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8
BUILD := $(CURDIR)/build
PYTHON ?= python3

# the platform assigns DONT_USE_CELLS, so only the command line can change it;
# DFFHQx4 has no scan twin, and the scan flops stay free so that repair can
# size the ones that the odb swap put in
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*

orfs = $(MAKE) -C $(FLOW_HOME) --no-print-directory \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(BUILD)/$(1) \
	NUM_CORES=$(THREADS) \
	DONT_USE_CELLS='$(DONT_USE)' \
	VERILOG_FILES='$(if $(filter omm_slice,$(1)),$(SLICE_RTL),$(TOP_RTL))'

results = $(BUILD)/$(1)/results/asap7/$(1)/base

# an openroad session of our own with the flow's settings of one block
openroad = $(call orfs,$(1)) vars > /dev/null && \
	cd $(FLOW_HOME) && . $(BUILD)/$(1)/objects/asap7/$(1)/base/vars.sh && \
	$(2) openroad -exit -no_init -threads $(THREADS) $(3)
rtl_files = $(addprefix $(CURDIR)/,$(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1)))
SLICE_RTL ?= $(call rtl_files,designs/omm_slice.json)
TOP_RTL ?= $(filter-out %/rtl/omm_slice.sv,$(call rtl_files,design.json))

# a stage runs again only when the content of its inputs changes: the stamp
# holds the hash of every input file, of the stamp of the stage before and of
# the cell list given on the command line
define stage
	@mkdir -p $(BUILD)/$(1)
	@hash=$$( (cat $(3); echo '$(DONT_USE)') | sha256sum | cut -c1-32); \
	if [ "$$hash" = "$$(cat $(BUILD)/$(1)/$(2).stamp 2>/dev/null)" ]; then \
	  echo "$(1) $(2): inputs unchanged"; \
	else \
	  rm -f $(BUILD)/$(1)/$(2).stamp; \
	  $(4) && echo $$hash > $(BUILD)/$(1)/$(2).stamp; \
	fi
endef

common_inputs = flow/common.mk flow/lib/*.tcl
slice_inputs = $(common_inputs) flow/omm_slice/config.mk constraints/omm_slice.sdc
top_inputs = $(common_inputs) flow/omm_eval/config.mk constraints/omm_eval.sdc

.PHONY: test-grouper-equiv test-grouper-equiv-case
# the grouper against the grouper before its narrowing, on the same random
# traffic, at both ray settings; the case must be caught
test-grouper-equiv:
	bash tests/grouper_equiv/run.sh $(BUILD)/grouper_equiv

test-grouper-equiv-case:
	bash tests/grouper_equiv/run.sh $(BUILD)/grouper_equiv_case --mutant tests/cases/grouper_equiv_mutant.sed

.PHONY: test-formal-mutants
# formal checks of the mutation check's survivors, outside ci
test-formal-mutants:
	bash tests/formal/run.sh $(BUILD)/formal

.PHONY: all place signoff synth-slice floorplan-slice place-slice report-slice abstract-slice \
	synth-top floorplan-top place-top report-top early early-slice early-top \
	check-floorplan check-floorplan-slice check-floorplan-case check-scan-chains check-scan-chains-case check-gap-deck-case pictures model test test-rays4 ci clean

all: place

place: place-slice place-top

# run-time copies of the fakeram views for the fast corner
kit_views := $(BUILD)/kit/fakeram7_64x256_fast.lib $(BUILD)/kit/fakeram7_128x64_fast.lib

$(BUILD)/kit/%_fast.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib
	@mkdir -p $(dir $@)
	sed -e 's/^library *( *$* *)/library ($*_fast)/' $< > $@

# slice
synth-slice: $(kit_views)
	$(call stage,omm_slice,synth,$(slice_inputs) $(wildcard designs/omm_slice.json) $(SLICE_RTL),\
	  $(call orfs,omm_slice) do-yosys-canonicalize do-yosys do-1_synth)

floorplan-slice: synth-slice
	$(call stage,omm_slice,floorplan,$(slice_inputs) $(BUILD)/omm_slice/synth.stamp flow/omm_slice/*.tcl flow/omm_slice/pin_order.txt,\
	  $(call orfs,omm_slice) do-floorplan)

place-slice: floorplan-slice
	$(call stage,omm_slice,place,$(slice_inputs) $(BUILD)/omm_slice/floorplan.stamp flow/omm_slice/*.tcl,\
	  $(call orfs,omm_slice) do-place)

report-slice: place-slice
	$(call stage,omm_slice,report,$(slice_inputs) $(BUILD)/omm_slice/place.stamp flow/report_placed.tcl,\
	  ($(call openroad,omm_slice,SIGNOFF_MODE=func REPORT_STAGE=3_place REPORT_CORNER=slow,$(CURDIR)/flow/report_placed.tcl)) && \
	  ($(call openroad,omm_slice,SIGNOFF_MODE=func REPORT_STAGE=3_place REPORT_CORNER=fast,$(CURDIR)/flow/report_placed.tcl)))

# the top reads the routed slice's views; CI, which stops at placement, takes
# them from the placed slice with SLICE_VIEW_STAGE=3_place
SLICE_VIEW_STAGE ?= 6_final
slice_view_from := $(if $(filter 3_place,$(SLICE_VIEW_STAGE)),place,final)

abstract-slice: $(slice_view_from)-slice
	$(call stage,omm_slice,abstract,$(slice_inputs) $(BUILD)/omm_slice/$(slice_view_from).stamp flow/abstract.tcl,\
	  for corner in slow typical fast; do \
	    ($(call openroad,omm_slice,VIEW_SDC=1 ABSTRACT_CORNER=$$corner ABSTRACT_STAGE=$(SLICE_VIEW_STAGE) SLICE_VIEW_DIR=$(BUILD)/omm_slice/views,$(CURDIR)/flow/abstract.tcl)) || exit 1; \
	  done)

# top
synth-top: abstract-slice
	$(call stage,omm_eval,synth,$(top_inputs) $(wildcard design.json) $(TOP_RTL) $(BUILD)/omm_slice/abstract.stamp,\
	  $(call orfs,omm_eval) do-yosys-canonicalize do-yosys)

floorplan-top: synth-top abstract-slice
	$(call stage,omm_eval,floorplan,$(top_inputs) $(BUILD)/omm_eval/synth.stamp $(BUILD)/omm_slice/abstract.stamp flow/omm_eval/*.tcl flow/omm_eval/pin_order.txt,\
	  $(call orfs,omm_eval) do-1_synth do-floorplan)

place-top: floorplan-top
	$(call stage,omm_eval,place,$(top_inputs) $(BUILD)/omm_eval/floorplan.stamp flow/omm_eval/*.tcl,\
	  $(call orfs,omm_eval) do-place)

report-top: place-top
	$(call stage,omm_eval,report,$(top_inputs) $(BUILD)/omm_eval/place.stamp flow/report_placed.tcl,\
	  ($(call openroad,omm_eval,SIGNOFF_MODE=func REPORT_STAGE=3_place REPORT_CORNER=slow,$(CURDIR)/flow/report_placed.tcl)) && \
	  ($(call openroad,omm_eval,SIGNOFF_MODE=func REPORT_STAGE=3_place REPORT_CORNER=fast,$(CURDIR)/flow/report_placed.tcl)))

flow/omm_eval/pin_order.txt: flow/omm_eval/pin_order.tcl
	tclsh $< > $@

# pictures of the placed levels for runs/, drawn large enough that the
# gui shows the cells and then shrunk
pictures: place-slice place-top
	cd $(FLOW_HOME) && QT_QPA_PLATFORM=offscreen PICTURE_DB=$(call results,omm_slice)/3_place.odb \
	  PICTURE_FILE=$(BUILD)/omm_slice/place.png PICTURE_WIDTH=600 openroad -exit $(CURDIR)/flow/picture.tcl
	cd $(FLOW_HOME) && QT_QPA_PLATFORM=offscreen PICTURE_DB=$(call results,omm_eval)/3_place.odb \
	  PICTURE_FILE=$(BUILD)/omm_eval/place.png PICTURE_WIDTH=2400 openroad -exit $(CURDIR)/flow/picture.tcl
	convert $(BUILD)/omm_slice/place.png -resize 300x -colors 16 runs/omm_slice_place.png
	convert $(BUILD)/omm_eval/place.png -resize 800x -colors 16 runs/omm_eval_place.png

# checks
early: early-slice early-top

early-slice: place-slice
	signoff run signoff/omm_slice.toml --early $(call results,omm_slice)/3_place.odb --out $(BUILD)/signoff/early_slice

early-top: place-top
	signoff run signoff/omm_eval.toml --early $(call results,omm_eval)/3_place.odb --out $(BUILD)/signoff/early_top

check-floorplan-slice: place-slice
	($(call openroad,omm_slice,CHECK_STAGE=2_floorplan,$(CURDIR)/flow/check_floorplan.tcl))
	($(call openroad,omm_slice,CHECK_STAGE=3_place,$(CURDIR)/flow/check_floorplan.tcl))

check-floorplan: place-slice place-top
	($(call openroad,omm_slice,CHECK_STAGE=2_floorplan,$(CURDIR)/flow/check_floorplan.tcl))
	($(call openroad,omm_slice,CHECK_STAGE=3_place,$(CURDIR)/flow/check_floorplan.tcl))
	($(call openroad,omm_eval,CHECK_STAGE=2_floorplan,$(CURDIR)/flow/check_floorplan.tcl))
	($(call openroad,omm_eval,CHECK_STAGE=3_place,$(CURDIR)/flow/check_floorplan.tcl))

# the check must fail on a slice whose west column faces the wrong way
check-floorplan-case: synth-slice
	@mkdir -p $(BUILD)/check_case/results/asap7/omm_slice/base
	cp $(call results,omm_slice)/1_synth.odb $(call results,omm_slice)/1_synth.sdc $(BUILD)/check_case/results/asap7/omm_slice/base/
	$(call orfs,omm_slice) DESIGN_CONFIG=$(CURDIR)/tests/cases/floorplan_west_r0.mk WORK_HOME=$(BUILD)/check_case do-floorplan
	$(call orfs,omm_slice) DESIGN_CONFIG=$(CURDIR)/tests/cases/floorplan_west_r0.mk WORK_HOME=$(BUILD)/check_case vars > /dev/null
	cd $(FLOW_HOME) && . $(BUILD)/check_case/objects/asap7/omm_slice/base/vars.sh && \
	  if CHECK_STAGE=2_floorplan openroad -exit -no_init -threads $(THREADS) $(CURDIR)/flow/check_floorplan.tcl; then \
	    echo "check-floorplan-case: the check passed a bad floorplan"; exit 1; \
	  else \
	    echo "check-floorplan-case: the check failed the bad floorplan, as it must"; \
	  fi

# the chains of each level's final database: each on one clock, every flop
# on one, and every synchroniser's stages together and in order, no chain
# ending on a first stage (flow/scan_chains.tcl)
CHAIN_STAGE ?= 6_final

check-scan-chains:
	status=0; \
	($(call openroad,omm_slice,CHECK_STAGE=$(CHAIN_STAGE),$(CURDIR)/flow/check_scan_chains.tcl)) || status=1; \
	($(call openroad,omm_eval,CHECK_STAGE=$(CHAIN_STAGE),$(CURDIR)/flow/check_scan_chains.tcl)) || status=1; \
	exit $$status

# the check must fail on the top's placed chains with u_core_reset/first
# moved to the end of chain 0, on that item alone
check-scan-chains-case:
	@mkdir -p $(BUILD)/checks/cases
	($(call openroad,omm_eval,CASE_FROM=$(call results,omm_eval)/3_place.odb CASE_DB=$(BUILD)/checks/cases/chain_ends_on_first_stage.odb,$(CURDIR)/tests/cases/scan_chain_ends_on_first_stage.tcl))
	@if ($(call openroad,omm_eval,CHECK_STAGE=3_place CHECK_DB=$(BUILD)/checks/cases/chain_ends_on_first_stage.odb,$(CURDIR)/flow/check_scan_chains.tcl)) \
	    > $(BUILD)/checks/cases/chain_ends_on_first_stage.log; then \
	  echo "check-scan-chains-case: the check passed a bad input"; exit 1; \
	fi
	@grep -E '^(pass|FAIL) ' $(BUILD)/checks/cases/chain_ends_on_first_stage.log
	@if [ "$$(grep -c '^FAIL ' $(BUILD)/checks/cases/chain_ends_on_first_stage.log)" != 1 ] || \
	  ! grep -q '^FAIL   sync_not_chain_end .*u_core_reset/first[^ ]* ends at scan_out\[0\]' $(BUILD)/checks/cases/chain_ends_on_first_stage.log; then \
	  echo "check-scan-chains-case: the check failed, but not on u_core_reset/first ending chain 0 alone"; exit 1; \
	fi
	@echo "check-scan-chains-case: the check failed the bad input, as it must"

# the own deck of metal gaps (signoff/decks/metal_gaps.drc), which sign-off's
# drc check runs at both levels, must mark the two gaps at short edges of the
# case's layout and nothing else; the flow's deck is run on it too, and its
# markers are printed (it gives none there)
check-gap-deck-case:
	@mkdir -p $(BUILD)/checks/cases
	$${PYTHON_EXE:-python3} tests/cases/metal_gap_short_edge.py $(BUILD)/checks/cases/metal_gaps.gds
	klayout -b -r signoff/decks/metal_gaps.drc -rd input=$(BUILD)/checks/cases/metal_gaps.gds -rd top_cell=GAPS \
	  -rd report=$(BUILD)/checks/cases/metal_gaps.lyrdb > $(BUILD)/checks/cases/metal_gaps.log 2>&1
	klayout -b -r $(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc -rd in_gds=$(BUILD)/checks/cases/metal_gaps.gds \
	  -rd report_file=$(BUILD)/checks/cases/metal_gaps_flow.lyrdb > $(BUILD)/checks/cases/metal_gaps_flow.log 2>&1
	@echo "the flow's deck on the case:"; $(PYTHON) tests/cases/metal_gap_short_edge.py --markers $(BUILD)/checks/cases/metal_gaps_flow.lyrdb | grep '^marker' || echo "  no marker"
	$(PYTHON) tests/cases/metal_gap_short_edge.py --markers $(BUILD)/checks/cases/metal_gaps.lyrdb

model:
	$(MAKE) -C model

# the 4-ray build of the bench, which the sign-off bench can't make
test-rays4:
	sh tests/rays4/run.sh

# the README's test command, run by .ci/run
ci:
	bash tests/ci.sh

test: ci

# every level from a clean checkout to GDS, sign-off of each and the
# project's own checks
signoff:
	THREADS=$(THREADS) bash flow/signoff.sh

clean:
	rm -rf $(BUILD)/omm_slice $(BUILD)/omm_eval
include flow/omm_slice/stages.mk

include flow/omm_eval/stages.mk
include flow/checks/checks.mk
include tests/scan/scan.mk
include tests/xprop/xprop.mk
include eco/eco.mk
include flow/views.mk
