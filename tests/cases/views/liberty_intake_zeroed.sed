# ============================================================================
# liberty_intake_zeroed.sed: intake_valid's arcs zeroed in a model copy
# ============================================================================

# Every number in the pin group of intake_valid becomes 0, so its setup and
# hold arcs lose the block's delays and clock insertion.
/^    pin\("intake_valid"\)/,/^    }/s/-?[0-9]+\.[0-9]+/0.0/g
