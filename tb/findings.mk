# ============================================================================
# findings.mk: bench cases of the protocol model findings
# ============================================================================

include tools/findings.mk

FINDINGS_DIR   ?= $(BUILD)/findings
FINDINGS_FILES := $(RTL_FILES) $(BENCH_FILES) tb/pasid_tb_window.sv $(MODELS)
FINDINGS_RUN   := +test=fault
FINDINGS_ARGS  ?=
FINDINGS_SIMS  := four_state verilator

# The parts of finding F2 are in the fault run. With the probe bound, every
# part also compares the window judged at the ports with the probe's, and
# fails when they differ. A run passes when BENCH PASS is its only verdict,
# since Verilator prints a report after it. FINDINGS_ARGS adds plusargs to
# both runs (+cpl_late=N, +seed=N).
.PHONY: bench-findings
bench-findings: $(FINDINGS_FILES)
	@rm -rf $(FINDINGS_DIR)
	@mkdir -p $(FINDINGS_DIR)
	@printf '%s\n' $(FINDINGS_FILES) > $(FINDINGS_DIR)/files.f

	@echo "bench-findings: F2 in the four-state simulator"
	@-$(call findings_sim,$(FINDINGS_DIR)/files.f,$(BENCH_TOP),$(FINDINGS_RUN) $(FINDINGS_ARGS)) \
	  > $(FINDINGS_DIR)/f2_four_state.log 2>&1

	@echo "bench-findings: F2 in Verilator"
	@-$(call findings_build,$(FINDINGS_DIR)/files.f,$(BENCH_TOP),$(FINDINGS_DIR)/verilator) \
	  > $(FINDINGS_DIR)/verilator_build.log 2>&1 \
	  && $(call findings_run,$(BENCH_TOP),$(FINDINGS_DIR)/verilator,$(FINDINGS_RUN) $(FINDINGS_ARGS)) \
	  > $(FINDINGS_DIR)/f2_verilator.log 2>&1

	@failed=0; summary=""; \
	for sim in $(FINDINGS_SIMS); do \
	  log=$(FINDINGS_DIR)/f2_$$sim.log; \
	  finding=$$(sed -n 's/^FINDING F2 //p' $$log 2>/dev/null | paste -sd ';' | sed 's/;/; /g'); \
	  test -n "$$finding" || finding="no result, see $$log"; \
	  result=$$(grep -E '^BENCH (PASS|FAIL)$$' $$log 2>/dev/null | sort -u); \
	  test "$$result" = "BENCH PASS" || failed=1; \
	  summary="$$summary [$$sim: $$finding]"; \
	done; \
	if [ $$failed = 0 ]; then echo "F2 PASS$$summary"; else echo "F2 FAIL$$summary"; fi; \
	test $$failed = 0

# ----------------------------------------------------------------------------
# Bound of one fetch per request
# ----------------------------------------------------------------------------

# Checks of the bound of Specification 7.1: the pipeline model with three
# queues, with a flush and with two ways, the directed cases bound3 and
# held4 in both simulators, and the set-fill rounds of the miss run at the
# bench seeds that broke the bound on release 1.2. Seed 7 broke it only
# with the bench at the time unit of the cell models, so its four-state run
# takes that unit. Every check runs and prints its figure, and the target
# passes only when all of them pass.
BOUND_DIR             ?= $(BUILD)/bound
BOUND_SEEDS           := 1 2 3 4 5
BOUND_MISS_VERILATOR  := 38 40
BOUND_MISS_FOUR_STATE := 7
CELL_TIMESCALE        := 1ns/10ps

BOUND_RUNS := $(foreach seed,$(BOUND_SEEDS),bound3_s$(seed)_four_state) held4_four_state \
              $(foreach seed,$(BOUND_MISS_FOUR_STATE),miss_s$(seed)_four_state) \
              $(foreach seed,$(BOUND_SEEDS),bound3_s$(seed)_verilator) held4_verilator \
              $(foreach seed,$(BOUND_MISS_VERILATOR),miss_s$(seed)_verilator)

