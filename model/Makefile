# run from the repository root as make -C model, or here as make
ROOT := $(abspath $(CURDIR)/..)
OUT := $(ROOT)/build/model
RUMUR := rumur
RUMUR_FLAGS := --threads 2 --deadlock-detection off
CC := cc
CFLAGS := -O2 -mcx16
LIMIT := 300

MODELS := omm_messages omm_pipeline

# each counterexample is a model with one rule taken back: name, model, sed edit
COUNTEREXAMPLES := \
	round_trip:omm_messages:s/RESET_COVERS_ROUND_TRIP:\ true/RESET_COVERS_ROUND_TRIP:\ false/ \
	pointer_zero:omm_messages:s/POINTER_ZERO_TO_RUN:\ true/POINTER_ZERO_TO_RUN:\ false/ \
	clear_early:omm_messages:s/CLEAR_AFTER_OTHER_HOLD:\ true/CLEAR_AFTER_OTHER_HOLD:\ false/ \
	l1_keeps:omm_messages:s/L1_DROPS_AT_FILL_RESET:\ true/L1_DROPS_AT_FILL_RESET:\ false/ \
	buffer_kept:omm_messages:s/FLUSH_REQUEST_BUFFER:\ true/FLUSH_REQUEST_BUFFER:\ false/ \
	epoch_wrap:omm_messages:s/ANSWER_WITHIN:\ EPOCHS\ -\ 1/ANSWER_WITHIN:\ EPOCHS/ \
	no_replay:omm_pipeline:s/REPLAY_RULE:\ 2/REPLAY_RULE:\ 0/ \
	replay_any:omm_pipeline:s/REPLAY_RULE:\ 2/REPLAY_RULE:\ 1/ \
	waiter_spins:omm_pipeline:s/WAIT_FOR_FREE_ENTRY:\ true/WAIT_FOR_FREE_ENTRY:\ false/

.PHONY: model counterexamples tool clean

model: tool
	@mkdir -p $(OUT)
	@status=0; \
	for name in $(MODELS); do \
	  $(RUMUR) $(RUMUR_FLAGS) --output $(OUT)/$$name.c $(CURDIR)/$$name.m || exit 1; \
	  $(CC) $(CFLAGS) -o $(OUT)/$$name $(OUT)/$$name.c -lpthread || exit 1; \
	  if timeout $(LIMIT) $(OUT)/$$name > $(OUT)/$$name.log 2>&1 \
	     && grep -q 'No error found' $(OUT)/$$name.log; then \
	    echo "PASS $$name: $$(grep 'states, .* rules fired in' $(OUT)/$$name.log | sed 's/^[[:space:]]*//')"; \
	  else \
	    echo "FAIL $$name: see $(OUT)/$$name.log"; status=1; \
	  fi; \
	done; \
	exit $$status

# a rule taken back must make its model fail, so each rule is seen to matter
counterexamples: tool
	@mkdir -p $(OUT)/counterexamples
	@status=0; \
	for item in $(COUNTEREXAMPLES); do \
	  name=$${item%%:*}; rest=$${item#*:}; model=$${rest%%:*}; edit=$${rest#*:}; \
	  base=$(OUT)/counterexamples/$$name; \
	  sed "$$edit" $(CURDIR)/$$model.m > $$base.m; \
	  if cmp -s $$base.m $(CURDIR)/$$model.m; then \
	    echo "FAIL $$name: edit matched nothing in $$model.m"; status=1; continue; \
	  fi; \
	  $(RUMUR) $(RUMUR_FLAGS) --output $$base.c $$base.m || exit 1; \
	  $(CC) $(CFLAGS) -o $$base $$base.c -lpthread || exit 1; \
	  timeout $(LIMIT) $$base > $$base.log 2>&1; \
	  if grep -q 'error(s) found' $$base.log; then \
	    echo "PASS $$name: $$(grep -A2 'error trace for' $$base.log | tail -1 | sed 's/^[[:space:]]*//')"; \
	  else \
	    echo "FAIL $$name: no counterexample, see $$base.log"; status=1; \
	  fi; \
	done; \
	exit $$status

tool:
	@command -v $(RUMUR) > /dev/null || { echo "rumur not found: install the Debian package rumur" >&2; exit 1; }

clean:
	rm -rf $(OUT)
