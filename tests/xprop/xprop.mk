# four-state simulation in Icarus: no control output unknown once the resets have acted
top_synth := $(BUILD)/omm_eval/results/asap7/omm_eval/base/1_2_yosys.v
slice_synth := $(BUILD)/omm_slice/results/asap7/omm_slice/base/1_2_yosys.v

.PHONY: test-xprop test-xprop-synth test-xprop-case

test-xprop:
	$(PYTHON) tests/xprop/xprop.py --out $(BUILD)/verif/xprop/rtl

test-xprop-synth:
	$(PYTHON) tests/xprop/xprop.py --netlist $(top_synth) $(slice_synth) --out $(BUILD)/verif/xprop/synth

# the check must fail on a copy of the RTL without the reset of the reorder
# buffer's result_held, and fail on result_valid
test-xprop-case:
	@mkdir -p $(BUILD)/verif/xprop
	@if $(PYTHON) tests/xprop/xprop.py --drop-reset --out $(BUILD)/verif/xprop/dropped \
	  > $(BUILD)/verif/xprop/dropped.log 2>&1; then \
	  echo "test-xprop-case: the check passed an RTL copy with a reset removed"; exit 1; \
	elif grep -q 'result_valid is x' $(BUILD)/verif/xprop/dropped.log; then \
	  echo "test-xprop-case: the check failed the RTL copy with a reset removed, as it must"; \
	else \
	  cat $(BUILD)/verif/xprop/dropped.log; \
	  echo "test-xprop-case: the check failed, but not on result_valid"; exit 1; \
	fi
