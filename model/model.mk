# =============================================================================
# model.mk
# Murphi protocol model checks
# =============================================================================

MODEL_NAMES   := pasid_messages pasid_pipeline
MODEL_BUILD   := build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300

MODEL_SOURCES  := $(MODEL_NAMES:%=$(MODEL_BUILD)/%.c)
MODEL_CHECKERS := $(MODEL_NAMES:%=$(MODEL_BUILD)/%)
MODEL_RUNS     := $(MODEL_NAMES:%=model-%)

.PHONY: model $(MODEL_RUNS)

model: $(MODEL_RUNS)

# -----------------------------------------------------------------------------
# Generate and compile
# -----------------------------------------------------------------------------
$(MODEL_SOURCES): $(MODEL_BUILD)/%.c: model/%.m
	@command -v rumur >/dev/null || { echo "model: rumur not found (Debian package rumur)"; exit 1; }
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_CHECKERS): $(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# -----------------------------------------------------------------------------
# Run
# -----------------------------------------------------------------------------
# The checker exits non-zero on an error, a deadlock or a failed liveness or
# cover property. Its summary line is also required, so that a crash or a
# cut-off run never reads as a pass.
$(MODEL_RUNS): model-%: $(MODEL_BUILD)/%
	@echo "model: $* (limit $(MODEL_TIMEOUT) s)"
	@timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	  grep -v "further liveness\|states explored" $(MODEL_BUILD)/$*.log | tail -60; \
	  if [ $$status -eq 124 ]; then echo "model: $* timed out"; fi; \
	  echo "model: $* FAILED (exit $$status, log $(MODEL_BUILD)/$*.log)"; \
	  exit 1; \
	fi
	@grep -E "states, .* rules fired" $(MODEL_BUILD)/$*.log | sed 's/^[[:space:]]*/model: $* /'

# -----------------------------------------------------------------------------
# Bad inputs
# -----------------------------------------------------------------------------
# Each case edits a copy of the pipeline model, which must then fail with the
# error named on the "fails:" line of the case.
MODEL_CASES := $(basename $(notdir $(wildcard tests/cases/model_*.sed)))
MODEL_CASE_RUNS := $(MODEL_CASES:%=model-case-%)

.PHONY: model-cases $(MODEL_CASE_RUNS)

model-cases: $(MODEL_CASE_RUNS)

$(MODEL_CASE_RUNS): model-case-%: tests/cases/%.sed model/pasid_pipeline.m
	@command -v rumur >/dev/null || { echo "model: rumur not found (Debian package rumur)"; exit 1; }
	mkdir -p $(MODEL_BUILD)
	sed -f $< model/pasid_pipeline.m > $(MODEL_BUILD)/$*.m
	@if cmp -s model/pasid_pipeline.m $(MODEL_BUILD)/$*.m; then echo "model: $* changes nothing"; exit 1; fi
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $(MODEL_BUILD)/$*.c $(MODEL_BUILD)/$*.m
	cc -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	@expected=$$(sed -n 's/^# fails: //p' $<); \
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1; \
	status=$$?; \
	if [ -z "$$expected" ] || [ $$status -ne 1 ] || ! grep -qF -e "\"$$expected\" failed" -e ": $$expected" $(MODEL_BUILD)/$*.log; then \
	  tail -20 $(MODEL_BUILD)/$*.log; \
	  echo "model: $* FAILED to give \"$$expected\" (exit $$status, log $(MODEL_BUILD)/$*.log)"; \
	  exit 1; \
	fi
	@echo "model: $* gives \"$$(sed -n 's/^# fails: //p' $<)\" as expected"
