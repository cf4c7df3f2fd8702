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

# Outline frozen at RTL freeze. The floorplan sized it from the netlist of
# 53,579 cells at 53% and 3:2: 9,019 um2 of cells (flops at scan size) and
# 8,593 um2 of macros over a core of 222.912 x 149.04 um (4,128 sites by 552
# rows), at 53.0%.
export DIE_AREA          = 0 0 227.232 153.36
export CORE_AREA         = 2.16 2.16 225.072 151.2

# ----------------------------------------------------------------------------
# Placement and scan
# ----------------------------------------------------------------------------

# The cells fill about 42% of the core outside the macros. At a target of
# 0.60 the placer left clusters and a channel at half the average density.
# At 0.50 one of three seeds of the placer packed the pending-fault match
# into the strip under the park channel, and global routing overflowed there
# by 35 tracks. 0.45 leaves its pins room, for less placed slack but more
# slack after the tree.
export PLACE_DENSITY     = 0.45
export SCAN_CHAINS       = 16

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

# Hold after extraction of the routed wires read up to 24 ps worse than the
# estimates that repair sees, so repair aims 20 ps past zero (ps).
export HOLD_SLACK_MARGIN = 20

# Sign-off's extraction read the host header paths 16 ps slower than the
# global-route estimates that repair sees, so setup repair aims 25 ps past
# zero (ps).
export SETUP_SLACK_MARGIN = 25

# Shift mode has a 10 ns clock and no scan path near its setup limit. Most
# scan inputs meet hold by about 20 ps on estimates, and a margin of 20 ps
# there cost 12,500 buffers, so the shift pass aims only 5 ps past zero (ps).
export SHIFT_HOLD_MARGIN = 5

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# M8 and M9 carry only power.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
