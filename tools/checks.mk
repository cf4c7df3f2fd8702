# ============================================================================
# checks.mk: tool commands of the project's own checks
# ============================================================================

LAYPNR     ?= laypnr
POPPY      ?= poppy
CHECK_CPUS ?= 0-3

# Layout checks run in one laypnr session on a saved database. The checks that
# time each corner start their own sessions, which keep to the same CPUs.
CHECK_PNR = taskset -c $(CHECK_CPUS) $(LAYPNR) -threads 4 -no_splash -exit

# $(call check_rtl_sim,TOP,FILE_LIST): four-state run of RTL and a bench
check_rtl_sim = $(POPPY) sim --threads 4 --build-threads 4 --timescale 1ps/10fs --seed 1 \
                  --top $(1) -f $(2)

# $(call check_netlist_sim,TOP,FILE_LIST,INCLUDE_DIR): four-state run of a
# netlist on the kit's cell models, without their specify blocks
check_netlist_sim = $(POPPY) sim --threads 4 --build-threads 4 -nospecify --timescale 1ns/10ps \
                      --seed 1 +incdir+$(3) --top $(1) -f $(2)
