# kit update
# the flow's own repair round on the routed slice is eco-slice
# (flow/omm_slice/stages.mk), so the kit update's stages are eco-kit-*
KIT_UPDATE = $(BUILD)/kit_update
ECO_THREADS ?= 4
# the detailed router's first round held 8.0 GB at two threads (slice ECO 1)
# and 9.7 GB at four (slice ECO 2), which the machine's 48 GB hold beside a
# top's placement; four take 21 minutes a round against 55 at two
ECO_ROUTE_THREADS ?= 4
# the detailed router's last round (empty: until clean); 0 skips it
ECO_ROUTE_END_ITER ?=
export ECO_ROUTE_END_ITER
# repair margins of the ECO, on the wires extracted with the derived rules
ECO_KIT_SETUP_MARGIN ?= 10
ECO_KIT_HOLD_MARGIN ?= 8
ECO_KIT_SLEW_MARGIN ?= 10
ECO_KIT_CAP_MARGIN ?= 10
ECO_KIT_SETUP_PASSES ?= 1000

kit_platform = $(FLOW_HOME)/platforms/asap7
kit_update_libs = $(foreach corner,SS TT FF,$(foreach vt,RVT LVT SLVT, \
	$(kit_platform)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(corner)_nldm_211120.lib.gz \
	$(kit_platform)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(corner)_nldm_220122.lib.gz \
	$(kit_platform)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(corner)_nldm_211120.lib.gz \
	$(kit_platform)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib \
	$(kit_platform)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(corner)_nldm_211120.lib.gz))
