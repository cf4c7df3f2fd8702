# ============================================================================
# eco.mk: settings of the functional ECO stage
# ============================================================================

# Kept apart from config.mk, which every layout stage reads, so that a change
# here redoes only the ECO and what follows it. The Makefile no longer reads
# this file: the layout of release 2.2 is made anew, and the ECO of release
# 2.1 with these settings runs at commit f67b4dd.

# Registers whose next state an ECO on the routed layout alters, in RTL names
# (u_lookup.s3_stale, say). Sign-off's equivalence check compares every
# register of the patched netlist with the new synthesis, so a register
# missing here fails it. Empty, the stage is left out and the final stage
# reads the routed database. Release 2.1 alters only the lost mark of the
# fetch entries (Specification, 7.1).
ECO_REGISTERS       = $(foreach entry,0 1 2 3 4 5 6 7,u_order.u_miss.lost[$(entry)])

# The new synthesis builds the count of fault entries in use with another
# adder tree, which the equivalence check could not prove equal to the
# start's within its conflict limit (run record-9). Its logic is copied too,
# so that both netlists hold the same tree.
ECO_REGISTERS      += $(foreach bit,0 1 2 3 4 5,u_order.u_fault.faults_used[$(bit)])

# Setup margin of the ECO's repair, in ps. The copied cones sit where
# incremental placement found room, and their long nets routed 30 ps slower
# than the global-route estimate that the repair reads: with the flow's
# 25 ps the worst copied path kept +2.9 ps in sign-off and -11.3 ps with the
# hand-off parasitics (run eco-5). 60 ps covers that gap.
export ECO_SETUP_MARGIN = 60
export ECO_PREFIX   = eco_lost_
