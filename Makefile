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
FINAL_DB      := $(BUILD)/final/$(DESIGN).odb
FINAL_DEF     := $(BUILD)/final/$(DESIGN).def
FINAL_GDS     := $(BUILD)/final/$(DESIGN).gds
FINAL_NETLIST := $(BUILD)/final/$(DESIGN).v

# The pins, their order and the outline are those of release 1.2, whose
# abstract chip integration holds. The floorplan makes every pin as this
# extract of its routed DEF has it (make pins writes it again).
PIN_DEF := flow/$(DESIGN)_pins.def

# The final stage reads the routed database. The functional ECO of release
# 2.1 (flow/eco.mk, flow/eco.tcl, scripts/eco_cones.py and
# scripts/eco_picture.py, on the start that
# tests/cases/faults/held_way_empty_removed.patch makes) is no stage of this
# build: it runs at commit f67b4dd.
FINAL_SOURCE_DB := $(ROUTE_DB)

# The equivalence proof, the layout checks and the scan trace read the final
# layout and its netlist.
EQ_NETLIST    := $(FINAL_NETLIST)
CHECK_DB      ?= $(FINAL_DB)
SCAN_NETLIST  ?= $(FINAL_NETLIST)

include flow/config.mk
include tools/tools.mk
include model/model.mk
include tb/unit.mk
include tb/findings.mk

ifneq ($(wildcard tools/pnr.mk),)
include tools/pnr.mk
else
$(FLOORPLAN_DB) $(PLACE_DB) $(PLACE_DEF) $(PLACE_NETLIST) $(CTS_DB) $(ROUTE_DB) \
$(FINAL_DB) $(FINAL_DEF) $(FINAL_GDS) $(FINAL_NETLIST):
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
# Pins of release 1.2
# ----------------------------------------------------------------------------

# PIN_SOURCE_DEF names the routed DEF of release 1.2 (tag release-1.2, make
# final), which must have the sum below.
PIN_SOURCE_DEF    ?=
PIN_SOURCE_SHA256 := e30c02bc97e6260ccf74bf1a5e6935dc790a64c3d0eb70de73ba453f086498a8

.PHONY: pins
pins:
	@test -n "$(PIN_SOURCE_DEF)" || { echo "pins: PIN_SOURCE_DEF must name the routed DEF of release 1.2" >&2; exit 1; }
	python3 scripts/pin_extract.py --def $(PIN_SOURCE_DEF) --sha256 $(PIN_SOURCE_SHA256) \
	  --run "run release-6 of release 1.2, commit cbab6a9" $(addprefix --macro ,$(MACROS)) --out $(PIN_DEF)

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
ci: ci-bench unit equivalence early ci-floorplan bound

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

# LAYOUT_VIEWS (LEF, Liberty for each mode and corner, SPEF, the netlist with
# supply pins and the hold report) come from tools/pnr.mk.
LAYOUT_VIEWS ?=

# Timer sessions on the routed netlist and its parasitics, one corner each
STA          ?= sta
VIEW_CPUS    ?= 0-7
VIEW_THREADS ?= $(NUM_CORES)
STA_RUN       = taskset -c $(VIEW_CPUS) $(STA) -threads $(VIEW_THREADS) -no_splash -exit

# view_env CORNER: the session's netlist, parasitics and libraries
view_env = PLATFORM_DIR=$(PLATFORM_DIR) DESIGN_NAME=$(DESIGN) VIEW_CORNER=$(1) \
           VIEW_NETLIST=$(FINAL_NETLIST) VIEW_SPEF=$(BUILD)/timing/func_$(1)/$(DESIGN)_$(1).spef

SDC_MODES   := func shift
SDC_CORNERS := ss tt ff
SDC_DIR     := $(BUILD)/sdc
SDC_SOURCE_func  := $(SDC_FUNC)
SDC_SOURCE_shift := $(SDC_SHIFT)
VIEW_SDCS   := $(foreach mode,$(SDC_MODES),$(foreach corner,$(SDC_CORNERS),$(SDC_DIR)/$(DESIGN)_$(mode)_$(corner).sdc))

# ----------------------------------------------------------------------------
# Stand-alone SDC for each mode and corner
# ----------------------------------------------------------------------------

# The project's constraints count port budgets from the built tree through
# the sign-off helper. The written file holds the numbers instead.
define mode_sdc
$(SDC_DIR)/$(DESIGN)_$(1)_$(2).sdc: $(SDC_SOURCE_$(1)) $(FINAL_NETLIST) $(BUILD)/timing/func_$(2)/$(DESIGN)_$(2).spef \
    scripts/views/write_sdc.tcl scripts/views/read_block.tcl
	@mkdir -p $$(@D)
	@echo "sdc $(1) $(2): $(STA)"
	@$(call view_env,$(2)) VIEW_MODE=$(1) MODE_SDC=$(SDC_SOURCE_$(1)) OUT_SDC=$$@ \
	  $(STA_RUN) scripts/views/write_sdc.tcl > $$(@D)/$(1)_$(2).log 2>&1 \
	  && grep -q '^write_sdc: ' $$(@D)/$(1)_$(2).log \
	  || { tail -20 $$(@D)/$(1)_$(2).log; rm -f $$@; echo "sdc $(1) $(2): failed" >&2; exit 1; }
