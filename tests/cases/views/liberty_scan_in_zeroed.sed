# ============================================================================
# liberty_scan_in_zeroed.sed: scan_in[2]'s arcs zeroed in a model copy
# ============================================================================

# Every number in the pin group of scan_in[2] becomes 0, so its shift-mode
# setup and hold arcs lose the block's delays and clock insertion. The
# functional models give that pin no arc, so only the shift pairs fail.
/^    pin\("scan_in\[2\]"\)/,/^    }/s/-?[0-9]+\.[0-9]+/0.0/g
