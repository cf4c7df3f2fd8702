# ============================================================================
# pasid.limits.toml: specification limits of the pasid block
# ============================================================================

kind  = "block"
kit   = "asap7"
cells = 96000

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[timing]
max_delay_ns = 0.889

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 0.8889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "hif_clk"
modes          = ["func"]
period_ns      = 1.7778
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "prq_clk"
modes          = ["func"]
period_ns      = 2.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "reg_clk"
modes          = ["func"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

[[timing.port]]
name      = "intake_*"
modes     = ["func"]
input_ns  = [0.0, 0.355]
output_ns = [0.0, 0.355]
against   = "mean"

[[timing.port]]
name      = "host_*"
modes     = ["func"]
input_ns  = [0.0, 0.890]
output_ns = [0.0, 0.890]
against   = "mean"

[[timing.port]]
name      = "page_*"
modes     = ["func"]
input_ns  = [0.0, 0.900]
output_ns = [0.0, 0.900]
against   = "mean"

[[timing.port]]
name      = "csr_*"
modes     = ["func"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]
against   = "mean"

# ----------------------------------------------------------------------------
# Layout and power
# ----------------------------------------------------------------------------

[limits]
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeregfile_128x64 = 3.0
fakeram7_256x32    = 3.0
fakeram_256x64     = 3.0
fakeram_256x128    = 5.0
fakeregfile_32x46  = 3.0

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

[[goal]]
figure = "bench_hit_throughput_pct"
min    = 99.9

# Outline frozen at RTL freeze: 227.232 x 153.36 um die (core 222.912 x
# 149.04 um, 3:2 at 53% utilization)
[[goal]]
figure = "die_area_um2"
min    = 34845
max    = 34850
