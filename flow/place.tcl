# ============================================================================
# place.tcl: global placement, scan order, repair and legalization
# ============================================================================

set density [expr {[info exists ::env(PLACE_DENSITY)] ? $::env(PLACE_DENSITY) : 0.60}]

# ----------------------------------------------------------------------------
# Timing and routability driven placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $density

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Chains are ordered on the final placement: scan wires stay short, and a
# flop and its successor tend to share a clock leaf, which spares hold cells.
source $::env(FLOW_DIR)/scan_stitch.tcl

# the lockup latches are new cells: tie their supplies to the grid
global_connect

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

# repair_design also builds the buffer tree of scan_en
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -format full_clock_expanded -digits 1

source $::env(FLOW_DIR)/place_checks.tcl
