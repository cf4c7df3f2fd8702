# ============================================================================
# route.tcl: global and detailed routing
# ============================================================================

set results $::env(RESULTS_DIR)

# The clocks are propagated from here on, as after the tree.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $results/congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
repair_design
# HOLD_SLACK_MARGIN (flow/config.mk) allows for what extraction adds.
set hold_margin [expr {[info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : 20}]
set setup_margin [expr {[info exists ::env(SETUP_SLACK_MARGIN)] ? $::env(SETUP_SLACK_MARGIN) : 0}]
repair_setup_and_hold $setup_margin $hold_margin

report_worst_slack -max
report_worst_slack -min
report_tns

# hold in shift mode, after the functional repair
set shift_margin [expr {[info exists ::env(SHIFT_HOLD_MARGIN)] ? $::env(SHIFT_HOLD_MARGIN) : 5}]
repair_shift_hold $shift_margin -global_routing

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $results/congestion_repair.rpt

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

detailed_route -output_drc $results/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# every flavour in the netlist needs its own fillers
set fillers {}
foreach vt $vt_all {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_[dict get $vt_tag $vt]
  }
}
filler_placement $fillers
global_connect
check_placement
