# ============================================================================
# unit.mk: simulator command of the unit testbenches
# ============================================================================

POPPY ?= poppy

# unit_sim FILELIST,TOP: compiles and runs in four states, and exits 1 on
# $error or a failed assertion
unit_sim = $(POPPY) sim -f $(1) --top $(2) --seed 1
