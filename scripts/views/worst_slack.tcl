# ============================================================================
# worst_slack.tcl: worst setup and hold slack under one SDC
# ============================================================================

source [file dirname [info script]]/read_block.tcl

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

set slack {}
foreach {check side} {setup max hold min} {
  lappend slack $check [format %.4f [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
}
puts "worst-slack [file tail $::env(CHECK_SDC)] $corner $slack"
