# ============================================================================
# model_no_walk_end.sed: end of the walk is no way event
# ============================================================================
# fails: parked fill finds its set full

# One flush. A fill that parks during the walk then stays parked after the
# walk has emptied its set.
s/^  FLUSHES    : 0;/  FLUSHES    : 1;/
s/^  way_event := pipe\[DEC\]\.kind = OP_RESPONSE | flush | walk_end |$/  way_event := pipe[DEC].kind = OP_RESPONSE | flush |/
