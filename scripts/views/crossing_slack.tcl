# ============================================================================
# crossing_slack.tcl: slack of the paths between core_clk and hif_clk
# ============================================================================

# One corner per session, as read_block.tcl loads it. The session prints the
# worst setup and hold slack of the paths from core_clk to hif_clk and from
# hif_clk to core_clk, with the end of each, for the skew between the two
# clock pins that the integration notes (section 1.1) allow.

source [file dirname [info script]]/read_block.tcl

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

foreach {from to} {core_clk hif_clk hif_clk core_clk} {
  foreach {check side} {setup max hold min} {
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side \
                 -group_path_count 1]
    if {[llength $paths] == 0} {
      puts "crossing $corner $from $to $check none"
      continue
    }
    set path [lindex $paths 0]
    set slack [format %.1f [sta::time_sta_ui [$path slack]]]
    set end [get_full_name [$path pin]]
    puts "crossing $corner $from $to $check $slack $end"
  }
}
