# ============================================================================
# xprop_hif_on_falling_edge.sed: hif_clk toggled on its own every 888.9 ps
# ============================================================================

# The four-state check's clock generator as it was before release 2.2:
# hif_clk then rises on falling edges of core_clk.
/^      hif_clk  = !hif_clk;$/d
s/^  always #1000   prq_clk  = !prq_clk;$/  always #888.9  hif_clk  = !hif_clk;\n&/