endef
$(foreach mode,$(SDC_MODES),$(foreach corner,$(SDC_CORNERS),$(eval $(call mode_sdc,$(mode),$(corner)))))

.PHONY: sdc
sdc: $(VIEW_SDCS)

# ----------------------------------------------------------------------------
# Views folder
# ----------------------------------------------------------------------------

.PHONY: views
views: $(FINAL_GDS) $(FINAL_DEF) $(FINAL_NETLIST) $(LAYOUT_VIEWS) $(VIEW_SDCS) scripts/views/manifest.tcl
	@test -n "$(LAYOUT_VIEWS)" || { echo "views: no LEF, Liberty or SPEF recipe" >&2; exit 1; }
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)
	cp $(FINAL_GDS) $(FINAL_DEF) $(FINAL_NETLIST) $(LAYOUT_VIEWS) $(VIEW_SDCS) $(VIEWS_DIR)/
	tclsh scripts/views/manifest.tcl $(VIEWS_DIR) $(DESIGN)

# ----------------------------------------------------------------------------
# Stand-alone SDC against the project's
# ----------------------------------------------------------------------------

# Each mode and corner is timed once with each SDC, and the worst setup and hold
# slack must agree within 1 ps. SDC_EDIT names a sed script that alters the
# copies of the written SDCs (tests/cases/views).
SDC_EDIT      ?=
SDC_TOLERANCE := 1.0
SDC_CHECK_DIR := $(CHECKS_DIR)/sdc
SDC_CHECKED   := $(SDC_CHECK_DIR)/$(if $(SDC_EDIT),$(basename $(notdir $(SDC_EDIT))),written)

define sdc_check
$(SDC_CHECK_DIR)/project/$(1)_$(2).log: $(SDC_SOURCE_$(1)) $(FINAL_NETLIST) $(BUILD)/timing/func_$(2)/$(DESIGN)_$(2).spef \
    scripts/views/worst_slack.tcl scripts/views/read_block.tcl
	@mkdir -p $$(@D)
	@$(call view_env,$(2)) CHECK_SDC=$(SDC_SOURCE_$(1)) $(STA_RUN) scripts/views/worst_slack.tcl > $$@ 2>&1 \
	  || { tail -20 $$@; mv $$@ $$@.failed; echo "check-sdc: the session failed, see $$@.failed" >&2; exit 1; }

$(SDC_CHECKED)/$(1)_$(2).log: $(SDC_DIR)/$(DESIGN)_$(1)_$(2).sdc $(SDC_EDIT) \
    scripts/views/worst_slack.tcl scripts/views/read_block.tcl
	@mkdir -p $$(@D)
	@sed $(if $(SDC_EDIT),-E -f $(SDC_EDIT),-n p) $$< > $$(@D)/$(DESIGN)_$(1)_$(2).sdc
	@$(call view_env,$(2)) CHECK_SDC=$$(@D)/$(DESIGN)_$(1)_$(2).sdc $(STA_RUN) scripts/views/worst_slack.tcl > $$@ 2>&1 \
	  || { tail -20 $$@; mv $$@ $$@.failed; echo "check-sdc: the session failed, see $$@.failed" >&2; exit 1; }
endef
$(foreach mode,$(SDC_MODES),$(foreach corner,$(SDC_CORNERS),$(eval $(call sdc_check,$(mode),$(corner)))))

SDC_PAIRS := $(foreach mode,$(SDC_MODES),$(foreach corner,$(SDC_CORNERS),\
               $(SDC_CHECK_DIR)/project/$(mode)_$(corner).log $(SDC_CHECKED)/$(mode)_$(corner).log))

.PHONY: check-sdc
check-sdc: $(SDC_PAIRS) scripts/views/compare_slack.tcl
	@tclsh scripts/views/compare_slack.tcl $(SDC_TOLERANCE) $(SDC_PAIRS) > $(SDC_CHECKED)/compare.log; \
	  status=$$?; cat $(SDC_CHECKED)/compare.log; test $$status -eq 0

# ----------------------------------------------------------------------------
# Liberty model against the block
# ----------------------------------------------------------------------------

# At each corner of each mode the model and the routed block are timed with
# the same stand-alone SDC. Every port arc must agree within 2% or 2 ps, the
# larger. LIB_EDIT names a sed script that alters the copies of the models
# (tests/cases/views).
LIB_EDIT      ?=
LIB_CHECK_DIR := $(CHECKS_DIR)/liberty
LIB_CHECKED   := $(LIB_CHECK_DIR)/$(if $(LIB_EDIT),$(basename $(notdir $(LIB_EDIT))),written)

