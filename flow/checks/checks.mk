CHECK_THREADS ?= 2
CHECKS_DIR = $(BUILD)/checks
SLICE_RESULTS ?= $(call results,omm_slice)
TOP_RESULTS ?= $(call results,omm_eval)
SLICE_VIEWS ?= $(BUILD)/omm_slice/views
SLICE_SIGNOFF ?= $(BUILD)/signoff/omm_slice
TOP_SIGNOFF ?= $(BUILD)/signoff/omm_eval
CHECKED_STAGE ?= 3_place
TREE_STAGE ?= 4_cts
# a sign-off folder whose parasitics the clock check reads; empty, it
# estimates them from placement
CLOCK_PARASITICS ?=

kit_lib = $(FLOW_HOME)/platforms/asap7/lib/NLDM
kit_corner = $(foreach vt,RVT LVT SLVT, \
	$(kit_lib)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(kit_lib)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(kit_lib)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(kit_lib)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
	$(kit_lib)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
fakeram_libs = $(kit_lib)/fakeram7_64x256.lib $(kit_lib)/fakeram7_128x64.lib
kit_name = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))

check_openroad = openroad -exit -no_init -no_splash -threads $(CHECK_THREADS)
slice_copies = u_slice_0 u_slice_1 u_slice_2 u_slice_3 u_slice_4 u_slice_5 u_slice_6 u_slice_7

# a case target passes only when its check fails
define must_fail
	@if $(2); then \
	  echo "$(1): the check passed a bad input"; exit 1; \
	else \
	  echo "$(1): the check failed the bad input, as it must"; \
	fi
endef

.PHONY: checks check-vt check-utilization check-channels check-outline check-pins \
	check-clocks check-ir check-flat check-scan-paths \
	checks-cases check-vt-case check-utilization-case check-channels-case check-outline-case \
	check-pins-case check-clocks-case check-ir-case check-flat-case check-scan-paths-case

checks: check-vt check-utilization check-channels check-outline check-pins check-clocks check-ir check-flat \
	check-scan-paths check-scan-chains

checks-cases: check-vt-case check-utilization-case check-channels-case check-outline-case \
	check-pins-case check-clocks-case check-ir-case check-flat-case check-scan-paths-case check-scan-chains-case

# threshold voltage mix, each level
check-vt:
	CHECK_DBS='$(SLICE_RESULTS)/$(CHECKED_STAGE).odb $(TOP_RESULTS)/$(CHECKED_STAGE).odb' \
	  $(check_openroad) flow/checks/vt.tcl

check-vt-case:
	@mkdir -p $(CHECKS_DIR)/cases
	CASE_FROM=$(SLICE_RESULTS)/3_place.odb CASE_DB=$(CHECKS_DIR)/cases/slice_slvt.odb \
	  $(check_openroad) tests/cases/slice_slvt.tcl
	$(call must_fail,check-vt-case,CHECK_DBS=$(CHECKS_DIR)/cases/slice_slvt.odb $(check_openroad) flow/checks/vt.tcl)

# slice utilization
check-utilization:
	START_DB=$(SLICE_RESULTS)/2_floorplan.odb CHECK_DB=$(SLICE_RESULTS)/$(CHECKED_STAGE).odb \
	  $(check_openroad) flow/checks/utilization.tcl

check-utilization-case: $(CHECKS_DIR)/cases/slice_tall.odb
	$(call must_fail,check-utilization-case,START_DB=$< CHECK_DB=$< $(check_openroad) flow/checks/utilization.tcl)

$(CHECKS_DIR)/cases/slice_tall.odb: tests/cases/slice_tall.tcl $(SLICE_RESULTS)/2_floorplan.odb
	@mkdir -p $(dir $@)
	CASE_FROM=$(SLICE_RESULTS)/2_floorplan.odb CASE_DB=$@ $(check_openroad) $<

# channels beside the top's slices
check-channels:
	CHECK_DB=$(TOP_RESULTS)/$(CHECKED_STAGE).odb $(check_openroad) flow/checks/channels.tcl

check-channels-case:
	@mkdir -p $(CHECKS_DIR)/cases
	CASE_FROM=$(TOP_RESULTS)/3_place.odb CASE_DB=$(CHECKS_DIR)/cases/top_wide_channel.odb \
	  $(check_openroad) tests/cases/top_wide_channel.tcl
	$(call must_fail,check-channels-case,CHECK_DB=$(CHECKS_DIR)/cases/top_wide_channel.odb $(check_openroad) flow/checks/channels.tcl)

