VIEWS = $(BUILD)/views
VIEW_THREADS ?= 1
view_levels = omm_slice omm_eval omm_slice_eco omm_eval_eco
VIEW_LEVELS ?= $(view_levels)
view_corners = slow typical fast

# a level's block, final database and sign-off configuration
view_block = $(patsubst %_eco,%,$(1))
view_results = $(if $(filter %_eco,$(1)),$(call eco_results,$(call view_block,$(1))),$(call results,$(1)))
view_db = $(call view_results,$(1))/6_final.odb
view_config = signoff/$(1).toml

# where each level's LEF, Liberty, GDS and parasitics are written
view_models.omm_slice = $(BUILD)/omm_slice/views
view_models.omm_eval = $(VIEWS)/work/omm_eval
view_models.omm_slice_eco = $(call eco_build,omm_slice)/views
view_models.omm_eval_eco = $(call eco_build,omm_eval)/views
view_gds.omm_slice = $(call results,omm_slice)/6_final.gds
view_gds.omm_eval = $(call results,omm_eval)/6_final.gds
view_gds.omm_slice_eco = $(view_models.omm_slice_eco)/omm_slice.gds
view_gds.omm_eval_eco = $(view_models.omm_eval_eco)/omm_eval.gds
view_spef.omm_slice = $(VIEWS)/work/omm_slice/6_final.spef
view_spef.omm_eval = $(VIEWS)/work/omm_eval/6_final.spef
# the kit update's final stage extracts its database with the derived rules
# (eco/extract.tcl) after the last step that changes it
view_spef.omm_slice_eco = $(call eco_results,omm_slice)/6_final.spef
view_spef.omm_eval_eco = $(call eco_results,omm_eval)/6_final.spef

# an openroad session with the flow settings of block $(1); $(4) names the log
view_openroad = mkdir -p $(VIEWS)/logs && $(call orfs,$(1)) vars > /dev/null && \
	( cd $(FLOW_HOME) && . $(BUILD)/$(1)/objects/asap7/$(1)/base/vars.sh && \
	  $(2) openroad -exit -no_init -threads $(VIEW_THREADS) $(3) > $(VIEWS)/logs/$(4).log 2>&1 ) || \
	( tail -20 $(VIEWS)/logs/$(4).log; exit 1 )

define view_database_exists
	@test -f $(call view_db,$(1)) || { echo "views-$(1): the final database $(call view_db,$(1)) is missing"; exit 1; }
endef

# the flow's own extraction, on a link to the final database in a folder of
# ours, since flow/extract_routed.tcl writes beside the database it reads.
# The top's nets are renamed after the flow's final extraction
# (flow/omm_eval/rename_nets.tcl), so its final SPEF no longer fits its database
define view_extract
	$(call stage,views,$(1)_extract,$(call view_db,$(1)) flow/extract_routed.tcl $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules,\
	  mkdir -p $(VIEWS)/work/$(1) && \
	  ln -sf $(call view_db,$(1)) $(VIEWS)/work/$(1)/6_final.odb && \
	  $(call view_openroad,$(1),RESULTS_DIR=$(VIEWS)/work/$(1) EXTRACT_STAGE=6_final,$(CURDIR)/flow/extract_routed.tcl,$(1)_extract))
endef

