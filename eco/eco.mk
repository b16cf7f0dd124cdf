BUILD_ECO := build/eco/src
ECO_STAMPS := build/eco/stamps
ECO_CASES := build/eco/cases
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch eco/reset_tb.patch

.PHONY: eco_sources eco_bench_cases

# PATCHED SOURCES
# The frozen RTL, testbenches and design.json are copied and patched. The copy of design.json names the patched
# files, and every other key stays as it is.
eco_sources: $(BUILD_ECO)/design.json

$(ECO_STAMPS)/sources.md5: FORCE
	$(call content_stamp,$(wildcard rtl/*.sv tb/*.sv tests/reset/*.sv) design.json $(ECO_PATCHES) eco/eco.mk,)

$(BUILD_ECO)/design.json: $(ECO_STAMPS)/sources.md5
	rm -rf $(BUILD_ECO)
	mkdir -p $(BUILD_ECO)
	cp -r rtl tb $(BUILD_ECO)/
	mkdir -p $(BUILD_ECO)/tests
	cp -r tests/reset $(BUILD_ECO)/tests/
	for patch in $(ECO_PATCHES); do patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d $(BUILD_ECO) < $$patch; done
	sed -E 's#"(rtl|tb)/#"$(BUILD_ECO)/\1/#g' design.json > $@.new
	mv $@.new $@

# ERROR CASES ON A CHANGED COPY
# The error cases of the patched testbench run alone (+test=error_kinds), first on the patched RTL, where they must
# pass, then on a copy in which the error flag ignores dropped bursts, where the dropped-burst case must fail.
ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(BUILD_ECO)/design.json"))["files"]))')
ECO_BENCH = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(BUILD_ECO)/design.json"))["bench"]["files"]))')

$(ECO_CASES)/rtl.f: $(BUILD_ECO)/design.json
	@mkdir -p $(dir $@)
	printf '%s\n' $(ECO_RTL) $(VERIFY_SRAM_MODELS) $(ECO_BENCH) > $@

ECO_DROPPED := $(ECO_CASES)/error_dropped

eco_bench_cases: $(ECO_CASES)/rtl.f eco_mutants
	$(call verify_sim,$<,fbe_tb,1,+test=error_kinds) > $(ECO_CASES)/error_kinds.log 2>&1
	grep -q '^BENCH PASS' $(ECO_CASES)/error_kinds.log
	rm -rf $(ECO_DROPPED)
	mkdir -p $(ECO_DROPPED)
	cp -r $(BUILD_ECO)/rtl $(ECO_DROPPED)/
	patch -s -p1 --fuzz=0 -d $(ECO_DROPPED) < tests/cases/eco_error_dropped.patch
	sed 's|^$(BUILD_ECO)/rtl/|$(ECO_DROPPED)/rtl/|' $< > $(ECO_DROPPED)/rtl.f
	$(call verify_sim,$(ECO_DROPPED)/rtl.f,fbe_tb,1,+test=error_kinds) > $(ECO_DROPPED)/run.log 2>&1 || true
	if grep -q '^BENCH PASS' $(ECO_DROPPED)/run.log; then \
	  echo "eco_error_dropped: the error cases passed on the copy"; exit 1; fi
	$(call expect_lines,$(ECO_DROPPED)/run.log,tests/cases/eco_error_dropped.expect)
	@echo "eco_error_dropped: failed as expected"

# MUTANTS OF THE NEW LOGIC
# Each copy of the patched RTL carries one fault of the change: an error kind left out of ERROR, ERROR not cleared,
# not held, set by reset or on the wrong STATUS bit, a count that wins over a CLEAR in the same cycle, and the ID's
# revision bit not gated. The case named after the colon must fail on each copy.
ECO_MUTANTS := error_row:error_kinds error_index:error_kinds error_incomplete:error_kinds error_kept:error_kinds \
  error_unheld:error_kinds error_reset_set:error_kinds error_bit:error_kinds error_clear_late:error_clear_meet \
  id_revision:error_kinds

.PHONY: eco_mutants
eco_mutants: $(ECO_CASES)/rtl.f
	survived=0; for entry in $(ECO_MUTANTS); do \
	  name=$${entry%%:*}; test=$${entry#*:}; copy=$(ECO_CASES)/mutant_$$name; \
	  rm -rf $$copy; mkdir -p $$copy; cp -r $(BUILD_ECO)/rtl $$copy/; \
	  patch -s -p1 --fuzz=0 -d $$copy < tests/cases/eco_$$name.patch || exit 1; \
	  sed "s|^$(BUILD_ECO)/rtl/|$$copy/rtl/|" $< > $$copy/rtl.f; \
	  $(call verify_sim,$$copy/rtl.f,fbe_tb,1,+test=$$test) > $$copy/run.log 2>&1; \
	  if grep -q '^BENCH FAIL' $$copy/run.log; then \
	    echo "eco_$$name: caught by +test=$$test: $$(grep -m1 '^BENCH FAIL' $$copy/run.log)"; \
	  else \
	    echo "eco_$$name: survived +test=$$test"; survived=$$((survived + 1)); \
	  fi; \
	done; \
	echo "eco_mutants: $$survived survived"; [ $$survived -eq 0 ]
