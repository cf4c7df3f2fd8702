# ============================================================================
# sdc_tree_left_out.sed: intake minimum delays without the tree's arrival
# ============================================================================

# The written SDC as it would read if the writer took the budget alone, as
# before the tree: the intake inputs' minimum delay falls back to 0.
s/^(set_input_delay -clock core_clk -min )-?[0-9.]+/\10.000/