# the views of level $(1) out of what the flow and the stages above wrote.
# The kit has one set of extraction rules, with a single process corner, and
# the kit update's derived rules scale that set alone, so each corner's SPEF
# is the one extraction under that corner's name
define level_views
	$(call stage,views,$(1)_models,$(view_models.$(1))/$(call view_block,$(1)).lef \
	    $(foreach corner,$(view_corners),$(view_models.$(1))/$(call view_block,$(1))_$(corner).lib) \
	    $(view_gds.$(1)) $(view_spef.$(1)),\
	  mkdir -p $(VIEWS)/$(1) && \
	  cp $(view_models.$(1))/$(call view_block,$(1)).lef $(VIEWS)/$(1)/$(1).lef && \
	  cp $(view_gds.$(1)) $(VIEWS)/$(1)/$(1).gds && \
	  for corner in $(view_corners); do \
	    cp $(view_models.$(1))/$(call view_block,$(1))_$$corner.lib $(VIEWS)/$(1)/$(1)_$$corner.lib && \
	    cp $(view_spef.$(1)) $(VIEWS)/$(1)/$(1)_$$corner.spef || exit 1; \
	  done)
	$(call stage,views,$(1)_database,$(call view_db,$(1)) flow/views/database.tcl,\
	  $(call view_openroad,$(call view_block,$(1)),VIEW_DB=$(call view_db,$(1)) VIEW_LEVEL=$(1) VIEW_DIR=$(VIEWS)/$(1),$(CURDIR)/flow/views/database.tcl,$(1)_database))
	$(call stage,views,$(1)_sources,$(call view_config,$(1)) constraints/*.sdc flow/$(call view_block,$(1))/pin_order.txt flow/views/mode_sdc.py,\
	  $(PYTHON) flow/views/mode_sdc.py --config $(call view_config,$(1)) --level $(1) --out $(VIEWS)/$(1) && \
	  cp flow/$(call view_block,$(1))/pin_order.txt $(VIEWS)/$(1)/pin_order.txt)
	$(PYTHON) flow/views/check.py --views $(VIEWS)/$(1) --level $(1) --cell $(call view_block,$(1)) --config $(call view_config,$(1))
endef

.PHONY: views $(addprefix views-,$(view_levels)) check-views check-views-case

views: $(addprefix views-,$(VIEW_LEVELS))

# slice
# CI's views of the placed slice (SLICE_VIEW_STAGE=3_place) are not for hand-off
views-omm_slice: final-slice abstract-slice
	@test "$(SLICE_VIEW_STAGE)" = 6_final || { echo "views-omm_slice: the slice's views are taken at $(SLICE_VIEW_STAGE), not at 6_final"; exit 1; }
	$(call view_database_exists,omm_slice)
	$(call view_extract,omm_slice)
	$(call level_views,omm_slice)

# top
# its timing models are written as the slice's are (flow/abstract.tcl), one
# corner a session, on the parasitics extracted here
views-omm_eval: final-top
	$(call view_database_exists,omm_eval)
	$(call view_extract,omm_eval)
	$(call stage,views,omm_eval_abstract,$(call view_db,omm_eval) $(view_spef.omm_eval) constraints/omm_eval.sdc \
	    flow/abstract.tcl flow/views/abstract.tcl $(BUILD)/omm_slice/abstract.stamp,\
	  for corner in $(view_corners); do \
	    $(call view_openroad,omm_eval,RESULTS_DIR=$(VIEWS)/work/omm_eval VIEW_SDC=1 ABSTRACT_CORNER=$$corner ABSTRACT_STAGE=6_final \
	      SLICE_VIEW_DIR=$(view_models.omm_eval),$(CURDIR)/flow/views/abstract.tcl,omm_eval_abstract_$$corner) || exit 1; \
	  done)
	$(call level_views,omm_eval)

# kit update
views-omm_slice_eco: eco-kit-final-slice
	$(call view_database_exists,omm_slice_eco)
	$(call level_views,omm_slice_eco)

views-omm_eval_eco: eco-kit-final-top
	$(call view_database_exists,omm_eval_eco)
	$(call level_views,omm_eval_eco)

# checks
check-views:
	@status=0; \
	for level in $(VIEW_LEVELS); do \
	  $(PYTHON) flow/views/check.py --views $(VIEWS)/$$level --level $$level --cell $${level%_eco} \
	    --config signoff/$$level.toml || status=1; \
	done; \
	exit $$status

# the check must fail on the slice's views with a pin taken out of one
# Liberty (tests/cases/views_missing_pin.args: flow/views/case.py's arguments)
check-views-case:
	$(PYTHON) flow/views/case.py --source $(VIEWS)/omm_slice --out $(BUILD)/views_case/omm_slice \
	  $$(cat tests/cases/views_missing_pin.args)
	$(call must_fail,check-views-case,$(PYTHON) flow/views/check.py --views $(BUILD)/views_case/omm_slice \
	  --level omm_slice --cell omm_slice --config signoff/omm_slice.toml)
