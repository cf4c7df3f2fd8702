# ============================================================================
# tools.mk: tools, synthesis, equivalence and simulation recipes
# ============================================================================

GATESYN   ?= gatesyn
EQCHECK   ?= eqcheck
POPPY     ?= poppy
VERILATOR ?= verilator

# ----------------------------------------------------------------------------
# Design description
# ----------------------------------------------------------------------------

json_list = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open("design.json"))$(1)))')

RTL_FILES   := $(call json_list,["files"])
MACROS      := $(call json_list,["macros"])
CLOCK_PORTS := $(shell python3 -c 'import json; print(" ".join(c["port"] for c in json.load(open("design.json"))["clocks"]))')
BENCH_FILES := $(call json_list,["bench"]["files"])
BENCH_TOP   := $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
MODELS      := $(wildcard models/*.v) $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SS_LIBS := $(foreach vt,LVT RVT SLVT,\
             $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
             $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
             $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
             $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
             $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
MACRO_LIBS := $(foreach macro,$(MACROS),$(ASAP7_LIB_DIR)/$(macro).lib)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_DIR     := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v
SYNTH_WORDS    = $(shell $(GATESYN) --version) threads=$(SYNTH_THREADS)

$(SYNTH_NETLIST): design.json $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl flow/config.mk
	@mkdir -p $(@D)
	@if scripts/same_inputs $@ $^ $(SYNTH_WORDS); then \
	  echo "synthesis: inputs unchanged"; touch $@; \
	else \
	  rm -rf $(@D)/stages $@.inputs; \
	  echo "synthesis: $(GATESYN), $(SYNTH_THREADS) threads"; \
	  $(GATESYN) tools/synth.tcl design.json $(@D) $(SDC_FUNC) $(SYNTH_THREADS) > $(@D)/synth.log 2>&1 \
	    || { tail -20 $(@D)/synth.log; exit 1; }; \
	  grep -h 'FLOW-040' $(@D)/synth.log; \
	  scripts/same_inputs --record $@ $^ $(SYNTH_WORDS); \
	fi

# ----------------------------------------------------------------------------
# Equivalence of a netlist with the RTL
# ----------------------------------------------------------------------------

EQ_DIR      := $(BUILD)/eqcheck
EQ_LIBS     := $(SS_LIBS) $(MACRO_LIBS)
EQ_WALL_S   ?= 600
EQ_THREADS  ?= 8
EQ_WORDS     = $(shell $(EQCHECK) --version) $(shell $(GATESYN) --version) wall=$(EQ_WALL_S)

# EQ_EDIT names a sed script that alters a copy of the netlist (tests/cases).
# The altered copy is proved in a folder of its own, so its failure leaves the
# stamp of the real netlist alone.
EQ_EDIT ?=
ifneq ($(EQ_EDIT),)
EQ_SOURCE  := $(EQ_NETLIST)
EQ_DIR     := $(EQ_DIR)-$(basename $(notdir $(EQ_EDIT)))
EQ_NETLIST := $(EQ_DIR)/edited.v

$(EQ_NETLIST): $(EQ_SOURCE) $(EQ_EDIT)
	@mkdir -p $(@D)
	sed -f $(EQ_EDIT) $(EQ_SOURCE) > $@
	@if cmp -s $(EQ_SOURCE) $@; then echo "equivalence: $(EQ_EDIT) changed nothing" >&2; rm -f $@; exit 1; fi
endif

# EQ_NETLIST, the netlist to prove, is set before this file is read.
$(EQ_DIR)/pass: $(EQ_NETLIST) $(SYNTH_NETLIST) design.json $(RTL_FILES) \
                tools/equivalence.sh tools/eqcheck.yaml.in tools/drop_outputs.py
	@if scripts/same_inputs $@ $^ $(EQ_WORDS); then \
	  echo "equivalence: inputs unchanged, proved before"; touch $@; \
	else \
	  rm -f $@ $@.inputs; \
	  echo "equivalence: $(EQ_NETLIST) against the RTL"; \
	  TOP=$(DESIGN) RTL_FILES="$(RTL_FILES)" EQ_LIBS="$(EQ_LIBS)" CLOCKS="$(CLOCK_PORTS)" \
	  EQ_WALL_S=$(EQ_WALL_S) EQ_THREADS=$(EQ_THREADS) GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) \
	    tools/equivalence.sh $(EQ_DIR) $(EQ_NETLIST) $(SYNTH_DIR)/stages && \
	  touch $@ && scripts/same_inputs --record $@ $^ $(EQ_WORDS); \
	fi

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

SIM_DIR   := $(BUILD)/sim
SIM_SEED  ?= 1
SIM_ARGS  ?= +test=workload

# Four-state run of the bench, at the time unit that sign-off gives it. The
# cell models name a unit of their own, so the file list ends with them.
sim-rtl: $(RTL_FILES) $(BENCH_FILES) $(MODELS)
	@mkdir -p $(SIM_DIR)
	printf '%s\n' $(RTL_FILES) $(BENCH_FILES) $(MODELS) > $(SIM_DIR)/files.f
	$(POPPY) sim -f $(SIM_DIR)/files.f --top $(BENCH_TOP) --timescale 1ns/1ps --seed $(SIM_SEED) $(SIM_ARGS)

# the bench as sign-off builds it
sim-verilator: $(RTL_FILES) $(BENCH_FILES) $(MODELS)
	@mkdir -p $(SIM_DIR)/verilator
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal --top-module $(BENCH_TOP) -Mdir $(SIM_DIR)/verilator \
	  $(RTL_FILES) $(BENCH_FILES) $(MODELS)
	$(SIM_DIR)/verilator/V$(BENCH_TOP) $(SIM_ARGS)

.PHONY: sim-rtl sim-verilator
