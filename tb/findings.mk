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
