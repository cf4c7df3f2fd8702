# ============================================================================
# hold_buffers.tcl: hold-buffer area by class and corner
# ============================================================================

set max_share 10.0
set corners   {ss tt ff}
set classes   {cross sram scan other}

# ----------------------------------------------------------------------------
# One session per corner
# ----------------------------------------------------------------------------

# The cross-domain class rests on the shortest path through each buffer, which
# differs by corner, so each corner is timed in a session of its own.
if {![info exists ::env(CHECK_CORNER)]} {
  set script [file normalize [info script]]
  set rows {}
  set failures 0
  foreach corner $corners {
    set ::env(CHECK_CORNER) $corner
    set ::env(CORNERS)      $corner
    set status [catch {exec [info nameofexecutable] -no_splash -exit $script 2>@1} output]
    set row [split [lindex [regexp -inline -line {^hold-row .*$} $output] 0] " "]
    foreach line [split $output "\n"] {
      if {[regexp {^hold-(note|error) (.*)$} $line -> kind text]} { puts "  $corner: $text" }
    }
    if {$status != 0 || [llength $row] != 11} {
      puts [join [lrange [split $output "\n"] end-20 end] "\n"]
      puts "hold buffers: the $corner session failed or printed no result"
      incr failures
      continue
    }
    lappend rows [lrange $row 1 end]
  }
  unset ::env(CHECK_CORNER)

  puts ""
  puts "Hold-buffer area in um2 (count), as a share of the standard-cell area:"
  puts [format "%-6s %16s %16s %16s %16s %10s %7s %6s" corner cross-domain sram scan other cells total result]
  foreach row $rows {
    lassign $row corner cell_area cross_n cross_a sram_n sram_a scan_n scan_a other_n other_a
    set total [expr {$cross_a + $sram_a + $scan_a + $other_a}]
    set share [expr {100.0 * $total / $cell_area}]
    set ok [expr {$share <= $max_share}]
    if {!$ok} { incr failures }
    puts [format "%-6s %9.1f (%4d) %9.1f (%4d) %9.1f (%4d) %9.1f (%4d) %10.1f %6.2f%% %6s" $corner \
      $cross_a $cross_n $sram_a $sram_n $scan_a $scan_n $other_a $other_n $cell_area $share \
      [expr {$ok ? "pass" : "FAIL"}]]
  }
  puts [format "limit: %.0f%% of the standard-cell area at every corner" $max_share]
  puts [expr {$failures ? "HOLD BUFFERS FAIL" : "HOLD BUFFERS PASS"}]
  exit [expr {$failures ? 1 : 0}]
}

# ----------------------------------------------------------------------------
# Design at one corner
# ----------------------------------------------------------------------------

source flow/setup.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
  extract_parasitics -for_timing
} else {
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Standard-cell area and hold buffers
# ----------------------------------------------------------------------------

# Taps, fill, decaps and antenna cells are left out of the area. A hold buffer
# is a cell named hold*, as the hold repair names them and as the flow renames
# them by class.
set physical_types {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP}
proc area_of {inst} {
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

set cell_area 0.0
set buffers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in $physical_types} { continue }
  set cell_area [expr {$cell_area + [area_of $inst]}]
  if {[string match hold* [$inst getName]]} { lappend buffers $inst }
}
if {$cell_area == 0} {
  puts "hold-error no standard cells in the database"
  exit 1
}

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

# What a buffer feeds decides first, followed through further buffers: an SRAM
# pin makes it sram, a scan input, lockup latch or scan_out port makes it scan.
proc fed_class {inst} {
  set frontier [list $inst]
  set seen [dict create [$inst getName] 1]
  set class ""
  while {[llength $frontier]} {
    set next {}
    foreach cell $frontier {
      foreach iterm [$cell getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} { continue }
        set net [$iterm getNet]
        foreach bterm [$net getBTerms] {
          if {[string match scan_out* [$bterm getName]]} { set class scan }
        }
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} { continue }
          set sink   [$load getInst]
          set master [[$sink getMaster] getName]
          if {[[$sink getMaster] isBlock]} { return sram }
          if {[[$load getMTerm] getName] eq "SI" || [regexp {^D[HL]Lx} $master]} { set class scan }
          if {[regexp {^(BUF|HB)} $master] && ![dict exists $seen [$sink getName]]} {
            dict set seen [$sink getName] 1
            lappend next $sink
          }
        }
      }
    }
    set frontier $next
  }
  return $class
}

# Otherwise the shortest path through the buffer decides: launched on another
# clock than it is captured on, or from a port of another domain, it is
# cross-domain. What is neither is other, and counted all the same.
proc path_class {inst} {
  set input [get_pins -quiet [$inst getName]/A]
  if {[llength $input] == 0} { return other }
  set paths [find_timing_paths -path_delay min -through $input -group_path_count 1]
  if {[llength $paths] == 0} {
    incr ::untimed
    return other
  }
  set path  [lindex $paths 0]
  set start [get_property $path startpoint_clock]
  set end   [get_property $path endpoint_clock]
  if {$start ne "" && $end ne "" && [get_property $start full_name] ne [get_property $end full_name]} {
    return cross
  }
  return other
}

set untimed  0
set disagree 0
set totals   {cross {0 0.0} sram {0 0.0} scan {0 0.0} other {0 0.0}}
foreach inst $buffers {
  set class [fed_class $inst]
  if {$class eq ""} { set class [path_class $inst] }
  lassign [dict get $totals $class] count area
  dict set totals $class [list [incr count] [expr {$area + [area_of $inst]}]]
  if {[regexp {^hold_(cross|sram|scan|local)_} [$inst getName] -> named]} {
    if {[string map {local other} $named] ne $class} { incr disagree }
  }
}

# ----------------------------------------------------------------------------
# Result line
# ----------------------------------------------------------------------------

puts "hold-note [llength $buffers] hold buffers, $untimed of them on no timed path"
if {$disagree} {
  puts "hold-note $disagree buffers are named for another class than traced here"
}
set row [list hold-row $::env(CHECK_CORNER) [format %.3f $cell_area]]
foreach class $::classes {
  lassign [dict get $totals $class] count area
  lappend row $count [format %.3f $area]
}
puts [join $row " "]
