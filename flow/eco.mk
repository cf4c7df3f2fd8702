# ============================================================================
# eco.mk: settings of the functional ECO stage
# ============================================================================

# Kept apart from config.mk, which every stage of the start layout reads, so
# that a change here redoes only the ECO and what follows it.

# Registers whose next state the change for finding F2 alters, in RTL names.
# Sign-off's equivalence check compares every register of the patched
# netlist with the new synthesis, so a register missing here fails it.
ECO_REGISTERS       = u_lookup.s3_stale u_lookup.s4_stale $(foreach entry,0 1 2 3 4 5 6 7,u_order.u_miss.stale_flag[$(entry)])
export ECO_PREFIX   = eco_f2_
