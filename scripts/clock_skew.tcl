# ============================================================================
# clock_skew.tcl: core_clk skew and insertion delay by corner
# ============================================================================

set clock_name  core_clk
set max_skew    80.0
set max_latency 350.0
set corners     {ss tt ff}

# ----------------------------------------------------------------------------
# One session per corner
# ----------------------------------------------------------------------------

# Pin arrivals are the worst over every corner loaded, so each corner is timed
# in a session of its own, started from this one, which prints one line.
if {![info exists ::env(CHECK_CORNER)]} {
  set script [file normalize [info script]]
  set rows {}
  set failures 0
  foreach corner $corners {
    set ::env(CHECK_CORNER) $corner
    set ::env(CORNERS)      $corner
    set status [catch {exec [info nameofexecutable] -no_splash -exit $script 2>@1} output]
    set row [split [lindex [regexp -inline -line {^skew-row .*$} $output] 0] " "]
    foreach line [split $output "\n"] {
      if {[regexp {^skew-(note|error) (.*)$} $line -> kind text]} { puts "  $corner: $text" }
    }
    if {$status != 0 || [llength $row] != 9} {
      puts [join [lrange [split $output "\n"] end-20 end] "\n"]
      puts "clock skew: the $corner session failed or printed no result"
      incr failures
      continue
    }
    lappend rows [lrange $row 1 end]
  }
  unset ::env(CHECK_CORNER)

  puts ""
  puts [format "%-6s %6s %5s %10s %10s %10s %6s" corner sinks srams "min (ps)" "max (ps)" "skew (ps)" result]
  foreach row $rows {
    lassign $row corner sinks srams earliest latest skew early_pin late_pin
    set ok [expr {$skew <= $max_skew && $latest <= $max_latency}]
    if {!$ok} { incr failures }
    puts [format "%-6s %6d %5d %10.1f %10.1f %10.1f %6s" $corner $sinks $srams $earliest $latest $skew \
      [expr {$ok ? "pass" : "FAIL"}]]
  }
  puts ""
  foreach row $rows {
    lassign $row corner sinks srams earliest latest skew early_pin late_pin
    puts [format "%-6s earliest %s, latest %s" $corner $early_pin $late_pin]
  }
  puts [format "limits: skew %.0f ps, insertion delay %.0f ps, at every corner" $max_skew $max_latency]
  puts [expr {$failures ? "CLOCK SKEW FAIL" : "CLOCK SKEW PASS"}]
  exit [expr {$failures ? 1 : 0}]
}

# ----------------------------------------------------------------------------
# Design at one corner
# ----------------------------------------------------------------------------

source flow/setup.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
  extract_parasitics -for_timing
  puts "skew-note parasitics extracted from the routed wires"
} else {
  estimate_parasitics -placement
  puts "skew-note parasitics estimated from placement"
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

# Every register, latch and SRAM clock pin that core_clk reaches. The latency
# is the late arrival of the rising edge, with the constraints' derates.
set sinks     0
set srams     0
set buffered  0
set earliest  1e30
set latest    -1e30
set missing   {}
set inverted  {}
foreach pin [get_pins -of_objects [get_cells *] -filter "is_register_clock == 1"] {
  set clocks [lmap clock [get_property $pin clocks] { get_property $clock full_name }]
  if {$clock_name ni $clocks} { continue }
  set name    [get_full_name $pin]
  set cell    [get_cells -of_objects $pin]
  set iterm   [[$block findInst [get_full_name $cell]] findITerm [get_property $pin name]]
  foreach driver [[$iterm getNet] getITerms] {
    if {[$driver isOutputSignal] && [regexp {^(BUF|CKBUF)} [[[$driver getInst] getMaster] getName]]} {
      incr buffered
    }
  }

  set arrival [get_property $pin arrival_max_rise]
  set falling [get_property $pin arrival_max_fall]
  if {![string is double -strict $arrival] || ![string is double -strict $falling] || $arrival < 0} {
    lappend missing "$name ($arrival)"
    continue
  }
  # A pin behind an odd number of inversions sees the falling source edge rise.
  if {$arrival > $falling} {
    lappend inverted $name
    continue
  }
  incr sinks
  if {[get_property $cell is_memory] || [get_property $cell is_macro]} { incr srams }

  if {$arrival < $earliest} { set earliest $arrival; set early_pin $name }
  if {$arrival > $latest}   { set latest $arrival;   set late_pin $name }
}

# ----------------------------------------------------------------------------
# Result line
# ----------------------------------------------------------------------------

set corner $::env(CHECK_CORNER)
if {$buffered == 0} {
  puts "skew-error no sink of $clock_name hangs on a buffer, so the database has no clock tree"
  exit 1
}
if {[llength $missing]} {
  puts "skew-error [llength $missing] sinks of $clock_name have no usable arrival: [lrange $missing 0 4]"
  exit 1
}
if {[llength $inverted]} {
  puts "skew-error [llength $inverted] sinks of $clock_name sit behind an inversion: [lrange $inverted 0 4]"
  exit 1
}
if {$sinks == 0} {
  puts "skew-error no register clock pin of $clock_name"
  exit 1
}
puts [format "skew-row %s %d %d %.2f %.2f %.2f %s %s" $corner $sinks $srams $earliest $latest \
  [expr {$latest - $earliest}] $early_pin $late_pin]
