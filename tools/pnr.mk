# ============================================================================
# pnr.mk: layout stages in laypnr, pictures and views
# ============================================================================

LAYPNR   ?= laypnr
OPENROAD ?= openroad
PNR_CPUS ?= 0-7

# Each stage is one laypnr session, pinned to PNR_CPUS, that reads the
# database of the stage before and saves its own.
PNR = taskset -c $(PNR_CPUS) $(LAYPNR) -threads $(NUM_CORES) -no_splash -exit

# laypnr's tree builder spends skew on timing unless it is bounded (ps)
export CTS_ARGS ?= -max_skew 50

PDN_DB := $(BUILD)/pdn/$(DESIGN).odb

# every stage reads the libraries, constraints and settings again
PNR_COMMON := flow/setup.tcl flow/config.mk $(SDC_FUNC) $(SDC_SHIFT)
PNR_ENV = FLOW_DIR=$(CURDIR)/flow SDC_FILE=$(abspath $(SDC_FUNC)) SHIFT_SDC_FILE=$(abspath $(SDC_SHIFT)) \
          RESULTS_DIR=$(@D)

# laypnr's own settings, given after setup.tcl: estimates from the
# platform's extraction rules rather than from setRC.tcl alone
PNR_OWN = 'set_extraction_rules_file $(PLATFORM_DIR)/rcx_patterns.rules'

PNR_WORDS = $(shell $(LAYPNR) --version) threads=$(NUM_CORES)

# run_stage NAME, INPUT, SCRIPTS, WRITES: writes the session's script and runs
# it, unless the stage log's stamp shows the same inputs by content: the
# prerequisites, the session's script, this file and the settings above.
define run_stage
	@mkdir -p $(@D)
	@printf '%s\n' 'source flow/setup.tcl' $(PNR_OWN) $(foreach script,$(3),'source flow/$(script)') $(4) \
	  > $(@D)/run.tcl
	@if scripts/same_inputs $(@D)/$(1).log $^ $(@D)/run.tcl tools/pnr.mk $(PNR_WORDS) $(2) $(CTS_ARGS); then \
	  echo "$(1): inputs unchanged"; touch $(@D)/$(DESIGN).*; \
	else \
	  rm -f $(@D)/$(1).log.inputs; \
	  echo "$(1): laypnr, $(NUM_CORES) threads"; \
	  start=$$(date +%s); \
	  $(PNR_ENV) $(2) $(PNR) $(@D)/run.tcl > $(@D)/$(1).log 2>&1 \
	    || { tail -30 $(@D)/$(1).log; echo "$(1): failed, see $(@D)/$(1).log" >&2; exit 1; }; \
	  echo "$(1): $$(( $$(date +%s) - start )) s"; \
	  scripts/same_inputs --record $(@D)/$(1).log $^ $(@D)/run.tcl tools/pnr.mk $(PNR_WORDS) $(2) $(CTS_ARGS); \
	fi
endef

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

$(FLOORPLAN_DB): $(SYNTH_NETLIST) $(PIN_DEF) $(PNR_COMMON) flow/floorplan.tcl flow/scan_swap.tcl
	$(call run_stage,floorplan,SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) PIN_DEF=$(abspath $(PIN_DEF)),\
	  floorplan.tcl scan_swap.tcl,'write_db $@')

$(PDN_DB): $(FLOORPLAN_DB) $(PNR_COMMON) flow/pdn.tcl
	$(call run_stage,pdn,ODB_FILE=$(abspath $<),pdn.tcl,'write_db $@')

$(PLACE_DB) $(PLACE_DEF) $(PLACE_NETLIST) &: $(PDN_DB) $(PNR_COMMON) flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl
	$(call run_stage,place,ODB_FILE=$(abspath $<),place.tcl,\
	  'write_db $(PLACE_DB)' 'write_def $(PLACE_DEF)' 'write_verilog $(PLACE_NETLIST)')

$(CTS_DB): $(PLACE_DB) $(PNR_COMMON) flow/cts.tcl
	$(call run_stage,cts,ODB_FILE=$(abspath $<),cts.tcl,'write_db $@' 'write_def $(@D)/$(DESIGN).def')

$(ROUTE_DB): $(CTS_DB) $(PNR_COMMON) flow/route.tcl
	$(call run_stage,route,ODB_FILE=$(abspath $<),route.tcl,'write_db $@' 'write_def $(@D)/$(DESIGN).def')

# The final stage reads the database that FINAL_SOURCE_DB names (Makefile).
$(FINAL_DB) $(FINAL_DEF) $(FINAL_GDS) $(FINAL_NETLIST) &: $(FINAL_SOURCE_DB) $(PNR_COMMON) flow/final.tcl
	$(call run_stage,final,ODB_FILE=$(abspath $<),final.tcl,'write_db $(FINAL_DB)')

.PHONY: pdn
pdn: $(PDN_DB)

# ----------------------------------------------------------------------------
# Picture of the placed layout
# ----------------------------------------------------------------------------

# OpenROAD draws it large enough to show single cells, and ImageMagick scales
# it down to 900 pixels in 16 colours, which keeps it near 120 kB.
doc/layout_placed.png: $(PLACE_DEF) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_WIDTH=1400 DEF_FILE=$(PLACE_DEF) PICTURE_FILE=$(BUILD)/place/picture.png \
	  $(OPENROAD) -no_splash -exit flow/picture.tcl > $(BUILD)/place/picture.log 2>&1
	convert $(BUILD)/place/picture.png -resize 900x -colors 16 PNG8:$@

# The routed picture shows the signal wires over the macros, at the same size.
doc/layout_routed.png: $(FINAL_DEF) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_WIDTH=1400 PICTURE_WIRES=1 DEF_FILE=$(FINAL_DEF) \
	  PICTURE_FILE=$(BUILD)/final/picture.png \
	  $(OPENROAD) -no_splash -exit flow/picture.tcl > $(BUILD)/final/picture.log 2>&1
	convert $(BUILD)/final/picture.png -resize 900x -colors 16 PNG8:$@

.PHONY: picture
picture: doc/layout_placed.png doc/layout_routed.png

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

include tools/views.mk
