# ============================================================================
# config.mk: flow settings of the pasid block, by stage
# ============================================================================

export DESIGN_NAME  = pasid
export PLATFORM     = asap7
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

# ----------------------------------------------------------------------------
# Every stage
# ----------------------------------------------------------------------------

# Thread counts are fixed so that runs repeat on any machine.
export NUM_CORES     = 8
export SYNTH_THREADS = 8

# slow, fast and typical, as sign-off times them
export CORNERS       = ss ff tt

# Repair keeps to LVT and RVT. Synthesis may also take SLVT, which the
# specification holds to 28% of instances.
export ASAP7_USE_VT  = LVT RVT

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# standard cells (at scan size) and macros over the core
export CORE_UTILIZATION  = 53

# height over width of a 3:2 outline
export CORE_ASPECT_RATIO = 0.666667

export CORE_MARGIN       = 2.16

# ----------------------------------------------------------------------------
# Placement and scan
# ----------------------------------------------------------------------------

export PLACE_DENSITY     = 0.60
export SCAN_CHAINS       = 16

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

# Hold after extraction of the routed wires read up to 24 ps worse than the
# estimates that repair sees, so repair aims 20 ps past zero (ps).
export HOLD_SLACK_MARGIN = 20

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# M8 and M9 carry only power.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
