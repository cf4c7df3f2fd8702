# ============================================================================
# supply_netlist.tcl: routed netlist with supply connections
# ============================================================================

# Taps, fill and decaps stay in, since the top's LVS compares every device.
set design [[ord::get_db_block] getName]
write_verilog -include_pwr_gnd $::env(RESULTS_DIR)/${design}_supply.v