.PHONY: bound
bound: $(FINDINGS_FILES) model/pasid_pipeline.m model/pasid_pipeline_2w.sed
	@rm -rf $(BOUND_DIR)
	@mkdir -p $(BOUND_DIR)
	@printf '%s\n' $(RTL_FILES) $(BENCH_FILES) $(MODELS) > $(BOUND_DIR)/files.f

	@echo "bound: pipeline model with three queues, with a flush and with two ways"
	@-for copy in 3q flush 2w; do \
	  $(MAKE) --no-print-directory model-pasid_pipeline_$$copy > $(BOUND_DIR)/model_$$copy.log 2>&1; \
	  echo $$? > $(BOUND_DIR)/model_$$copy.status; \
	done

	@echo "bound: bound3 at seeds $(BOUND_SEEDS), held4, miss at seed $(BOUND_MISS_FOUR_STATE) in the four-state simulator"
	@-for seed in $(BOUND_SEEDS); do \
	  $(call findings_sim,$(BOUND_DIR)/files.f,$(BENCH_TOP),+test=bound3 +seed=$$seed) \
	    > $(BOUND_DIR)/bound3_s$${seed}_four_state.log 2>&1; \
	done
	@-$(call findings_sim,$(BOUND_DIR)/files.f,$(BENCH_TOP),+test=held4) > $(BOUND_DIR)/held4_four_state.log 2>&1
	@-for seed in $(BOUND_MISS_FOUR_STATE); do \
	  $(call findings_sim,$(BOUND_DIR)/files.f,$(BENCH_TOP),+test=miss +seed=$$seed,$(CELL_TIMESCALE)) \
	    > $(BOUND_DIR)/miss_s$${seed}_four_state.log 2>&1; \
	done

	@echo "bound: bound3 at seeds $(BOUND_SEEDS), held4, miss at seeds $(BOUND_MISS_VERILATOR) in Verilator"
	@-$(call findings_build,$(BOUND_DIR)/files.f,$(BENCH_TOP),$(BOUND_DIR)/verilator) > $(BOUND_DIR)/verilator_build.log 2>&1
	@-test -x $(BOUND_DIR)/verilator/V$(BENCH_TOP) && for seed in $(BOUND_SEEDS); do \
	  $(call findings_run,$(BENCH_TOP),$(BOUND_DIR)/verilator,+test=bound3 +seed=$$seed) \
	    > $(BOUND_DIR)/bound3_s$${seed}_verilator.log 2>&1; \
	done
	@-test -x $(BOUND_DIR)/verilator/V$(BENCH_TOP) \
	  && $(call findings_run,$(BENCH_TOP),$(BOUND_DIR)/verilator,+test=held4) > $(BOUND_DIR)/held4_verilator.log 2>&1
	@-test -x $(BOUND_DIR)/verilator/V$(BENCH_TOP) && for seed in $(BOUND_MISS_VERILATOR); do \
	  $(call findings_run,$(BENCH_TOP),$(BOUND_DIR)/verilator,+test=miss +seed=$$seed) \
	    > $(BOUND_DIR)/miss_s$${seed}_verilator.log 2>&1; \
	done

	@failed=0; \
	for copy in 3q flush 2w; do \
	  status=$$(cat $(BOUND_DIR)/model_$$copy.status); \
	  result=$$(grep -E 'states, .* rules fired|FAILED|timed out' $(BOUND_DIR)/model_$$copy.log | tail -1 | sed 's/^ *model: //'); \
	  error=$$(grep -E -m1 '(failed|violated|not hit)' $(MODEL_BUILD)/pasid_pipeline_$$copy.log 2>/dev/null | sed 's/^[[:space:]]*//'); \
	  test "$$status" = 0 || failed=1; \
	  echo "bound: model $$copy $${result:-no result}$${error:+, $$error}"; \
	done; \
	for run in $(BOUND_RUNS); do \
	  log=$(BOUND_DIR)/$$run.log; \
	  figure=$$(grep -E '^FIGURE (bound3_fetches_max|held4_fill_cycles_max|setfill_request_fetches_max) ' $$log 2>/dev/null \
	    | tail -1 | cut -d' ' -f2-); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $$log 2>/dev/null | sort -u | paste -sd ' '); \
	  test "$$verdict" = "BENCH PASS" && test -n "$$figure" || failed=1; \
	  echo "bound: $$run $${figure:-no figure}, $${verdict:-no verdict}"; \
	done; \
	if [ $$failed = 0 ]; then echo "BOUND PASS"; else echo "BOUND FAIL"; fi; \
	test $$failed = 0

# ----------------------------------------------------------------------------
# Held way that loses its handle
# ----------------------------------------------------------------------------

# The three forms of review row B.27 (run lost) with the probe of the judged
# lookups bound in, in the four-state simulator at bench seed 1 and in
# Verilator at bench seeds 1 to 5. LOST_PATCH names a patch of
# tests/cases/faults, which is applied to a copy of the RTL in the build
# folder. Each run prints, for every form, the most fetches of the handle in
# a window, the parts that reached the sequence and the parts over the bound,
# and the target passes only when every run passes.
LOST_DIR   ?= $(BUILD)/lost
LOST_SEEDS := 1 2 3 4 5
LOST_PATCH ?=
LOST_FORMS := response flush ecc
LOST_RUNS  := s1_four_state $(foreach seed,$(LOST_SEEDS),s$(seed)_verilator)

