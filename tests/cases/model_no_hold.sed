# ============================================================================
# model_no_hold.sed: pipeline model without the hold of a filled way
# ============================================================================
# fails: request waits on a second fetch

s/^  HOLD       : true;/  HOLD       : false;/
