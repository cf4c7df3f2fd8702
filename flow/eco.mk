# ============================================================================
# eco.mk: settings of the functional ECO stage
# ============================================================================

# Kept apart from config.mk, which every layout stage reads, so that a change
# here redoes only the ECO and what follows it.

# Registers whose next state an ECO on the routed layout alters, in RTL names
# (u_lookup.s3_stale, say). Sign-off's equivalence check compares every
# register of the patched netlist with the new synthesis, so a register
# missing here fails it. Empty, the stage is left out and the final stage
# reads the routed database.
ECO_REGISTERS       =
export ECO_PREFIX   = eco_
