# ============================================================================
# model_no_lost.sed: held entries never get the lost mark
# ============================================================================
# fails: flagged lookup joins a lost entry

# Three queues of one request each, one flush, and the fill that writes in
# the cycle of the flush held lost as the other entries. A response of the
# handle or a flush then leaves a held entry that a flagged lookup of
# another queue joins. The covers of the replay stream and of the lost
# mark go, since this copy cannot reach them.
s/^  QUEUES     : 2;/  QUEUES     : 3;/
s/^  Q0_REQUESTS: 3;/  Q0_REQUESTS: 1;/
s/^  FLUSHES    : 0;/  FLUSHES    : 1;/
s/^  FLUSH_FILL_LOST : false;/  FLUSH_FILL_LOST : true;/
s/^\( *fetches\[.*\]\.lost := \).*;$/\1false;/
/cover "successor FIFO full"/d
/cover "tail bypass gives the new head"/d
/cover "speculative replay dropped"/d
/cover "replay read waits two cycles in a row"/d
/cover "flagged head moves from a lost hold"/d
/cover "flagged lookup passes a lost entry"/,/endexists;$/d
