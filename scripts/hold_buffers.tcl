# ============================================================================
# hold_buffers.tcl: hold-buffer area by class, corner and mode
# ============================================================================

set max_share 10.0
set corners   {ss tt ff}
set classes   {cross sram scan}
set causes    {sram_logic port gated local untimed}
set labels    [dict create cross cross-domain sram sram scan scan \
                 sram_logic "sram pin behind logic" port "port minimum delay" \
                 gated "gated branch late" local "local functional" untimed "on no timed path"]

# ----------------------------------------------------------------------------
# One session per corner and mode
# ----------------------------------------------------------------------------

# The cross-domain class rests on the shortest path through each buffer, which
# differs by corner, so each corner is timed in a session of its own. The
# functional session classes the buffers and the shift session, where one is
# given, times the same classes with the shift constraints.
if {![info exists ::env(CHECK_CORNER)]} {
  set script  [file normalize [info script]]
  set modes   [list func $::env(SDC_FILE)]
  if {[info exists ::env(SHIFT_SDC_FILE)] && $::env(SHIFT_SDC_FILE) ne ""} {
    lappend modes shift $::env(SHIFT_SDC_FILE)
  }
  # the functional session hands its classes to the shift session in a file
  if {[info exists ::env(HOLD_SCRATCH)]} {
    set scratch $::env(HOLD_SCRATCH)
  } else {
    set temporary [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}]
    set scratch [file join $temporary hold_buffers_[pid]]
  }
  file mkdir $scratch

  set rows     {}
  set groups   {}
  set failures 0
  foreach corner $corners {
    foreach {mode sdc} $modes {
      set ::env(CHECK_CORNER) $corner
      set ::env(CHECK_MODE)   $mode
      set ::env(CORNERS)      $corner
      set ::env(SDC_FILE)     $sdc
      set ::env(HOLD_CLASSES) $scratch/hold_classes_$corner.txt
      set status [catch {exec [info nameofexecutable] -no_splash -exit $script 2>@1} output]
      foreach line [split $output "\n"] {
        if {[regexp {^hold-(note|error) (.*)$} $line -> kind text]} { puts "  $corner $mode: $text" }
      }
      set found [regexp -all -inline -line {^hold-(?:row|class|group) .*$} $output]
      if {$status != 0 || ![regexp -line {^hold-row } $output]} {
        puts [join [lrange [split $output "\n"] end-20 end] "\n"]
        puts "hold buffers: the $corner $mode session failed or printed no result"
        incr failures
        continue
      }
      foreach line $found {
        switch -- [lindex $line 0] {
          hold-row   { dict set rows $corner $mode cells [lindex $line 3] }
          hold-class { dict set rows $corner $mode class [lindex $line 3] [lrange $line 4 end] }
          hold-group { lappend groups [lrange $line 1 end] }
        }
      }
    }
  }
  foreach name {CHECK_CORNER CHECK_MODE HOLD_CLASSES} { unset ::env($name) }
  if {![info exists ::env(HOLD_SCRATCH)]} { file delete -force $scratch }

  # report per corner, one slack column per mode
  set mode_names [dict keys $modes]
  foreach corner $corners {
    if {![dict exists $rows $corner func class]} { continue }
    set cell_area [dict get $rows $corner func cells]
    puts ""
    puts [format "Corner %s: standard-cell area %.1f um2, limit %.1f um2 (%.0f%%)" \
      [string toupper $corner] $cell_area [expr {$cell_area * $max_share / 100}] $max_share]
    set header [format "%-24s %6s %9s %7s" class count "area um2" share]
    foreach mode $mode_names { append header [format " %12s" "$mode slack"] }
    puts $header
    set total_count 0
    set total_area  0.0
    foreach class [concat $classes $causes] {
      if {![dict exists $rows $corner func class $class]} { continue }
      lassign [dict get $rows $corner func class $class] count area
      if {$count == 0 && $class in $causes} { continue }
      set line [format "%-24s %6d %9.1f %6.2f%%" [dict get $labels $class] $count $area \
        [expr {100.0 * $area / $cell_area}]]
      foreach mode $mode_names {
        set slack ""
        if {[dict exists $rows $corner $mode class $class]} {
          set slack [lindex [dict get $rows $corner $mode class $class] 2]
        }
        append line [format " %12s" [expr {$slack eq "" ? "-" : [format %+.1f $slack]}]]
      }
      puts $line
      incr total_count $count
      set total_area [expr {$total_area + $area}]
    }
    set share [expr {100.0 * $total_area / $cell_area}]
    set ok [expr {$share <= $max_share}]
    if {!$ok} { incr failures }
    puts [format "%-24s %6d %9.1f %6.2f%%  %s" total $total_count $total_area $share \
      [expr {$ok ? "pass" : "FAIL"}]]
  }

  # the causes outside the three classes, by clocks and units, one row for
  # each group with its figures at every corner
  set table {}
  foreach group $groups {
    lassign $group corner mode cause clocks units count area slack
    dict set table [list $cause $clocks $units] $corner [list $count $area $slack]
  }
  set ordered {}
  dict for {key figures} $table {
    set area 0.0
    dict for {corner values} $figures { set area [expr {max($area, [lindex $values 1])}] }
    lappend ordered [list $area $key]
  }
  puts ""
  puts "Buffers outside the cross-domain, SRAM and scan classes, by cause, launch and"
  puts "capture clock, and the units of the start and end points (functional mode;"
  puts "count and area at the last corner listed, worst hold slack at each):"
  set header [format "%-22s %-19s %-26s %6s %9s" cause clocks "start -> end" count "area um2"]
  foreach corner $corners { append header [format " %8s" "$corner ps"] }
  puts $header
  foreach row [lsort -real -decreasing -index 0 $ordered] {
    lassign [lindex $row 1] cause clocks units
    set figures [dict get $table [lindex $row 1]]
    set last [lindex [dict values $figures] end]
    set line [format "%-22s %-19s %-26s %6d %9.1f" [dict get $labels $cause] $clocks $units \
      [lindex $last 0] [lindex $last 1]]
    foreach corner $corners {
      append line [format " %8s" [expr {[dict exists $figures $corner] ? [format %+.1f [lindex [dict get $figures $corner] 2]] : "-"}]]
    }
    puts $line
  }
  puts ""
  puts "A slack is the worst hold slack of the paths through the class's buffers;"
  puts "In the class tables '-' means that no path through them is timed in that"
  puts "mode, and in the group table that the group is absent at that corner."
  puts [format "limit: %.0f%% of the standard-cell area at every corner" $max_share]
  puts [expr {$failures ? "HOLD BUFFERS FAIL" : "HOLD BUFFERS PASS"}]
  exit [expr {$failures ? 1 : 0}]
}