.PHONY: lost
lost: $(FINDINGS_FILES) $(LOST_PATCH)
	@rm -rf $(LOST_DIR)
	@mkdir -p $(LOST_DIR)
	@cp -r rtl $(LOST_DIR)/rtl
	@$(if $(LOST_PATCH),patch -s -d $(LOST_DIR) -p1 < $(LOST_PATCH),true)
	@printf '%s\n' $(addprefix $(LOST_DIR)/,$(RTL_FILES)) $(BENCH_FILES) tb/pasid_tb_window.sv $(MODELS) \
	  > $(LOST_DIR)/files.f

	@echo "lost: four-state simulator, seed 1$(if $(LOST_PATCH), with $(LOST_PATCH))"
	@-$(call findings_sim,$(LOST_DIR)/files.f,$(BENCH_TOP),+test=lost +seed=1) > $(LOST_DIR)/s1_four_state.log 2>&1

	@echo "lost: Verilator, seeds $(LOST_SEEDS)"
	@-$(call findings_build,$(LOST_DIR)/files.f,$(BENCH_TOP),$(LOST_DIR)/verilator) > $(LOST_DIR)/verilator_build.log 2>&1
	@-test -x $(LOST_DIR)/verilator/V$(BENCH_TOP) && for seed in $(LOST_SEEDS); do \
	  $(call findings_run,$(BENCH_TOP),$(LOST_DIR)/verilator,+test=lost +seed=$$seed) \
	    > $(LOST_DIR)/s$${seed}_verilator.log 2>&1; \
	done

	@failed=0; \
	for run in $(LOST_RUNS); do \
	  log=$(LOST_DIR)/$$run.log; \
	  line=""; \
	  for form in $(LOST_FORMS); do \
	    most=$$(sed -n "s/^FIGURE lost_$${form}_fetches_max //p" $$log 2>/dev/null | tail -1); \
	    reached=$$(sed -n "s/^FIGURE lost_$${form}_parts_reached //p" $$log 2>/dev/null | tail -1); \
	    over=$$(sed -n "s/^FIGURE lost_$${form}_parts_over //p" $$log 2>/dev/null | tail -1); \
	    test -n "$$most" && test -n "$$reached" && test -n "$$over" || failed=1; \
	    line="$$line $$form $${most:-none} fetches, $${reached:-no} reached, $${over:-no} over;"; \
	  done; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $$log 2>/dev/null | sort -u | paste -sd ' '); \
	  test "$$verdict" = "BENCH PASS" || failed=1; \
	  echo "lost: $$run$$line $${verdict:-no verdict}"; \
	done; \
	if [ $$failed = 0 ]; then echo "LOST PASS"; else echo "LOST FAIL"; fi; \
	test $$failed = 0

# ----------------------------------------------------------------------------
# Wait for a free fault entry at 32 queues
# ----------------------------------------------------------------------------

# The faultfull run with the probes bound, in both simulators, at the seeds
# below in Verilator and seed 1 in the four-state simulator. Each run prints
# its figure, the probe's line for the held response and any queue that
# waited for a free fault entry. The target passes only when every run
# passes.
FAULTFULL_DIR   ?= $(BUILD)/faultfull
FAULTFULL_SEEDS := 1 2 3 4 5

.PHONY: bench-faultfull
bench-faultfull: $(FINDINGS_FILES)
	@rm -rf $(FAULTFULL_DIR)
	@mkdir -p $(FAULTFULL_DIR)
	@printf '%s\n' $(FINDINGS_FILES) > $(FAULTFULL_DIR)/files.f

	@echo "bench-faultfull: seed 1 in the four-state simulator"
	@-$(call findings_sim,$(FAULTFULL_DIR)/files.f,$(BENCH_TOP),+test=faultfull) \
	  > $(FAULTFULL_DIR)/s1_four_state.log 2>&1

	@echo "bench-faultfull: seeds $(FAULTFULL_SEEDS) in Verilator"
	@-$(call findings_build,$(FAULTFULL_DIR)/files.f,$(BENCH_TOP),$(FAULTFULL_DIR)/verilator) \
	  > $(FAULTFULL_DIR)/verilator_build.log 2>&1
	@-test -x $(FAULTFULL_DIR)/verilator/V$(BENCH_TOP) && for seed in $(FAULTFULL_SEEDS); do \
	  $(call findings_run,$(BENCH_TOP),$(FAULTFULL_DIR)/verilator,+test=faultfull +seed=$$seed) \
	    > $(FAULTFULL_DIR)/s$${seed}_verilator.log 2>&1; \
	done

	@failed=0; \
	for run in s1_four_state $(foreach seed,$(FAULTFULL_SEEDS),s$(seed)_verilator); do \
	  log=$(FAULTFULL_DIR)/$$run.log; \
	  figure=$$(grep -E '^FIGURE faultfull_entries_taken ' $$log 2>/dev/null | tail -1 | cut -d' ' -f2-); \
	  held=$$(grep -E '^PROBE response admitted' $$log 2>/dev/null | tail -1 | sed 's/^PROBE response //'); \
	  waits=$$(grep -c '^PROBE fault_full' $$log 2>/dev/null); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $$log 2>/dev/null | sort -u | paste -sd ' '); \
	  test "$$verdict" = "BENCH PASS" && test -n "$$figure" || failed=1; \
	  echo "bench-faultfull: $$run $${figure:-no figure}, response $${held:-not seen}, $${waits:-0} FAULT_FULL waits, $${verdict:-no verdict}"; \
	done; \
	if [ $$failed = 0 ]; then echo "FAULTFULL PASS"; else echo "FAULTFULL FAIL"; fi; \
	test $$failed = 0

