#!/usr/bin/env tclsh
# ============================================================================
# compare_ports.tcl: port arcs of the Liberty model against the block
# ============================================================================

# usage: compare_ports.tcl BLOCK_LOG MODEL_LOG ...
# Each pair holds the port-arc lines of one mode at one corner, block first.
set logs $argv
if {[llength $logs] == 0 || [llength $logs] % 2} {
  puts "compare_ports: give the logs in pairs"
  exit 2
}

set tolerance_ps  2.0
set tolerance_pct 2.0

proc read_arcs {log} {
  if {![file readable $log]} { return "" }
  set channel [open $log]
  set text [read $channel]
  close $channel
  if {![regexp -line {^port-note \S+: \d+ arcs at (\S+) in (\S+)$} $text -> corner mode]} { return "" }
  set arcs {}
  foreach line [regexp -all -inline -line {^port-arc .*$} $text] {
    lassign $line - name direction kind value slack
    set side [expr {[regexp {^(setup|through_max|clock_to_output_max|none_max)$} $kind] ? "max" : "min"}]
    dict set arcs [list $name $side] [list $direction $kind $value]
  }
  return [list "$mode $corner" $arcs]
}

# bus bits are listed once, by bus
proc buses {names} {
  set seen {}
  foreach name $names {
    regsub {\[\d+\]$} $name {[*]} bus
    dict incr seen $bus
  }
  return [join [lmap {bus count} $seen { expr {$count > 1 ? "$bus ($count)" : $bus} }] ", "]
}

set failures 0
puts [format "%-9s %7s %7s %11s %9s %9s  %s" view arcs failed "worst ps" "no arc" "model only" result]
set details {}
set notes   {}
foreach {block_log model_log} $logs {
  set block [read_arcs $block_log]
  set model [read_arcs $model_log]
  if {$block eq "" || $model eq ""} {
    puts "compare_ports: no complete arc list in [expr {$block eq "" ? $block_log : $model_log}]"
    incr failures
    continue
  }
  lassign $block corner block_arcs
  set model_arcs [lindex $model 1]
  set compared 0
  set failed   0
  set worst    0.0
  set none     {}
  set extra    {}
  dict for {key values} $block_arcs {
    lassign $key name side
    lassign $values direction kind value
    set other [expr {[dict exists $model_arcs $key] ? [dict get $model_arcs $key] : ""}]
    if {[string match none_* $kind]} {
      lappend none "$name $side"
      if {$other ne "" && ![string match none_* [lindex $other 1]]} { lappend extra "$name $side" }
      continue
    }
    incr compared
    if {$other eq "" || [lindex $other 1] ne $kind} {
      incr failed
      lappend details [format "%-9s %-24s %-22s block %9.3f  model %s" $corner $name $kind $value \
        [expr {$other eq "" ? "missing" : [lindex $other 1]}]]
      continue
    }
    set difference [expr {abs($value - [lindex $other 2])}]
    set allowed [expr {max($tolerance_ps, abs($value) * $tolerance_pct / 100)}]
    set worst [expr {max($worst, $difference)}]
    if {$difference > $allowed} {
      incr failed
      lappend details [format "%-9s %-24s %-22s block %9.3f  model %9.3f" $corner $name $kind $value [lindex $other 2]]
    }
  }
  # An arc that the model times and the block does not is a model of timing
  # that the block lacks, so it fails the view as a miss does.
  incr failed [llength $extra]
  foreach item $extra {
    lappend details [format "%-9s %-24s %-22s block %9s  model %s" $corner [lindex $item 0] "[lindex $item 1] side" \
      none "an arc"]
  }
  if {$compared == 0} { incr failed }
  if {$failed} { incr failures }
  puts [format "%-9s %7d %7d %11.3f %9d %9d  %s" $corner $compared $failed $worst [llength $none] [llength $extra] \
    [expr {$failed ? "FAIL" : "pass"}]]
  lappend notes "$corner: no arc in the block (an exception or no timed path): [buses [lmap item $none { lindex $item 0 }]]"
  if {[llength $extra]} {
    lappend notes "$corner: arcs in the model only: [buses [lmap item $extra { lindex $item 0 }]]"
  }
}
puts ""
foreach line $notes { puts $line }
puts ""
foreach line $details { puts $line }
puts [format "limit: every arc within %.0f%% or %.0f ps, the larger" $tolerance_pct $tolerance_ps]
puts [expr {$failures ? "LIBERTY CHECK FAIL" : "LIBERTY CHECK PASS"}]
exit [expr {$failures ? 1 : 0}]