# ----------------------------------------------------------------------------
# Design at one corner
# ----------------------------------------------------------------------------

# Port budgets count from the built tree, as sign-off times them.
set ::clock_tree_built 1
source flow/setup.tcl
set_propagated_clock [all_clocks]
set mode $::env(CHECK_MODE)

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

# shortest timed path through a buffer, or "" where none is timed
proc shortest_path {inst} {
  set input [get_pins -quiet [$inst getName]/A]
  if {[llength $input] == 0} { return "" }
  set paths [find_timing_paths -path_delay min -through $input -group_path_count 1]
  if {[llength $paths] == 0} { return "" }
  return [lindex $paths 0]
}

# The clock gate that a register's clock pin hangs under, followed back through
# the tree's buffers and inverters; "" where the pin is on no gated branch.
proc clock_gate {pin_name} {
  set iterm [$::block findITerm $pin_name]
  for {set depth 0} {$iterm ne "NULL" && $depth < 40} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} { return [$inst getName] }
    if {![regexp {^(BUF|INV|HB|CKINV)} $master]} { return "" }
    set iterm [$inst findITerm A]
  }
  return ""
}

proc launch_clock_pin {pin} {
  set name [get_full_name $pin]
  set inst [$::block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
  if {$inst eq "NULL"} { return "" }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { return [$iterm getName] }
  }
  return ""
}

# top-level unit of a pin, or "port"
proc unit_of {pin} {
  if {[$pin is_top_level_port]} { return port }
  return [lindex [split [get_full_name $pin] "./"] 0]
}

# A buffer outside the first three classes is named by the cause of its
# shortest path: an SRAM pin reached through logic, a port's minimum delay
# against the built tree, a capture register on a gated branch that the launch
# register is not on, or a short path between registers of one clock.
proc path_cause {path} {
  set start [get_property $path startpoint]
  set end   [get_property $path endpoint]
  set end_name [get_full_name $end]
  set end_inst [$::block findInst [string range $end_name 0 [expr {[string last / $end_name] - 1}]]]
  if {$end_inst ne "NULL" && [[$end_inst getMaster] isBlock]} { return sram_logic }
  if {[$start is_top_level_port] || [$end is_top_level_port]} { return port }
  set capture [get_property $path endpoint_clock_pin]
  if {$capture ne ""} {
    set capture_gate [clock_gate [get_full_name $capture]]
    set launch_pin   [launch_clock_pin $start]
    set launch_gate  [expr {$launch_pin eq "" ? "" : [clock_gate $launch_pin]}]
    if {$capture_gate ne "" && $capture_gate ne $launch_gate} { return gated }
  }
  return local
}

