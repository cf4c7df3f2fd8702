#!/usr/bin/env tclsh
# ============================================================================
# compare_slack.tcl: worst slacks of two SDCs, mode by corner
# ============================================================================

# usage: compare_slack.tcl TOLERANCE_PS LOG...
# Each log holds the worst-slack line of one session. The sessions are paired
# by the file name of the result: PROJECT/MODE_CORNER.log against
# GENERATED/MODE_CORNER.log, given as PROJECT_LOG GENERATED_LOG pairs.

lassign $argv tolerance
set logs [lrange $argv 1 end]
if {[llength $logs] == 0 || [llength $logs] % 2} {
  puts "compare_slack: give the logs in pairs"
  exit 2
}

proc slack_of {log} {
  if {![file readable $log]} { return "" }
  set channel [open $log]
  set text [read $channel]
  close $channel
  if {![regexp -line {^worst-slack (\S+) (\S+) setup (-?[0-9.]+) hold (-?[0-9.]+)$} $text -> sdc corner setup hold]} {
    return ""
  }
  return [list $sdc $corner $setup $hold]
}

set failures 0
puts [format "%-26s %-6s %12s %12s %12s %12s %7s" "generated SDC" corner "setup proj" "setup gen" "hold proj" "hold gen" result]
foreach {project generated} $logs {
  set reference [slack_of $project]
  set candidate [slack_of $generated]
  if {$reference eq "" || $candidate eq ""} {
    puts "compare_slack: no worst-slack line in [expr {$reference eq "" ? $project : $generated}]"
    incr failures
    continue
  }
  lassign $reference - corner setup_project hold_project
  lassign $candidate sdc - setup_generated hold_generated
  set ok [expr {abs($setup_project - $setup_generated) <= $tolerance &&
                abs($hold_project - $hold_generated) <= $tolerance}]
  if {!$ok} { incr failures }
  puts [format "%-26s %-6s %12.3f %12.3f %12.3f %12.3f %7s" $sdc $corner $setup_project $setup_generated \
    $hold_project $hold_generated [expr {$ok ? "pass" : "FAIL"}]]
}
puts "limit: worst setup and hold slack agree within $tolerance ps"
puts [expr {$failures ? "SDC CHECK FAIL" : "SDC CHECK PASS"}]
exit [expr {$failures ? 1 : 0}]
