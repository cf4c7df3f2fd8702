# ============================================================================
# model_no_flight_event.sed: deferred fill forgets events while in flight
# ============================================================================
# fails: parked fill finds its set full

# Only a way event in the cycle of the deferral keeps the fill offered. A
# hold that ends while the fill is in cycles 3 to 6 is lost, and the fill
# waits for an event that may never come.
s/^    fetches\[op\.index\]\.parked := !(fetches\[op\.index\]\.freed | way_event);$/    fetches[op.index].parked := !way_event;/
s/^  WINDOW     : true;/  WINDOW     : false;/
