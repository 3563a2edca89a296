# scan shift simulation of the final netlists, with the chains that the tree
# stage stitched again in the order of the tree; the top's chains 9 to 40 run
# through the slices' four chains each
slice_final := $(BUILD)/omm_slice/results/asap7/omm_slice/base/6_final.odb
slice_chains := $(BUILD)/omm_slice/reports/asap7/omm_slice/base/4_scan_chains.txt
top_final := $(BUILD)/omm_eval/results/asap7/omm_eval/base/6_final.odb
top_chains := $(BUILD)/omm_eval/reports/asap7/omm_eval/base/4_scan_chains.txt
slice_through := $(foreach first,9 13 17 21 25 29 33 37,--through $(first):4:omm_slice)

# ci builds the slice only through placement, so it shifts the placed chains
slice_placed := $(BUILD)/omm_slice/results/asap7/omm_slice/base/3_place.odb
slice_placed_chains := $(BUILD)/omm_slice/reports/asap7/omm_slice/base/scan_chains.txt

.PHONY: test-scan test-scan-slice test-scan-slice-final test-scan-top test-scan-case

test-scan: test-scan-slice-final test-scan-top

test-scan-slice:
	$(PYTHON) tests/scan/scan_shift.py --top omm_slice --odb $(slice_placed) --report $(slice_placed_chains) \
	  --out $(BUILD)/verif/scan/omm_slice_placed

test-scan-slice-final:
	$(PYTHON) tests/scan/scan_shift.py --top omm_slice --odb $(slice_final) --report $(slice_chains) \
	  --out $(BUILD)/verif/scan/omm_slice

test-scan-top:
	$(PYTHON) tests/scan/scan_shift.py --top omm_eval --odb $(top_final) --report $(top_chains) \
	  --block omm_slice=$(slice_final) --block-report omm_slice=$(slice_chains) $(slice_through) \
	  --out $(BUILD)/verif/scan/omm_eval

# the check must fail on a copy of the final slice with chain 1 cut in the
# middle, in the simulation of that chain and not for another reason
test-scan-case:
	@mkdir -p $(BUILD)/verif/scan
	@if $(PYTHON) tests/scan/scan_shift.py --top omm_slice --odb $(slice_final) --report $(slice_chains) \
	  --break-chain 1 --out $(BUILD)/verif/scan/omm_slice_cut > $(BUILD)/verif/scan/omm_slice_cut.log 2>&1; then \
	  echo "test-scan-case: the check passed a cut chain"; exit 1; \
	elif grep -q '^scan: chain 1: .* wrong: FAIL' $(BUILD)/verif/scan/omm_slice_cut.log && \
	  [ $$(grep -c '^scan: chain [023]: .* 0 wrong: pass' $(BUILD)/verif/scan/omm_slice_cut.log) -eq 3 ]; then \
	  echo "test-scan-case: the check failed the cut chain, as it must"; \
	else \
	  cat $(BUILD)/verif/scan/omm_slice_cut.log; \
	  echo "test-scan-case: the check failed, but not in the cut chain's shift"; exit 1; \
	fi