# outlines of both levels
check-outline:
	TOP_DB=$(TOP_RESULTS)/$(CHECKED_STAGE).odb SLICE_DB=$(SLICE_RESULTS)/$(CHECKED_STAGE).odb \
	  $(check_openroad) flow/checks/outline.tcl

check-outline-case: $(CHECKS_DIR)/cases/slice_tall.odb
	CASE_FROM=$(TOP_RESULTS)/3_place.odb CASE_DB=$(CHECKS_DIR)/cases/top_tall.odb \
	  $(check_openroad) tests/cases/top_tall.tcl
	$(call must_fail,check-outline-case,TOP_DB=$(CHECKS_DIR)/cases/top_tall.odb SLICE_DB=$< $(check_openroad) flow/checks/outline.tcl)

# the top's pins
check-pins:
	CHECK_DB=$(TOP_RESULTS)/$(CHECKED_STAGE).odb PIN_ORDER=flow/omm_eval/pin_order.txt \
	  $(check_openroad) flow/checks/pins.tcl

check-pins-case:
	@mkdir -p $(CHECKS_DIR)/cases
	CASE_FROM=$(TOP_RESULTS)/3_place.odb CASE_DB=$(CHECKS_DIR)/cases/top_pins_moved.odb \
	  $(check_openroad) tests/cases/top_pins_moved.tcl
	$(call must_fail,check-pins-case,CHECK_DB=$(CHECKS_DIR)/cases/top_pins_moved.odb PIN_ORDER=flow/omm_eval/pin_order.txt \
	  $(check_openroad) flow/checks/pins.tcl)

# clock trees, each level at each corner, on a database with a built tree
clock_check = SDC=constraints/$(1).sdc SETUP_TCL=flow/$(1)/setup.tcl PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	CHECK_CORNER=$(2) CHECK_DB=$(3) \
	LIBERTY='$(call kit_corner,$(call kit_name,$(2))) $(if $(filter omm_eval,$(1)),$(SLICE_VIEWS)/omm_slice_$(2).lib,$(fakeram_libs))' \
	SPEF=$(if $(CLOCK_PARASITICS),$(CLOCK_PARASITICS)/parasitics/$(call kit_name,$(2)).spef) \
	$(check_openroad) flow/checks/clocks.tcl

check-clocks:
	status=0; \
	$(foreach corner,slow typical fast, \
	  $(call clock_check,omm_slice,$(corner),$(SLICE_RESULTS)/$(TREE_STAGE).odb) || status=1; \
	  $(call clock_check,omm_eval,$(corner),$(TOP_RESULTS)/$(TREE_STAGE).odb) || status=1;) \
	exit $$status

check-clocks-case:
	@mkdir -p $(CHECKS_DIR)/cases
	CASE_FROM=$(SLICE_RESULTS)/$(TREE_STAGE).odb CASE_DB=$(CHECKS_DIR)/cases/clock_unbuffered.odb \
	  $(check_openroad) tests/cases/clock_unbuffered.tcl
	$(call must_fail,check-clocks-case,$(call clock_check,omm_slice,slow,$(CHECKS_DIR)/cases/clock_unbuffered.odb))

# static drop summed over the levels
ir_check = $(PYTHON) flow/checks/ir.py --top $(1) --slice $(2) \
	--liberty $(kit_lib)/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib --limit 2.5

check-ir:
	$(call ir_check,$(TOP_SIGNOFF),$(SLICE_SIGNOFF))

check-ir-case:
	$(call must_fail,check-ir-case,$(call ir_check,tests/cases/ir_over/top,tests/cases/ir_over/slice))

# flat timing of the hierarchy from both levels' sign-off views
flat_check = CHECK_CORNER=$(1) FLAT_WORK=$(CHECKS_DIR)/flat LIBERTY='$(call kit_corner,$(1)) $(fakeram_libs)' \
	SLICE_NETLIST=$(SLICE_SIGNOFF)/layout/final.v TOP_NETLIST=$(TOP_SIGNOFF)/layout/final.v \
	SLICE_SPEF=$(SLICE_SIGNOFF)/parasitics/$(1).spef TOP_SPEF=$(TOP_SIGNOFF)/parasitics/$(1).spef \
	SPEF_COPIES='$(2)' SDC=constraints/omm_eval.sdc \
	SLICE_REPORT=$(SLICE_SIGNOFF)/report.json TOP_REPORT=$(TOP_SIGNOFF)/report.json \
	sta -no_splash -exit -threads $(CHECK_THREADS) flow/checks/flat.tcl

