# ============================================================================
# shift_scan_clk_removed.sed: shift SDC without scan_clk
# ============================================================================

# The clock definition is deleted, so the port delays on scan_clk name no
# clock and the scan ports have no check to time.
/^create_clock -name scan_clk /d
