# ============================================================================
# Makefile: build, checks and hand-off views of the pasid block
# ============================================================================

DESIGN := pasid
BUILD  := build/$(DESIGN)

export FLOW_HOME ?= /opt/orfs/flow

SDC_FUNC  := constraints/pasid_func.sdc
SDC_SHIFT := constraints/pasid_shift.sdc
SIGNOFF   := signoff run signoff/$(DESIGN).toml

.DEFAULT_GOAL := final

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

# Each stage leaves BUILD/STAGE/pasid.odb and pasid.def. Placement also leaves
# the stitched netlist, which is the last netlist of the CI flow.
FLOORPLAN_DB  := $(BUILD)/floorplan/$(DESIGN).odb
PLACE_DB      := $(BUILD)/place/$(DESIGN).odb
PLACE_DEF     := $(BUILD)/place/$(DESIGN).def
PLACE_NETLIST := $(BUILD)/place/$(DESIGN).v
CTS_DB        := $(BUILD)/cts/$(DESIGN).odb
ROUTE_DB      := $(BUILD)/route/$(DESIGN).odb
FINAL_DEF     := $(BUILD)/final/$(DESIGN).def
FINAL_GDS     := $(BUILD)/final/$(DESIGN).gds
FINAL_NETLIST := $(BUILD)/final/$(DESIGN).v

EQ_NETLIST    := $(PLACE_NETLIST)

include flow/config.mk
include tools/tools.mk
include model/model.mk
include tb/unit.mk

ifneq ($(wildcard tools/pnr.mk),)
include tools/pnr.mk
else
$(FLOORPLAN_DB) $(PLACE_DB) $(PLACE_DEF) $(PLACE_NETLIST) $(CTS_DB) $(ROUTE_DB) \
$(FINAL_DEF) $(FINAL_GDS) $(FINAL_NETLIST):
	@echo "layout: tools/pnr.mk is missing, so $@ can't be built" >&2; exit 1
endif

# the project's own checks read the layout's and the views' file names
include scripts/checks.mk

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

.PHONY: synth floorplan place cts route final equivalence early

synth:       $(SYNTH_NETLIST)
floorplan:   $(FLOORPLAN_DB)
place:       $(PLACE_DEF) $(PLACE_NETLIST)
cts:         $(CTS_DB)
route:       $(ROUTE_DB)
final:       $(FINAL_DEF) $(FINAL_GDS) $(FINAL_NETLIST)
equivalence: $(EQ_DIR)/pass

early: $(PLACE_DEF)
	$(SIGNOFF) --early $(PLACE_DEF)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# FLOORPLAN_CHECK names the script that holds the placed layout and these
# settings to the floorplan and scan targets.
FLOORPLAN_CHECK ?= scripts/check_floorplan.tcl

# Every step runs even after one has failed, so that one run shows all the
# misses; any failure fails the whole.
ifeq ($(MAKECMDGOALS),ci)
MAKEFLAGS += -k
endif

.PHONY: ci ci-bench ci-floorplan
ci: ci-bench unit equivalence early ci-floorplan

ci-bench:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants

ci-floorplan: $(PLACE_DEF)
	@test -x $(FLOORPLAN_CHECK) || { echo "ci: $(FLOORPLAN_CHECK) is missing" >&2; exit 1; }
	$(FLOORPLAN_CHECK) $(PLACE_DEF)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Targets of the project's own checks, added by their make includes.

.PHONY: signoff
signoff:
	rm -rf $(BUILD)
	$(MAKE) final views
	-$(SIGNOFF); echo $$? > $(BUILD)/signoff.status
	$(MAKE) -k $(PROJECT_CHECKS)
	test "$$(cat $(BUILD)/signoff.status)" = 0

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

VIEWS_DIR := $(BUILD)/views

# LAYOUT_VIEWS (LEF, Liberty for each corner, SPEF) come from tools/pnr.mk.
LAYOUT_VIEWS ?=

.PHONY: views
views: $(FINAL_GDS) $(FINAL_DEF) $(FINAL_NETLIST) $(LAYOUT_VIEWS)
	@test -n "$(LAYOUT_VIEWS)" || { echo "views: no LEF, Liberty or SPEF recipe" >&2; exit 1; }
	mkdir -p $(VIEWS_DIR)
	cp $(FINAL_GDS) $(FINAL_DEF) $(FINAL_NETLIST) $(LAYOUT_VIEWS) $(VIEWS_DIR)/
	cp $(SDC_FUNC) $(SDC_SHIFT) $(VIEWS_DIR)/

.PHONY: clean
clean:
	rm -rf $(BUILD)