# liberty_check MODE, CORNER
define liberty_check
$(LIB_CHECK_DIR)/block/$(1)_$(2).log: $(SDC_DIR)/$(DESIGN)_$(1)_$(2).sdc $(FINAL_NETLIST) \
    $(BUILD)/timing/func_$(2)/$(DESIGN)_$(2).spef scripts/views/port_timing.tcl scripts/views/read_block.tcl
	@mkdir -p $$(@D)
	@$(call view_env,$(2)) PORT_SIDE=block VIEW_MODE=$(1) CHECK_SDC=$$< $(STA_RUN) scripts/views/port_timing.tcl > $$@ 2>&1 \
	  || { tail -20 $$@; mv $$@ $$@.failed; echo "check-liberty: the session failed, see $$@.failed" >&2; exit 1; }

$(LIB_CHECKED)/$(1)_$(2).log: $(BUILD)/timing/$(1)_$(2)/$(DESIGN)_$(1)_$(2).lib $(SDC_DIR)/$(DESIGN)_$(1)_$(2).sdc \
    $(LIB_EDIT) scripts/views/port_timing.tcl
	@mkdir -p $$(@D)
	@sed $(if $(LIB_EDIT),-E -f $(LIB_EDIT),-n p) $$< > $$(@D)/$(DESIGN)_$(1)_$(2).lib
	@$(call view_env,$(2)) PORT_SIDE=model VIEW_MODE=$(1) CHECK_SDC=$(SDC_DIR)/$(DESIGN)_$(1)_$(2).sdc \
	  MODEL_LIB=$$(@D)/$(DESIGN)_$(1)_$(2).lib PORT_SCRATCH=$$(@D) \
	  $(STA_RUN) scripts/views/port_timing.tcl > $$@ 2>&1 \
	  || { tail -20 $$@; mv $$@ $$@.failed; echo "check-liberty: the session failed, see $$@.failed" >&2; exit 1; }
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call liberty_check,func,$(corner))))
$(foreach corner,$(SHIFT_CORNERS),$(eval $(call liberty_check,shift,$(corner))))

LIB_PAIRS := $(foreach corner,$(VIEW_CORNERS),$(LIB_CHECK_DIR)/block/func_$(corner).log $(LIB_CHECKED)/func_$(corner).log) \
             $(foreach corner,$(SHIFT_CORNERS),$(LIB_CHECK_DIR)/block/shift_$(corner).log $(LIB_CHECKED)/shift_$(corner).log)

.PHONY: check-liberty
check-liberty: $(LIB_PAIRS) scripts/views/compare_ports.tcl
	@tclsh scripts/views/compare_ports.tcl $(LIB_PAIRS) > $(LIB_CHECKED)/compare.log; \
	  status=$$?; cat $(LIB_CHECKED)/compare.log; test $$status -eq 0

PROJECT_CHECKS += check-sdc check-liberty

# ----------------------------------------------------------------------------
# Scan port timing in shift
# ----------------------------------------------------------------------------

# One session per corner times the scan ports of the routed netlist with that
# corner's parasitics and its stand-alone shift SDC, whose copy the sed script
# SCAN_PORTS_EDIT may alter (tests/cases/views). The sessions always run and
# never rebuild their inputs, so BUILD may name another worktree's build. The
# logs stay in this worktree's own build folder.
SCAN_PORTS_EDIT    ?=
SCAN_PORTS_CORNERS := ss tt ff
SCAN_PORTS_DIR     := build/$(DESIGN)/scan_ports/$(if $(SCAN_PORTS_EDIT),$(basename $(notdir $(SCAN_PORTS_EDIT))),written)
SCAN_PORTS_LOGS    := $(foreach corner,$(SCAN_PORTS_CORNERS),$(SCAN_PORTS_DIR)/shift_$(corner).log)

define scan_ports
$(SCAN_PORTS_DIR)/shift_$(1).log: FORCE
	@mkdir -p $$(@D)
	@sed $(if $(SCAN_PORTS_EDIT),-E -f $(SCAN_PORTS_EDIT),-n p) $(SDC_DIR)/$(DESIGN)_shift_$(1).sdc > $$(@D)/$(DESIGN)_shift_$(1).sdc
	@echo "scan-ports $(1): $(STA)"
	@$(call view_env,$(1)) CHECK_SDC=$$(@D)/$(DESIGN)_shift_$(1).sdc $(STA_RUN) scripts/views/scan_ports.tcl > $$@ 2>&1 \
	  && grep -q '^scan-note $(1): 32 ports in both passes' $$@ \
	  || { grep -v '^Warning' $$@ | tail -20; mv $$@ $$@.failed; echo "scan-ports: the $(1) session failed, see $$@.failed" >&2; exit 1; }
endef
$(foreach corner,$(SCAN_PORTS_CORNERS),$(eval $(call scan_ports,$(corner))))

.PHONY: scan-ports FORCE
FORCE:
scan-ports: $(SCAN_PORTS_LOGS)
	@grep -h '^scan-figure' $(SCAN_PORTS_LOGS) | tee $(SCAN_PORTS_DIR)/figures.txt

# The protocol models, the findings cases, the checks of the bound of one
# fetch and the lost run with its bit flips run after sign-off too.
PROJECT_CHECKS += model bench-findings bound lost

.PHONY: clean
clean:
	rm -rf $(BUILD)
