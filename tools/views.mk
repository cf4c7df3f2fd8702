# ============================================================================
# views.mk: LEF, Liberty, SPEF, netlists and hold report in laypnr
# ============================================================================

FINAL_DB     := $(BUILD)/final/$(DESIGN).odb
VIEW_CORNERS  = ss tt ff

# Shift mode runs on the 10 ns scan_clk alone, so its model is written at the
# two corners that bound setup and hold.
SHIFT_CORNERS = ss ff

VIEW_LEF     := $(BUILD)/abstract/$(DESIGN).lef
VIEW_LIBS    := $(foreach corner,$(VIEW_CORNERS),$(BUILD)/timing/func_$(corner)/$(DESIGN)_func_$(corner).lib) \
                $(foreach corner,$(SHIFT_CORNERS),$(BUILD)/timing/shift_$(corner)/$(DESIGN)_shift_$(corner).lib)
VIEW_SPEFS   := $(foreach corner,$(VIEW_CORNERS),$(BUILD)/timing/func_$(corner)/$(DESIGN)_$(corner).spef)
VIEW_SUPPLY_NETLIST := $(BUILD)/netlist/$(DESIGN)_supply.v
HOLD_REPORT  := $(BUILD)/hold/$(DESIGN)_hold.rpt

LAYOUT_VIEWS := $(VIEW_LEF) $(VIEW_LIBS) $(VIEW_SPEFS) $(VIEW_SUPPLY_NETLIST) $(HOLD_REPORT)

# run_view NAME, ENV, SCRIPT, OWN: one laypnr session on the final database,
# which reads no SDC unless the script does. OWN adds laypnr commands of its
# own ahead of the script.
define run_view
	@mkdir -p $(@D)
	@printf '%s\n' 'source flow/setup.tcl' $(PNR_OWN) $(4) 'source $(3)' > $(@D)/run.tcl
	@echo "$(1): laypnr, $(NUM_CORES) threads"
	@start=$$(date +%s); \
	FLOW_DIR=$(CURDIR)/flow RESULTS_DIR=$(@D) ODB_FILE=$(abspath $(FINAL_DB)) $(2) \
	  $(PNR) $(@D)/run.tcl > $(@D)/$(1).log 2>&1 \
	  || { tail -30 $(@D)/$(1).log; echo "$(1): failed, see $(@D)/$(1).log" >&2; exit 1; }; \
	echo "$(1): $$(( $$(date +%s) - start )) s"
endef

# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------

# A LEF that fails its check is removed, so that no view is handed on.
$(VIEW_LEF): $(FINAL_DEF) $(PNR_COMMON) flow/abstract.tcl scripts/check_lef.py
	$(call run_view,abstract,CORNERS=tt,flow/abstract.tcl)
	scripts/check_lef.py $@ $(FINAL_DEF) > $(@D)/check_lef.log 2>&1; \
	  status=$$?; cat $(@D)/check_lef.log; \
	  test $$status -eq 0 || { rm -f $@; exit 1; }

# ----------------------------------------------------------------------------
# Netlist with supply connections
# ----------------------------------------------------------------------------

$(VIEW_SUPPLY_NETLIST): $(FINAL_DEF) $(PNR_COMMON) scripts/views/supply_netlist.tcl
	$(call run_view,supply_netlist,CORNERS=tt,scripts/views/supply_netlist.tcl)

# ----------------------------------------------------------------------------
# Liberty and SPEF, one session a corner and mode
# ----------------------------------------------------------------------------

# model_sdc MODE, SDC: the mode's constraints without set_driving_cell
define model_sdc
$(BUILD)/timing/$(DESIGN)_$(1)_model.sdc: $(2)
	@mkdir -p $$(@D)
	grep -v '^[[:space:]]*set_driving_cell' $$< > $$@
	@! grep -n 'set_driving_cell' $$@ || { echo "$$@: set_driving_cell left" >&2; rm -f $$@; exit 1; }
endef
$(eval $(call model_sdc,func,$(SDC_FUNC)))
$(eval $(call model_sdc,shift,$(SDC_SHIFT)))

# laypnr times the inputs of a gate that carry one signal as switching
# together, and the sign-off timer times them one at a time. The clock selects
# (OA222x2, the clock on B2 and C2) then came out 3.3 ps slower at SS and some
# early data edges 6 ps faster, so the hold arcs of the model grew by 2 to
# 11 ps. The models are written with the inputs timed one at a time.
MODEL_OWN := 'set_joint_inputs 0'

# corner_view MODE, CORNER: the model and the parasitics of one session
define corner_view
$(BUILD)/timing/$(1)_$(2)/$(DESIGN)_$(1)_$(2).lib $(BUILD)/timing/$(1)_$(2)/$(DESIGN)_$(2).spef &: \
    $(FINAL_DEF) $(PNR_COMMON) $(BUILD)/timing/$(DESIGN)_$(1)_model.sdc flow/timing_model.tcl tools/views.mk
	$$(call run_view,timing_$(1)_$(2),CORNERS=$(2) MODEL_MODE=$(1) \
	  MODEL_SDC=$(abspath $(BUILD)/timing/$(DESIGN)_$(1)_model.sdc),flow/timing_model.tcl,$(MODEL_OWN))
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call corner_view,func,$(corner))))
$(foreach corner,$(SHIFT_CORNERS),$(eval $(call corner_view,shift,$(corner))))

# ----------------------------------------------------------------------------
# Hold report
# ----------------------------------------------------------------------------

# Every corner in both modes, each in a session of its own. A budget miss
# fails the recipe, and the report stays for the record.
$(HOLD_REPORT): $(FINAL_DEF) $(PNR_COMMON) scripts/hold_buffers.tcl
	@mkdir -p $(@D)
	@echo "hold report: laypnr, $(NUM_CORES) threads"
	@start=$$(date +%s); \
	FLOW_DIR=$(CURDIR)/flow ODB_FILE=$(abspath $(FINAL_DB)) SDC_FILE=$(abspath $(SDC_FUNC)) \
	  SHIFT_SDC_FILE=$(abspath $(SDC_SHIFT)) HOLD_SCRATCH=$(abspath $(@D)) \
	  $(PNR) scripts/hold_buffers.tcl > $(@D)/hold_buffers.log 2>&1; status=$$?; \
	grep -v -e '^\[WARNING' -e '^\[INFO' -e '^read ' -e '^generated-by' $(@D)/hold_buffers.log > $@; \
	echo "hold report: $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 && grep -q '^HOLD BUFFERS PASS$$' $@ \
	  || { tail -20 $@; echo "hold report: budget missed or session failed, see $@" >&2; exit 1; }

.PHONY: lef liberty hold-report
lef:         $(VIEW_LEF)
liberty:     $(VIEW_LIBS)
hold-report: $(HOLD_REPORT)