proc clock_name {clock} {
  if {$clock eq ""} { return none }
  return [get_full_name $clock]
}

# ----------------------------------------------------------------------------
# Functional mode: classes, causes and slack
# ----------------------------------------------------------------------------

set totals {}
foreach class [concat $classes $causes] { dict set totals $class {0 0.0 ""} }
proc add_to {class area slack} {
  lassign [dict get $::totals $class] count total worst
  if {$slack ne "" && ($worst eq "" || $slack < $worst)} { set worst $slack }
  dict set ::totals $class [list [incr count] [expr {$total + $area}] $worst]
}

set groups   {}
set disagree 0
set untimed  0
if {$mode eq "func"} {
  set class_file [open $::env(HOLD_CLASSES) w]
  foreach inst $buffers {
    set area  [area_of $inst]
    set path  [shortest_path $inst]
    set slack [expr {$path eq "" ? "" : [get_property $path slack]}]
    set class [fed_class $inst]
    if {$class eq "" && $path ne ""} {
      set start [get_property $path startpoint_clock]
      set end   [get_property $path endpoint_clock]
      if {$start ne "" && $end ne "" && [get_full_name $start] ne [get_full_name $end]} {
        set class cross
      }
    }
    if {$class eq ""} {
      if {$path eq ""} {
        set class untimed
        incr untimed
      } else {
        set class [path_cause $path]
        set clocks "[clock_name [get_property $path startpoint_clock]]->[clock_name [get_property $path endpoint_clock]]"
        set units  "[unit_of [get_property $path startpoint]]->[unit_of [get_property $path endpoint]]"
        set key [list $class $clocks $units]
        if {![dict exists $groups $key]} { dict set groups $key {0 0.0 ""} }
        lassign [dict get $groups $key] count total worst
        if {$worst eq "" || $slack < $worst} { set worst $slack }
        dict set groups $key [list [incr count] [expr {$total + $area}] $worst]
      }
    }
    add_to $class $area $slack
    puts $class_file "[$inst getName] $class"
    if {[regexp {^hold_(cross|sram|scan|local)_} [$inst getName] -> named]} {
      set traced [expr {$class in $classes ? $class : "local"}]
      if {$named ne $traced} { incr disagree }
    }
  }
  close $class_file
  puts "hold-note [llength $buffers] hold buffers, $untimed of them on no timed path"
  if {$disagree} {
    puts "hold-note $disagree buffers are named for another class than traced here"
  }
}

# ----------------------------------------------------------------------------
# Shift mode: slack of the classes that the functional session gave
# ----------------------------------------------------------------------------

if {$mode eq "shift"} {
  if {![file readable $::env(HOLD_CLASSES)]} {
    puts "hold-error no functional classes for this corner: $::env(HOLD_CLASSES)"
    exit 1
  }
  set channel [open $::env(HOLD_CLASSES)]
  set given [dict create {*}[read $channel]]
  close $channel
  set timed 0
  foreach inst $buffers {
    if {![dict exists $given [$inst getName]]} {
      puts "hold-error [$inst getName] has no functional class"
      exit 1
    }
    set path  [shortest_path $inst]
    set slack [expr {$path eq "" ? "" : [get_property $path slack]}]
    if {$path ne ""} { incr timed }
    add_to [dict get $given [$inst getName]] [area_of $inst] $slack
  }
  puts "hold-note $timed of [llength $buffers] hold buffers on a path that shift mode times"
}

# ----------------------------------------------------------------------------
# Result lines
# ----------------------------------------------------------------------------

set corner $::env(CHECK_CORNER)
puts [list hold-row $corner $mode [format %.3f $cell_area]]
dict for {class values} $totals {
  lassign $values count area worst
  puts [list hold-class $corner $mode $class $count [format %.3f $area] \
    [expr {$worst eq "" ? "" : [format %.3f $worst]}]]
}
dict for {key values} $groups {
  lassign $key class clocks units
  lassign $values count area worst
  puts [list hold-group $corner $mode $class $clocks $units $count [format %.3f $area] [format %.3f $worst]]
}
