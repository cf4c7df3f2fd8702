# ============================================================================
# findings.mk: simulator commands of the findings cases
# ============================================================================

POPPY         ?= poppy
VERILATOR     ?= verilator
FINDINGS_JOBS ?= 2

# The bench runs at the time unit of design.json, as sign-off runs it. The
# cell models carry a unit of their own, so the file list ends with them.
FINDINGS_TIMESCALE ?= 1ns/1ps

# findings_sim FILELIST,TOP,PLUSARGS[,TIMESCALE]: four-state run, at
# FINDINGS_TIMESCALE unless a time unit is given
findings_sim = $(POPPY) sim -f $(1) --top $(2) --timescale $(or $(4),$(FINDINGS_TIMESCALE)) --seed 1 $(3)

# findings_build FILELIST,TOP,DIR: two-state build, as sign-off makes it
findings_build = $(VERILATOR) --binary --timing --timescale $(FINDINGS_TIMESCALE) -Wno-fatal -j $(FINDINGS_JOBS) \
                   --top-module $(2) -Mdir $(3) -f $(1)

# findings_run TOP,DIR,PLUSARGS: run of that build
findings_run = $(2)/V$(1) $(3)
