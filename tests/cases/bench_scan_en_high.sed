# ============================================================================
# bench_scan_en_high.sed: scan_en raised with scan_mode in a bench copy
# ============================================================================

s/^    scan_mode = 1'b1;$/    scan_mode = 1'b1;\n    scan_en   = 1'b1;/
