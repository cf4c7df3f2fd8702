# ============================================================================
# model_no_defer.sed: fill that finds its set held is redone first
# ============================================================================
# fails: every request leaves

# The redo of release 1.2 instead of the deferral, so no response is taken
# while it lasts. Three queues of one request each, the smallest size at
# which heads that wait on faults hold the set while a fill waits. The
# covers of the deferral and those that need more requests in a queue go.
s/^    op\.deferred := true;$/    op.conflict := true;/
/cover "response goes ahead of a deferred fill"/,/endexists;$/d
/cover "deferred fill offered again"/d
/cover "deferred fill decides"/d
/cover "deferred fill waits for a way event"/d
/cover "way event while a deferred fill is in flight"/d
s/^  QUEUES     : 2;/  QUEUES     : 3;/
s/^  Q0_REQUESTS: 3;/  Q0_REQUESTS: 1;/
/cover "successor FIFO full"/d
/cover "tail bypass gives the new head"/d
/cover "speculative replay dropped"/d
/cover "replay read waits two cycles in a row"/d
s/^  WINDOW     : true;/  WINDOW     : false;/
