# ============================================================================
# timing_model.tcl: parasitics and Liberty model at one corner
# ============================================================================

set results $::env(RESULTS_DIR)
set design  [[ord::get_db_block] getName]
set mode    [expr {[info exists ::env(MODEL_MODE)] ? $::env(MODEL_MODE) : "func"}]

# A session loads one corner, because with several loaded every corner's
# model takes the slow clock-to-output and hides hold at the top.
if {[llength $corners] != 1} {
  error "timing model: one corner per session, not $corners"
}
set corner [lindex $corners 0]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/${design}_$corner.spef
read_spef $results/${design}_$corner.spef

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The SDC has no set_driving_cell, which write_timing_model would otherwise
# count into every arc of the model. Port budgets follow the built tree.
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]

# The model leaves out every exception given with -to. Shift mode false-paths
# the D pin of every scan flip-flop, so the session removes those setup and
# hold checks instead, and the model then leaves them out as well.
if {$mode eq "shift"} {
  set_disable_timing -from CLK -to D [get_cells -filter "ref_name =~ SDF*"]
}

# loads of the SDC are timed only once the parasitics are read again
read_spef $results/${design}_$corner.spef

report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Liberty model
# ----------------------------------------------------------------------------

write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design \
  $results/${design}_${mode}_$corner.lib
