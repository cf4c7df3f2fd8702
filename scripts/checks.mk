# ============================================================================
# checks.mk: the project's own checks beside sign-off
# ============================================================================

include tools/checks.mk

CHECKS_DIR := $(BUILD)/checks
CELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell

PROJECT_CHECKS += check-skew check-vt check-hold check-scan check-xprop check-lef check-shift-clocks

.PHONY: checks check-skew check-vt check-hold check-scan check-xprop check-lef check-shift-clocks
checks: check-skew check-vt check-hold check-scan check-xprop check-lef check-shift-clocks

# A check passes only when its tool exits 0 and it printed its own PASS line.
# A missing input fails it, and no check builds the layout it reads.
need_file = @test -r "$(1)" || { echo "$(2): $(1) is missing" >&2; exit 1; }

# $(call judge,LOG,PASS_LINE): prints the log without the tools' chatter
judge = status=$$?; grep -v -e '^\[WARNING' -e '^\[INFO' -e '^read ' $(1); \
        test $$status -eq 0 || echo "$@: exit status $$status, see $(1)" >&2; \
        test $$status -eq 0 && grep -q '^$(2)$$' $(1)

# ----------------------------------------------------------------------------
# Layout checks
# ----------------------------------------------------------------------------

# the final database by default; any saved stage from the clock tree on
CHECK_DB ?= $(FINAL_DB)
SKEW_DB  ?= $(CHECK_DB)
VT_DB    ?= $(CHECK_DB)
HOLD_DB  ?= $(CHECK_DB)

check-skew:
	$(call need_file,$(SKEW_DB),check-skew)
	@mkdir -p $(CHECKS_DIR)
	@ODB_FILE=$(abspath $(SKEW_DB)) SDC_FILE=$(abspath $(SDC_FUNC)) \
	  $(CHECK_PNR) scripts/clock_skew.tcl > $(CHECKS_DIR)/clock_skew.log 2>&1; \
	  $(call judge,$(CHECKS_DIR)/clock_skew.log,CLOCK SKEW PASS)

check-vt:
	$(call need_file,$(VT_DB),check-vt)
	@mkdir -p $(CHECKS_DIR)
	@ODB_FILE=$(abspath $(VT_DB)) $(CHECK_PNR) scripts/vt_share.tcl > $(CHECKS_DIR)/vt_share.log 2>&1; \
	  $(call judge,$(CHECKS_DIR)/vt_share.log,VT SHARE PASS)

check-hold:
	$(call need_file,$(HOLD_DB),check-hold)
	@mkdir -p $(CHECKS_DIR)
	@ODB_FILE=$(abspath $(HOLD_DB)) SDC_FILE=$(abspath $(SDC_FUNC)) \
	  $(CHECK_PNR) scripts/hold_buffers.tcl > $(CHECKS_DIR)/hold_buffers.log 2>&1; \
	  $(call judge,$(CHECKS_DIR)/hold_buffers.log,HOLD BUFFERS PASS)

# ----------------------------------------------------------------------------
# Scan trace and shift on the final netlist
# ----------------------------------------------------------------------------

# The trace also holds every synchronizer's stages together in functional
# mode, so it reads the routed netlist, where repair could have come between
# them. The kit models RVT cells only, so the netlist's copy takes every cell
# at that flavour, which has the same function. SCAN_EDIT names a sed script
# that alters the copy (tests/cases).
SCAN_NETLIST ?= $(FINAL_NETLIST)
SCAN_EDIT    ?=
SCAN_DIR     := $(CHECKS_DIR)/scan

