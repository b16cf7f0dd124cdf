MODEL_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
MODEL_BUILD ?= $(abspath $(MODEL_DIR)/../build/model)
MODEL_THREADS ?= 2
MODEL_TIME_LIMIT ?= 300
RUMUR ?= rumur
MODEL_CC ?= gcc

RUMUR_FLAGS := --threads $(MODEL_THREADS) --pack-state off --deadlock-detection stuck
MODEL_CFLAGS := -std=c11 -O2 -mcx16

# Fixes of the design that each model can switch off, file:constant.
MODEL_FAULTS := fbe_ownership:GRANT_AFTER_LINK_READ \
                fbe_ownership:CLOSE_COMMAND \
                fbe_ownership:INCOMPLETE_DROPS \
                fbe_ownership:CLEAR_WAITS_FOR_COPY \
                fbe_lane_pipe:COUNT_UNLOADED_RUNS

.PHONY: model model-faults model-clean
.SECONDARY:

# CHECKS
# The lane pipeline runs twice: with steps of two runs, and with steps of one
# run so that a beat spans several steps.
model: $(MODEL_BUILD)/fbe_ownership $(MODEL_BUILD)/fbe_lane_pipe $(MODEL_BUILD)/fbe_lane_pipe_single
	@failed=0; \
	for verifier in fbe_ownership fbe_lane_pipe fbe_lane_pipe_single; do \
	  log=$(MODEL_BUILD)/$$verifier.log; \
	  status=0; \
	  timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$$verifier > $$log 2>&1 || status=$$?; \
	  summary=$$(grep -E '^[[:space:]]+[0-9]+ states,' $$log | tail -n 1 | sed 's/^[[:space:]]*//'); \
	  if [ $$status -eq 124 ]; then \
	    echo "FAIL $$verifier: ran past $(MODEL_TIME_LIMIT) s"; failed=1; \
	  elif [ $$status -ne 0 ] || ! grep -q 'No error found' $$log; then \
	    echo "FAIL $$verifier: $$(grep -A 2 'error trace for' $$log | sed -n 3p | sed 's/^[[:space:]]*//') ($$log)"; failed=1; \
	  else \
	    echo "PASS $$verifier: $$summary"; \
	  fi; \
	done; \
	exit $$failed

# EXPECTED COUNTEREXAMPLES
# Each run switches one fix off and must find its fault. The logs keep the
# traces that the testbench cases are written from.
model-faults: $(MODEL_DIR)/fbe_ownership.m $(MODEL_DIR)/fbe_lane_pipe.m
	@mkdir -p $(MODEL_BUILD)
	@failed=0; \
	for fault in $(MODEL_FAULTS); do \
	  model=$${fault%%:*}; switch=$${fault##*:}; \
	  name=$${model}_no_$$(echo $$switch | tr A-Z a-z); \
	  sed "s/^\(  $$switch:\) true;/\1 false;/" $(MODEL_DIR)/$$model.m > $(MODEL_BUILD)/$$name.m; \
	  if ! grep -q "^  $$switch: false;" $(MODEL_BUILD)/$$name.m; then \
	    echo "FAIL $$name: switch $$switch not found"; failed=1; continue; \
	  fi; \
	  $(RUMUR) $(RUMUR_FLAGS) --output $(MODEL_BUILD)/$$name.c $(MODEL_BUILD)/$$name.m \
	    && $(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread \
	    || { echo "FAIL $$name: does not build"; failed=1; continue; }; \
	  log=$(MODEL_BUILD)/$$name.log; \
	  status=0; \
	  timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$$name > $$log 2>&1 || status=$$?; \
	  if [ $$status -eq 1 ] && grep -q 'error trace for' $$log; then \
	    echo "FOUND $$name: $$(grep -A 2 'error trace for' $$log | sed -n 3p | sed 's/^[[:space:]]*//')"; \
	  elif [ $$status -eq 124 ]; then \
	    echo "FAIL $$name: ran past $(MODEL_TIME_LIMIT) s"; failed=1; \
	  else \
	    echo "FAIL $$name: no counterexample ($$log)"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# BUILD
$(MODEL_BUILD)/fbe_lane_pipe_single.m: $(MODEL_DIR)/fbe_lane_pipe.m
	@mkdir -p $(MODEL_BUILD)
	sed 's/^\(  STEP_RUNS:\) 2;/\1 1;/' $< > $@
	grep -q '^  STEP_RUNS: 1;' $@

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

model-clean:
	rm -rf $(MODEL_BUILD)