check-flat:
	status=0; \
	$(foreach corner,SS FF,$(call flat_check,$(corner),$(slice_copies)) || status=1;) \
	exit $$status

# one copy's parasitics left out
# the check fails on timing as well, so the case reads which figure failed
check-flat-case:
	@mkdir -p $(CHECKS_DIR)
	$(call must_fail,check-flat-case,$(call flat_check,SS,$(filter-out u_slice_5,$(slice_copies))) > $(CHECKS_DIR)/flat_case.log)
	@grep -e '^flat_SS_.*annotated' -e 'unannotated:' $(CHECKS_DIR)/flat_case.log || true
	@if ! grep -q '^flat_SS_unannotated_drivers .*FAIL$$' $(CHECKS_DIR)/flat_case.log || \
	  grep 'unannotated:' $(CHECKS_DIR)/flat_case.log | grep -qv 'unannotated: u_slice_5/'; then \
	  tail -3 $(CHECKS_DIR)/flat_case.log; \
	  echo "check-flat-case: the check failed, but not on u_slice_5's drivers alone"; exit 1; \
	fi

# scan inputs and outputs carry no functional path, each level
scan_liberty = $(foreach vt,RVT LVT SLVT, \
	$(kit_lib)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib \
	$(kit_lib)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz)
scan_check = CHECK_DB=$(1) LIBERTY='$(2)' $(check_openroad) flow/checks/scan_paths.tcl

check-scan-paths:
	status=0; \
	$(call scan_check,$(SLICE_RESULTS)/$(CHECKED_STAGE).odb,$(scan_liberty)) || status=1; \
	$(call scan_check,$(TOP_RESULTS)/$(CHECKED_STAGE).odb,$(scan_liberty)) || status=1; \
	exit $$status

# each bad input must fail its own figure and no other
define scan_case
	$(call must_fail,check-scan-paths-case $(1),$(call scan_check,$(2),$(3)) > $(CHECKS_DIR)/cases/$(1).log)
	@grep -A5 'FAIL$$' $(CHECKS_DIR)/cases/$(1).log || true
	@if [ "$$(grep -c 'FAIL$$' $(CHECKS_DIR)/cases/$(1).log)" != 1 ] || \
	  ! grep -q '^omm_slice_$(4) .*FAIL$$' $(CHECKS_DIR)/cases/$(1).log; then \
	  tail -3 $(CHECKS_DIR)/cases/$(1).log; \
	  echo "check-scan-paths-case $(1): the check failed, but not on $(4) alone"; exit 1; \
	fi
endef

scan_cases = scan_enable_functional scan_in_gated scan_out_combinational

# the kit's scan flops with a multiplexer that lets SI through under a low SE,
# a run-time copy under the build folder
scan_leaky_liberty = $(foreach vt,RVT LVT SLVT, \
	$(CHECKS_DIR)/cases/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib \
	$(kit_lib)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz)

check-scan-paths-case:
	@mkdir -p $(CHECKS_DIR)/cases
	$(foreach case,$(scan_cases), \
	  CASE_FROM=$(SLICE_RESULTS)/3_place.odb CASE_DB=$(CHECKS_DIR)/cases/$(case).odb \
	    $(check_openroad) tests/cases/$(case).tcl &&) true
	$(foreach vt,RVT LVT SLVT,sed -e 's/(SE \* !SI)/(!SI)/' $(kit_lib)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib \
	  > $(CHECKS_DIR)/cases/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib &&) true
	$(call scan_case,scan_enable_functional,$(CHECKS_DIR)/cases/scan_enable_functional.odb,$(scan_liberty),enable_pins_from_scan_en)
	$(call scan_case,scan_in_gated,$(CHECKS_DIR)/cases/scan_in_gated.odb,$(scan_liberty),scan_in_cones_on_scan_pins_only)
	$(call scan_case,scan_out_combinational,$(CHECKS_DIR)/cases/scan_out_combinational.odb,$(scan_liberty),scan_out_ports_from_flops)
	$(call scan_case,scan_leaky_liberty,$(SLICE_RESULTS)/3_place.odb,$(scan_leaky_liberty),scan_masters_taking_si_only_under_se)