check-scan:
	$(call need_file,$(SCAN_NETLIST),check-scan)
	@mkdir -p $(SCAN_DIR)
	@sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $(SCAN_NETLIST) \
	  $(if $(SCAN_EDIT),| sed -f $(SCAN_EDIT)) > $(SCAN_DIR)/netlist.v
	@tclsh scripts/scan_shift/trace_chains.tcl $(SCAN_DIR)/netlist.v $(SCAN_CHAINS) \
	  $(SCAN_DIR)/scan_chains.svh > $(SCAN_DIR)/trace.log 2>&1; \
	  $(call judge,$(SCAN_DIR)/trace.log,SCAN TRACE PASS)
	@printf '%s\n' $(SCAN_DIR)/netlist.v $(wildcard models/*.v) \
	  $(foreach group,AO INVBUF OA SIMPLE,$(CELL_MODELS)/asap7sc7p5t_$(group)_RVT_TT_201020.v) \
	  $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(CELL_MODELS)/empty.v \
	  scripts/scan_shift/pasid_scan_tb.sv > $(SCAN_DIR)/files.f
	@$(call check_netlist_sim,pasid_scan_tb,$(SCAN_DIR)/files.f,$(SCAN_DIR)) > $(SCAN_DIR)/sim.log 2>&1; \
	  status=$$?; grep -v -e 'warning' $(SCAN_DIR)/sim.log | tail -40; \
	  test $$status -eq 0 || echo "$@: the simulator exited $$status, see $(SCAN_DIR)/sim.log" >&2; \
	  test $$status -eq 0 && grep -q '^SCAN SHIFT PASS$$' $(SCAN_DIR)/sim.log

# ----------------------------------------------------------------------------
# Every register clocked in shift mode
# ----------------------------------------------------------------------------

# The routed netlist with its SS parasitics and the shift constraints, in the
# timer. SHIFT_CLOCKS_EDIT names a sed script that alters a copy of the
# shift constraints (tests/cases).
SHIFT_CLOCKS_EDIT ?=
SHIFT_CLOCKS_DIR  := $(CHECKS_DIR)/shift_clocks

check-shift-clocks:
	$(call need_file,$(FINAL_NETLIST),check-shift-clocks)
	$(call need_file,$(BUILD)/timing/func_ss/$(DESIGN)_ss.spef,check-shift-clocks)
	@mkdir -p $(SHIFT_CLOCKS_DIR)
	@sed $(if $(SHIFT_CLOCKS_EDIT),-f $(SHIFT_CLOCKS_EDIT),-n p) $(SDC_SHIFT) > $(SHIFT_CLOCKS_DIR)/$(notdir $(SDC_SHIFT))
	@$(if $(SHIFT_CLOCKS_EDIT),! cmp -s $(SDC_SHIFT) $(SHIFT_CLOCKS_DIR)/$(notdir $(SDC_SHIFT)) \
	  || { echo "$@: $(SHIFT_CLOCKS_EDIT) changes nothing" >&2; exit 1; },true)
	@$(call view_env,ss) CHECK_SDC=$(SHIFT_CLOCKS_DIR)/$(notdir $(SDC_SHIFT)) \
	  $(STA_RUN) scripts/shift_clocks.tcl > $(SHIFT_CLOCKS_DIR)/shift_clocks.log 2>&1; \
	  status=$$?; grep -e '^shift-clocks' -e '^SHIFT CLOCKS' -e '^[a-zA-Z -]*  *[0-9]' -e '^kind' -e 'Error' \
	    $(SHIFT_CLOCKS_DIR)/shift_clocks.log | grep -v -e '^Warning' -e '^worst' ; \
	  test $$status -eq 0 || echo "$@: exit status $$status, see $(SHIFT_CLOCKS_DIR)/shift_clocks.log" >&2; \
	  test $$status -eq 0 && grep -q '^SHIFT CLOCKS PASS$$' $(SHIFT_CLOCKS_DIR)/shift_clocks.log

# ----------------------------------------------------------------------------
# Unknown control outputs after reset, on the RTL
# ----------------------------------------------------------------------------

# XPROP_EDIT names a sed script that alters a copy of the RTL, and
# XPROP_TB_EDIT one that alters a copy of the testbench (tests/cases).
XPROP_EDIT    ?=
XPROP_TB_EDIT ?=
XPROP_DIR  := $(CHECKS_DIR)/xprop
XPROP_RTL   = $(if $(XPROP_EDIT),$(addprefix $(XPROP_DIR)/,$(notdir $(RTL_FILES))),$(RTL_FILES))
XPROP_TB    = $(if $(XPROP_TB_EDIT),$(XPROP_DIR)/pasid_xprop_tb.sv,scripts/xprop/pasid_xprop_tb.sv)

check-xprop: $(RTL_FILES) $(wildcard models/*.v) scripts/xprop/pasid_xprop_tb.sv
	@mkdir -p $(XPROP_DIR)
	@$(if $(XPROP_EDIT),$(foreach file,$(RTL_FILES),sed -f $(XPROP_EDIT) $(file) > $(XPROP_DIR)/$(notdir $(file)) &&) true)
	@$(if $(XPROP_TB_EDIT),sed -f $(XPROP_TB_EDIT) scripts/xprop/pasid_xprop_tb.sv > $(XPROP_TB) && \
	  ! cmp -s scripts/xprop/pasid_xprop_tb.sv $(XPROP_TB) || { echo "$@: $(XPROP_TB_EDIT) changes nothing" >&2; exit 1; },true)
	@printf '%s\n' $(XPROP_RTL) $(wildcard models/*.v) $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	  $(XPROP_TB) > $(XPROP_DIR)/files.f
	@$(call check_rtl_sim,pasid_xprop_tb,$(XPROP_DIR)/files.f) > $(XPROP_DIR)/sim.log 2>&1; \
	  status=$$?; grep -v -e 'warning' $(XPROP_DIR)/sim.log | tail -40; \
	  test $$status -eq 0 || echo "$@: the simulator exited $$status, see $(XPROP_DIR)/sim.log" >&2; \
	  test $$status -eq 0 && grep -q '^XPROP PASS$$' $(XPROP_DIR)/sim.log

# ----------------------------------------------------------------------------
# LEF abstract against the final layout
# ----------------------------------------------------------------------------

check-lef: $(VIEW_LEF)
	$(call need_file,$(FINAL_DEF),check-lef)
	@mkdir -p $(CHECKS_DIR)
	@scripts/check_lef.py $(VIEW_LEF) $(FINAL_DEF) > $(CHECKS_DIR)/check_lef.log 2>&1; \
	  status=$$?; cat $(CHECKS_DIR)/check_lef.log; test $$status -eq 0
