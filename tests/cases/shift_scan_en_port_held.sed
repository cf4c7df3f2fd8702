# ============================================================================
# shift_scan_en_port_held.sed: scan_en held at 1 on the port in shift mode
# ============================================================================

# The shift constraints as they were before release 2.2: case analysis on
# the scan_en port, which also holds the clock gates' SE pins at 1.
s/^  set_case_analysis 1 \$scan_enable_pins$/  set_case_analysis 1 [get_ports scan_en]/
