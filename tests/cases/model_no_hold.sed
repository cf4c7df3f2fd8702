# ============================================================================
# model_no_hold.sed: pipeline model without the hold of a filled way
# ============================================================================
# fails: window of a request holds more fetches than the bound

s/^  HOLD       : true;/  HOLD       : false;/
