# ============================================================================
# model_no_walk_end.sed: end of the walk is no way event
# ============================================================================
# fails: parked fill finds its set full

# One flush, with the fill that writes in the cycle of the flush held lost,
# so that the copy differs from the fixed rule in the end of the walk alone.
# A fill that parks during the walk then stays parked after the walk has
# emptied its set.
s/^  FLUSHES    : 0;/  FLUSHES    : 1;/
s/^  FLUSH_FILL_LOST : false;/  FLUSH_FILL_LOST : true;/
s/^  way_event := pipe\[DEC\]\.kind = OP_RESPONSE | flush | walk_end |$/  way_event := pipe[DEC].kind = OP_RESPONSE | flush |/