# ----------------------------------------------------------------------------
# Fill written in the flush cycle
# ----------------------------------------------------------------------------

# The run walk_lost with the probes bound in, in the four-state simulator at
# bench seed 1 and in Verilator at the seeds below. WALK_LOST_PATCH names a
# patch of tests/cases/faults, applied to a copy of the RTL in the build
# folder. Each run prints its figures and the probe's line of the part at
# offset 0, and the target passes only when every run passes.
WALK_LOST_DIR   ?= $(BUILD)/walk_lost
WALK_LOST_SEEDS := 1 2 3
WALK_LOST_PATCH ?=

.PHONY: walk-lost
walk-lost: $(FINDINGS_FILES) $(WALK_LOST_PATCH)
	@rm -rf $(WALK_LOST_DIR)
	@mkdir -p $(WALK_LOST_DIR)
	@cp -r rtl $(WALK_LOST_DIR)/rtl
	@$(if $(WALK_LOST_PATCH),patch -s -d $(WALK_LOST_DIR) -p1 < $(WALK_LOST_PATCH),true)
	@printf '%s\n' $(addprefix $(WALK_LOST_DIR)/,$(RTL_FILES)) $(BENCH_FILES) tb/pasid_tb_window.sv $(MODELS) \
	  > $(WALK_LOST_DIR)/files.f

	@echo "walk-lost: four-state simulator, seed 1$(if $(WALK_LOST_PATCH), with $(WALK_LOST_PATCH))"
	@-$(call findings_sim,$(WALK_LOST_DIR)/files.f,$(BENCH_TOP),+test=walk_lost +seed=1) \
	  > $(WALK_LOST_DIR)/s1_four_state.log 2>&1

	@echo "walk-lost: Verilator, seeds $(WALK_LOST_SEEDS)"
	@-$(call findings_build,$(WALK_LOST_DIR)/files.f,$(BENCH_TOP),$(WALK_LOST_DIR)/verilator) \
	  > $(WALK_LOST_DIR)/verilator_build.log 2>&1
	@-test -x $(WALK_LOST_DIR)/verilator/V$(BENCH_TOP) && for seed in $(WALK_LOST_SEEDS); do \
	  $(call findings_run,$(BENCH_TOP),$(WALK_LOST_DIR)/verilator,+test=walk_lost +seed=$$seed) \
	    > $(WALK_LOST_DIR)/s$${seed}_verilator.log 2>&1; \
	done

	@failed=0; \
	for run in s1_four_state $(foreach seed,$(WALK_LOST_SEEDS),s$(seed)_verilator); do \
	  log=$(WALK_LOST_DIR)/$$run.log; \
	  meets=$$(sed -n 's/^FIGURE walk_lost_meets //p' $$log 2>/dev/null | tail -1); \
	  reached=$$(sed -n 's/^FIGURE walk_lost_parts_reached //p' $$log 2>/dev/null | tail -1); \
	  probe=$$(grep -E '^PROBE walk lost offset 0:' $$log 2>/dev/null | tail -1 | sed 's/^PROBE walk lost offset 0: //'); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $$log 2>/dev/null | sort -u | paste -sd ' '); \
	  test "$$verdict" = "BENCH PASS" && test -n "$$meets" && test -n "$$reached" || failed=1; \
	  echo "walk-lost: $$run $${meets:-no} met, $${reached:-no} reached, probe $${probe:-none}, $${verdict:-no verdict}"; \
	done; \
	if [ $$failed = 0 ]; then echo "WALK LOST PASS"; else echo "WALK LOST FAIL"; fi; \
	test $$failed = 0