kit_update_inputs = eco/eco.mk eco/kit/*.py flow/omm_slice/setup.tcl flow/omm_eval/setup.tcl \
	$(kit_platform)/config.mk $(kit_platform)/rcx_patterns.rules $(kit_platform)/setRC.tcl $(kit_update_libs)
kit_update_setups = omm_slice=flow/omm_slice/setup.tcl omm_eval=flow/omm_eval/setup.tcl

.PHONY: kit-update check-kit-update check-kit-update-case check-banned check-banned-case

kit-update:
	$(call stage,kit_update,derive,$(kit_update_inputs),\
	  ( $(PYTHON) eco/kit/derive.py --out $(KIT_UPDATE) --setup $(kit_update_setups) > $(BUILD)/kit_update/derive.log 2>&1; \
	    status=$$?; cat $(BUILD)/kit_update/derive.log; exit $$status ))

check-kit-update: kit-update
	$(PYTHON) eco/kit/check.py --derived $(KIT_UPDATE) --setup $(kit_update_setups)

# each case derives the kit with one mistake (tests/cases/kit_update_*.args:
# derive.py's arguments) and the check must fail on it
kit_update_cases = $(basename $(notdir $(wildcard tests/cases/kit_update_*.args)))
check-kit-update-case:
	@mkdir -p $(BUILD)/kit_update_cases
	@for case in $(kit_update_cases); do \
	  echo "== $$case: derive.py $$(cat tests/cases/$$case.args)"; \
	  $(PYTHON) eco/kit/derive.py --out $(BUILD)/kit_update_cases/$$case --setup $(kit_update_setups) \
	    $$(cat tests/cases/$$case.args) > $(BUILD)/kit_update_cases/$$case.derive.log 2>&1 || exit 1; \
	  if $(PYTHON) eco/kit/check.py --derived $(BUILD)/kit_update_cases/$$case --setup $(kit_update_setups); then \
	    echo "check-kit-update-case: the check passed the bad derivation $$case"; exit 1; \
	  else \
	    echo "check-kit-update-case: the check failed the bad derivation $$case, as it must"; \
	  fi; \
	done

# the ECO of one level: LEVEL is omm_slice for eco-kit-*-slice, omm_eval for -top
eco_level = $(if $(filter top,$(1)),omm_eval,omm_slice)
eco_build = $(BUILD)/eco/$(1)
eco_results = $(BUILD)/eco/$(1)/results/asap7/$(1)/base
eco_inputs = $(if $(filter omm_eval,$(1)),$(top_inputs) $(BUILD)/eco/omm_slice/final.stamp,$(slice_inputs)) $(BUILD)/kit_update/derive.stamp eco/eco.mk eco/common.tcl
# an openroad session with the level's flow settings, the derived kit and the
# ECO's folders; $(3) is the log's name, $(5) the threads if not ECO_THREADS
eco_openroad = mkdir -p $(call eco_build,$(1))/logs $(call eco_build,$(1))/reports && \
	$(call orfs,$(1)) vars > /dev/null && \
	( cd $(FLOW_HOME) && . $(BUILD)/$(1)/objects/asap7/$(1)/base/vars.sh && \
	  KIT_UPDATE_DIR=$(KIT_UPDATE) ECO_DIR=$(call eco_results,$(1)) ECO_REPORTS=$(call eco_build,$(1))/reports \
	  ECO_SLICE_VIEWS=$(call eco_build,omm_slice)/views $(2) \
	  openroad -exit -no_init -threads $(or $(5),$(ECO_THREADS)) $(4) > $(call eco_build,$(1))/logs/$(3).log 2>&1 ) || \
	( tail -40 $(call eco_build,$(1))/logs/$(3).log; exit 1 )

# step 1: a copy of the closed routed database, and the swap of the banned cells
eco-kit-swap-%: kit-update
	$(call stage,eco/$(call eco_level,$*),swap,$(call eco_inputs,$(call eco_level,$*)) $(call results,$(call eco_level,$*))/6_final.odb eco/swap.tcl,\
	  mkdir -p $(call eco_results,$(call eco_level,$*)) && \
	  cp $(call results,$(call eco_level,$*))/6_final.odb $(call eco_results,$(call eco_level,$*))/0_closed.odb && \
	  $(call eco_openroad,$(call eco_level,$*),,1_swap,$(CURDIR)/eco/swap.tcl) && \
	  cat $(call eco_build,$(call eco_level,$*))/reports/1_swap.rpt)

# steps 2 to 4: extraction with the derived rules (of the routed wires, which
# the swap leaves as they are), repair, legalization and new guides for the
# touched nets
eco-kit-repair-%: eco-kit-swap-%
	$(call stage,eco/$(call eco_level,$*),repair,$(call eco_inputs,$(call eco_level,$*)) $(call eco_build,$(call eco_level,$*))/swap.stamp \
	    eco/extract.tcl eco/repair.tcl flow/$(call eco_level,$*)/route.tcl,\
	  $(call eco_openroad,$(call eco_level,$*),ECO_STAGE=0_closed,2_extract,$(CURDIR)/eco/extract.tcl) && \
	  $(call eco_openroad,$(call eco_level,$*),ECO_SETUP_MARGIN=$(ECO_KIT_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_KIT_HOLD_MARGIN) \
	    ECO_SLEW_MARGIN=$(ECO_KIT_SLEW_MARGIN) ECO_CAP_MARGIN=$(ECO_KIT_CAP_MARGIN) ECO_SETUP_PASSES=$(ECO_KIT_SETUP_PASSES),3_repair,$(CURDIR)/eco/repair.tcl) && \
	  cat $(call eco_build,$(call eco_level,$*))/reports/2_repair.rpt)

# detailed routing of the touched nets, fill and supplies
eco-kit-route-%: eco-kit-repair-%
	$(call stage,eco/$(call eco_level,$*),route,$(call eco_inputs,$(call eco_level,$*)) $(call eco_build,$(call eco_level,$*))/repair.stamp eco/route.tcl,\
	  $(call eco_openroad,$(call eco_level,$*),,4_route,$(CURDIR)/eco/route.tcl,$(ECO_ROUTE_THREADS)) && \
	  cat $(call eco_build,$(call eco_level,$*))/reports/3_route.rpt)

# a second round on the routed wires, extracted with the derived rules: the
# nets that the first round's route took again came out up to 36 fF longer
# than the closed ones among the nets left in place (slice ECO 4), so their
# slew, load and timing are repaired, and the nets that this touches routed
eco-kit-post-%: eco-kit-route-%
	$(call stage,eco/$(call eco_level,$*),post,$(call eco_inputs,$(call eco_level,$*)) $(call eco_build,$(call eco_level,$*))/route.stamp \
	    eco/extract.tcl eco/repair.tcl eco/route.tcl flow/$(call eco_level,$*)/route.tcl,\
	  cp $(call eco_results,$(call eco_level,$*))/6_final.odb $(call eco_results,$(call eco_level,$*))/5_routed.odb && \
	  $(call eco_openroad,$(call eco_level,$*),ECO_STAGE=5_routed,4_post_extract,$(CURDIR)/eco/extract.tcl) && \
	  $(call eco_openroad,$(call eco_level,$*),ECO_ROUND=post ECO_SETUP_MARGIN=$(ECO_KIT_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_KIT_HOLD_MARGIN) \
	    ECO_SLEW_MARGIN=$(ECO_KIT_SLEW_MARGIN) ECO_CAP_MARGIN=$(ECO_KIT_CAP_MARGIN) ECO_SETUP_PASSES=$(ECO_KIT_SETUP_PASSES),4_post_repair,$(CURDIR)/eco/repair.tcl) && \
	  cat $(call eco_build,$(call eco_level,$*))/reports/4_repair.rpt && \
	  $(call eco_openroad,$(call eco_level,$*),ECO_ROUND=post,4_post_route,$(CURDIR)/eco/route.tcl,$(ECO_ROUTE_THREADS)) && \
	  cat $(call eco_build,$(call eco_level,$*))/reports/5_route.rpt)

# the ECO's parasitics, views for the level above (one corner a session) and GDS
eco-kit-final-%: eco-kit-post-%
	$(call stage,eco/$(call eco_level,$*),final,$(call eco_inputs,$(call eco_level,$*)) $(call eco_build,$(call eco_level,$*))/post.stamp \
	    eco/extract.tcl eco/abstract.tcl flow/abstract.tcl flow/views/abstract.tcl,\
	  $(call eco_openroad,$(call eco_level,$*),ECO_STAGE=6_final,5_extract,$(CURDIR)/eco/extract.tcl) && \
	  for corner in slow typical fast; do \
	    $(call eco_openroad,$(call eco_level,$*),RESULTS_DIR=$(call eco_results,$(call eco_level,$*)) VIEW_SDC=1 ABSTRACT_CORNER=$$corner \
	      ABSTRACT_STAGE=6_final SLICE_VIEW_DIR=$(call eco_build,$(call eco_level,$*))/views,6_views_$$corner,$(CURDIR)/eco/abstract.tcl) || exit 1; \
	  done && \
	  mkdir -p $(call eco_build,$(call eco_level,$*))/logs/asap7/$(call eco_level,$*)/base && \
	  $(call orfs,$(call eco_level,$*)) WORK_HOME=$(call eco_build,$(call eco_level,$*)) \
	    $(if $(filter top,$*),SLICE_GDS=$(call eco_build,omm_slice)/views/omm_slice.gds) do-gds > $(call eco_build,$(call eco_level,$*))/logs/7_gds.log 2>&1 && \
	  cp $(call eco_results,$(call eco_level,$*))/6_final.gds $(call eco_build,$(call eco_level,$*))/views/$(call eco_level,$*).gds)

eco-kit-slice: eco-kit-final-slice
	@ls -l $(call eco_build,omm_slice)/views

# the top's ECO starts once the slice's ECO has written its views, and its
# stamps take the slice's views as inputs
eco-kit-swap-top: eco-kit-final-slice
eco-kit-top: eco-kit-final-top
	@ls -l $(call eco_build,omm_eval)/views

# the banned masters in a database: the ECO's by default
BANNED_DB ?= $(call eco_results,omm_slice)/6_final.odb
check-banned:
	CHECK_DB=$(BANNED_DB) KIT_UPDATE_DIR=$(KIT_UPDATE) $(check_openroad) eco/check_banned.tcl

check-banned-case:
	$(call must_fail,check-banned-case,CHECK_DB=$(call results,omm_slice)/6_final.odb KIT_UPDATE_DIR=$(KIT_UPDATE) $(check_openroad) eco/check_banned.tcl)
