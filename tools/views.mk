# ============================================================================
# views.mk: LEF, Liberty and SPEF of the block in laypnr
# ============================================================================

FINAL_DB    := $(BUILD)/final/$(DESIGN).odb
VIEW_CORNERS = ss tt ff

VIEW_LEF    := $(BUILD)/abstract/$(DESIGN).lef
VIEW_LIBS   := $(foreach corner,$(VIEW_CORNERS),$(BUILD)/timing/$(corner)/$(DESIGN)_$(corner).lib)
VIEW_SPEFS  := $(foreach corner,$(VIEW_CORNERS),$(BUILD)/timing/$(corner)/$(DESIGN)_$(corner).spef)
MODEL_SDC   := $(BUILD)/timing/$(DESIGN)_func_model.sdc

LAYOUT_VIEWS := $(VIEW_LEF) $(VIEW_LIBS) $(VIEW_SPEFS)

# run_view NAME, ENV, SCRIPT: one laypnr session on the final database,
# which reads no SDC unless the script does
define run_view
	@mkdir -p $(@D)
	@printf '%s\n' 'source flow/setup.tcl' $(PNR_OWN) 'source flow/$(3)' > $(@D)/run.tcl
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
	$(call run_view,abstract,CORNERS=tt,abstract.tcl)
	scripts/check_lef.py $@ $(FINAL_DEF) > $(@D)/check_lef.log 2>&1; \
	  status=$$?; cat $(@D)/check_lef.log; \
	  test $$status -eq 0 || { rm -f $@; exit 1; }

# ----------------------------------------------------------------------------
# Liberty and SPEF, one session a corner
# ----------------------------------------------------------------------------

$(MODEL_SDC): $(SDC_FUNC)
	@mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@
	@! grep -n 'set_driving_cell' $@ || { echo "$@: set_driving_cell left" >&2; rm -f $@; exit 1; }

define corner_view
$(BUILD)/timing/$(1)/$(DESIGN)_$(1).lib $(BUILD)/timing/$(1)/$(DESIGN)_$(1).spef &: \
    $(FINAL_DEF) $(PNR_COMMON) $(MODEL_SDC) flow/timing_model.tcl
	$$(call run_view,timing_$(1),CORNERS=$(1) MODEL_SDC=$(abspath $(MODEL_SDC)),timing_model.tcl)
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call corner_view,$(corner))))

.PHONY: lef liberty
lef:     $(VIEW_LEF)
liberty: $(VIEW_LIBS)
