#!/bin/sh
# ============================================================================
# check_floorplan.tcl: placed layout against floorplan and scan targets
# ============================================================================
# usage: scripts/check_floorplan.tcl DEF [SETTINGS] \
exec env CHECK_DEF="$1" CHECK_SETTINGS="${2:-flow/config.mk}" openroad -no_splash -exit "$0"

set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) \
                                                      : "$::env(FLOW_HOME)/platforms/asap7"}]
set failures 0

proc result {name ok detail} {
  puts [format "%-12s %-5s %s" $name [expr {$ok ? "pass" : "FAIL"}] $detail]
  if {!$ok} { incr ::failures }
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set target_utilization 53.0
set target_ratio       1.5
set target_chains      16
set halo               2.0
set tap_channel        [expr {14.0 + 2 * $halo}]
set m7_offset          0.016
set m7_period          0.192
set m7_width           0.032
set m7_spacing         0.032

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

set settings {}
set channel [open $::env(CHECK_SETTINGS)]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $channel

proc setting {name} {
  return [expr {[dict exists $::settings $name] ? [dict get $::settings $name] : "unset"}]
}

result settings [expr {[setting CORE_UTILIZATION] eq $target_utilization ||
                       [setting CORE_UTILIZATION] == $target_utilization}] \
  "CORE_UTILIZATION [setting CORE_UTILIZATION], target $target_utilization"
result settings [expr {[string is double [setting CORE_ASPECT_RATIO]] &&
                       abs([setting CORE_ASPECT_RATIO] * $target_ratio - 1.0) < 0.001}] \
  "CORE_ASPECT_RATIO [setting CORE_ASPECT_RATIO], target 2/3"
result settings [expr {[setting SCAN_CHAINS] eq $target_chains}] \
  "SCAN_CHAINS [setting SCAN_CHAINS], target $target_chains"
result settings [expr {[setting MIN_ROUTING_LAYER] eq "M2" && [setting MAX_ROUTING_LAYER] eq "M7"}] \
  "signal layers [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER], target M2 to M7"

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
foreach master {fakeregfile_128x64 fakeregfile_32x46 fakeram7_256x32 fakeram_256x64 fakeram_256x128} {
  read_lef $platform/lef/$master.lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
proc um {value} { return [expr {$value / double($::dbu)}] }

set macros {}
set cells  {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {![$master isFiller] && [$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP}} {
    lappend cells $inst
  }
}

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

set core_width  [um [$core dx]]
set core_height [um [$core dy]]
set ratio [expr {$core_width / $core_height}]
result outline [expr {abs($ratio / $target_ratio - 1.0) < 0.01}] \
  [format "core %.2f x %.2f um, ratio %.3f, target 1.5" $core_width $core_height $ratio]

set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set macro_area 0.0
foreach inst $macros {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]

# Placement adds repair buffers to the 53% of the floorplan, never takes away.
result utilization [expr {$utilization >= $target_utilization - 0.5 && $utilization <= $target_utilization + 10.0}] \
  [format "%.1f%% (cells %.0f um2, macros %.0f um2), floorplan target %.0f%%" \
    $utilization $cell_area $macro_area $target_utilization]

# ----------------------------------------------------------------------------
# Macros: count, halos and channels
# ----------------------------------------------------------------------------

result macros [expr {[llength $macros] == 17}] "[llength $macros] macros, target 17"

set bad_halo {}
foreach inst $cells {
  set box [$inst getBBox]
  foreach macro $macros {
    set mbox [$macro getBBox]
    if {[$box xMax] > [$mbox xMin] - $halo * $dbu && [$box xMin] < [$mbox xMax] + $halo * $dbu &&
        [$box yMax] > [$mbox yMin] - $halo * $dbu && [$box yMin] < [$mbox yMax] + $halo * $dbu} {
      lappend bad_halo "[$inst getName] at [$macro getName]"
    }
  }
}
result halos [expr {[llength $bad_halo] == 0}] \
  "[llength $bad_halo] cells within $halo um of a macro [lrange $bad_halo 0 2]"

# A gap beside a macro, to another macro or to the core edge, is zero or a
# channel whose rows are long enough to get taps.
proc gap_ok {gap} { return [expr {$gap < 0.01 || $gap >= $::tap_channel - 0.01}] }
set bad_gap {}
foreach macro $macros {
  set box [$macro getBBox]
  set left  [um [expr {[$box xMin] - [$core xMin]}]]
  set right [um [expr {[$core xMax] - [$box xMax]}]]
  foreach other $macros {
    if {$other eq $macro} { continue }
    set obox [$other getBBox]
    if {[$obox yMax] <= [$box yMin] || [$obox yMin] >= [$box yMax]} { continue }
    if {[$obox xMax] <= [$box xMin]} { set left  [expr {min($left,  [um [expr {[$box xMin] - [$obox xMax]}]])}] }
    if {[$obox xMin] >= [$box xMax]} { set right [expr {min($right, [um [expr {[$obox xMin] - [$box xMax]}]])}] }
  }
  foreach side {left right} {
    if {![gap_ok [set $side]]} { lappend bad_gap [format "%s %s %.2f um" [$macro getName] $side [set $side]] }
  }
}
result channels [expr {[llength $bad_gap] == 0}] \
  "[llength $bad_gap] gaps neither zero nor ${tap_channel} um [lrange $bad_gap 0 2]"

# ----------------------------------------------------------------------------
# Channel use
# ----------------------------------------------------------------------------

# A channel is the space between two macros that face each other across a
# gap, over the span they share. A channel that the placer leaves nearly
# empty (a region keeps other cells out) crowds the rest of the core, so each
# must hold at least half the core's average standard-cell density.
set channel_list {}
foreach macro $macros {
  set box [$macro getBBox]
  foreach other $macros {
    if {$other eq $macro} { continue }
    set obox [$other getBBox]
    if {[$obox xMin] >= [$box xMax] && [$obox yMin] < [$box yMax] && [$obox yMax] > [$box yMin]} {
      set blocked 0
      set x0 [$box xMax]
      set x1 [$obox xMin]
      set y0 [expr {max([$box yMin], [$obox yMin])}]
      set y1 [expr {min([$box yMax], [$obox yMax])}]
      foreach third $macros {
        set tbox [$third getBBox]
        if {[$tbox xMin] < $x1 && [$tbox xMax] > $x0 && [$tbox yMin] < $y1 && [$tbox yMax] > $y0} { set blocked 1 }
      }
      if {!$blocked && $x1 > $x0} { lappend channel_list [list $x0 $y0 $x1 $y1] }
    }
  }
}

# Pieces of one gap between two columns of macros, split where a column's
# stacked macros leave a sliver between them, make one channel.
set merged {}
foreach rect [lsort -integer -index 1 [lsort -unique $channel_list]] {
  lassign $rect x0 y0 x1 y1
  set joined 0
  for {set i 0} {$i < [llength $merged]} {incr i} {
    lassign [lindex $merged $i] mx0 my0 mx1 my1
    if {$mx0 == $x0 && $mx1 == $x1 && $y0 <= $my1 + 5 * $dbu} {
      lset merged $i [list $mx0 $my0 $mx1 [expr {max($my1, $y1)}]]
      set joined 1
      break
    }
  }
  if {!$joined} { lappend merged $rect }
}
set channel_list $merged

set free_area [expr {$core_width * $core_height - $macro_area}]
set average [expr {$cell_area / $free_area}]
set sparse {}
foreach rect $channel_list {
  lassign $rect x0 y0 x1 y1
  set inside 0.0
  foreach inst $cells {
    set box [$inst getBBox]
    set dx [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
    set dy [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
    if {$dx > 0 && $dy > 0} { set inside [expr {$inside + [um $dx] * [um $dy]}] }
  }
  set density [expr {$inside / ([um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]])}]
  puts [format "  channel x %7.2f to %7.2f, y %7.2f to %7.2f um: density %.2f, %.0f%% of average" \
    [um $x0] [um $x1] [um $y0] [um $y1] $density [expr {100.0 * $density / $average}]]
  if {$density < 0.5 * $average} {
    lappend sparse [format "x %.1f to %.1f at %.0f%%" [um $x0] [um $x1] [expr {100.0 * $density / $average}]]
  }
}
result channel-use [expr {[llength $channel_list] > 0 && [llength $sparse] == 0}] \
  [format "%d channels, %d below half the core average density %.2f %s" \
    [llength $channel_list] [llength $sparse] $average [lrange $sparse 0 2]]

# ----------------------------------------------------------------------------
# Macro orientation
# ----------------------------------------------------------------------------

# All pins are on the master's left edge: R0 and MX face west, MY and R180
# east. Most cells on the nets of this macro alone must lie on that side of
# its centre; nets shared with other macros (an address bus) are left out.
set bad_orient {}
foreach macro $macros {
  set orient [$macro getOrient]
  set faces [expr {$orient in {R0 MX} ? "west" : ($orient in {MY R180} ? "east" : "none")}]
  set box [$macro getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set west 0
  set east 0
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} { continue }
    set others {}
    set shared 0
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst eq $macro} { continue }
      if {[[$inst getMaster] isBlock]} { set shared 1; break }
      lappend others $inst
    }
    if {$shared} { continue }
    foreach inst $others {
      if {[lindex [$inst getLocation] 0] < $centre} { incr west } else { incr east }
    }
  }
  set logic [expr {$west + $east == 0 ? "none" : ($west > $east ? "west" : "east")}]
  if {$faces ne $logic} { lappend bad_orient "[$macro getName] $orient faces $faces, cells $west west $east east" }
}
result orientation [expr {[llength $bad_orient] == 0}] \
  "[llength $bad_orient] macros facing away from their logic [lrange $bad_orient 0 1]"

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

proc expected_side {name} {
  switch -glob -- $name {
    host_*   { return north }
    intake_* { return south }
    page_*   { return east }
    csr_*    -
    *_clk    -
    *_rst_n  -
    scan_*   { return west }
  }
  return any
}

set bad_pins {}
set unplaced 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} { continue }
  set want [expected_side [$bterm getName]]
  set box [$bterm getBBox]
  if {$box eq "NULL" || [$box dx] == 0} { incr unplaced; continue }
  set side other
  if {[$box yMax] >= [$die yMax]} { set side north }
  if {[$box yMin] <= [$die yMin]} { set side south }
  if {[$box xMax] >= [$die xMax]} { set side east }
  if {[$box xMin] <= [$die xMin]} { set side west }
  if {$want ne "any" && $want ne $side} { lappend bad_pins "[$bterm getName] on $side, not $want" }
}
result pins [expr {[llength $bad_pins] == 0 && $unplaced == 0}] \
  "[llength $bad_pins] pins on the wrong edge, $unplaced unplaced [lrange $bad_pins 0 2]"

# ----------------------------------------------------------------------------
# Reserved M7 tracks
# ----------------------------------------------------------------------------

set m7 [[ord::get_db_tech] findLayer M7]
proc reserved_index {x} { return [expr {round(($x - $::m7_offset) / $::m7_period)}] }

# every reserved track carries a blockage over the whole die height
set covered {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $m7} { continue }
  set centre [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set index [reserved_index $centre]
  if {abs($centre - ($m7_offset + $index * $m7_period)) < 0.001 &&
      [um [$box getDX]] >= $m7_width - 0.001 && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    dict set covered $index 1
  }
}
set tracks [expr {int(floor(([um [$die xMax]] - $m7_offset) / $m7_period)) + 1}]
result blockages [expr {[dict size $covered] == $tracks}] \
  "[dict size $covered] of $tracks reserved M7 tracks blocked"

# no shape of any net on a reserved track or within spacing of it
proc near_reserved {xmin xmax} {
  set xmin [um $xmin]
  set xmax [um $xmax]
  set index [reserved_index [expr {($xmin + $xmax) / 2}]]
  foreach track [list [expr {$index - 1}] $index [expr {$index + 1}]] {
    set centre [expr {$::m7_offset + $track * $::m7_period}]
    set keep_left  [expr {$centre - $::m7_width / 2 - $::m7_spacing + 0.0005}]
    set keep_right [expr {$centre + $::m7_width / 2 + $::m7_spacing - 0.0005}]
    if {$xmax > $keep_left && $xmin < $keep_right} { return 1 }
  }
  return 0
}
# Routed signal segments are read from the DEF text, since the database
# gives Tcl no walk over wires: a list of layer, lowest x and highest x.
proc signal_segments {file} {
  set segments {}
  set channel [open $file]
  set in_nets 0
  set layer {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^NETS } $line]} { set in_nets 1; continue }
    if {[regexp {^END NETS} $line]} { break }
    if {!$in_nets} { continue }
    if {[regexp {(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)(.*)$} $line -> layer rest]} {
      # a patch is a point and RECT ( dx1 dy1 dx2 dy2 ) around it
      if {[regexp {\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+RECT\s+\(\s*(-?\d+)\s+\S+\s+(-?\d+)\s+\S+\s*\)} $rest -> x y left right]} {
        lappend segments [list $layer [expr {$x + $left}] [expr {$x + $right}] patch]
        continue
      }
      set last_x {}
      foreach {match x y} [regexp -all -inline {\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)} $rest] {
        if {$x eq "*"} { set x $last_x }
        if {$last_x ne {}} {
          lappend segments [list $layer [expr {min($x, $last_x)}] [expr {max($x, $last_x)}] path]
        }
        set last_x $x
      }
    }
  }
  close $channel
  return $segments
}
set segments [signal_segments $::env(CHECK_DEF)]

set bad_m7 0
set m7_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        if {[$box getTechLayer] ne $m7} { continue }
        incr m7_shapes
        if {[near_reserved [$box xMin] [$box xMax]]} { incr bad_m7 }
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} { set via [$box getTechVia] }
      lassign [$box getViaXY] via_x via_y
      foreach part [$via getBoxes] {
        if {[$part getTechLayer] ne $m7} { continue }
        incr m7_shapes
        if {[near_reserved [expr {$via_x + [$part xMin]}] [expr {$via_x + [$part xMax]}]]} { incr bad_m7 }
      }
    }
  }
}
foreach segment $segments {
  lassign $segment layer xmin xmax kind
  if {$layer ne "M7"} { continue }
  incr m7_shapes
  if {$kind eq "path"} {
    set xmin [expr {$xmin - $m7_width / 2 * $dbu}]
    set xmax [expr {$xmax + $m7_width / 2 * $dbu}]
  }
  if {[near_reserved $xmin $xmax]} { incr bad_m7 }
}
result tracks [expr {$bad_m7 == 0}] "$bad_m7 of $m7_shapes M7 shapes on or beside a reserved track"

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

# M8 and M9 carry supplies only; signals stay on M2 to M7
set bad_layer 0
foreach segment $segments {
  if {[lindex $segment 0] in {M1 M8 M9}} { incr bad_layer }
}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} { continue }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] in {M1 M8 M9}} { incr bad_layer }
    }
  }
}
result layers [expr {$bad_layer == 0}] "$bad_layer signal shapes or pins on M1, M8 or M9"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# the first cell that is not a buffer, inverter or clock gate behind a clock pin
proc clock_source {net} {
  while {$net ne "NULL"} {
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} { return [$net getName] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [$inst getName]
    }
  }
  return none
}

# the next scan input on a net, through buffers and inverters that repair
# put on it
proc scan_load {net} {
  set frontier [list $net]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set pin [[$iterm getMTerm] getName]
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {$pin eq "SI" || ($pin eq "D" && [string match DLL* $master])} { return $iterm }
        if {[regexp {^(BUF|INV|HB)} $master]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
          }
        }
      }
    }
    set frontier $next
  }
  return NULL
}

# the net that a scan output reaches, through buffers and inverters
proc reaches_port {net port} {
  set frontier [list $net]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach bterm [$net getBTerms] {
        if {$bterm eq $port} { return 1 }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
          }
        }
      }
    }
    set frontier $next
  }
  return 0
}

set lengths {}
set bad_chain {}
set lockups 0
set seen {}
for {set chain 0} {$chain < $target_chains} {incr chain} {
  set bterm [$block findBTerm scan_in\[$chain\]]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend bad_chain "scan_in\[$chain\] missing"
    continue
  }
  set net [$bterm getNet]
  set flops 0
  set domain {}
  set after_lockup 0
  set last NULL
  while {1} {
    set next [scan_load $net]
    if {$next eq "NULL"} { break }
    set inst [$next getInst]
    if {[dict exists $seen [$inst getName]]} { lappend bad_chain "chain $chain loops"; break }
    dict set seen [$inst getName] 1
    if {[string match DLL* [[$inst getMaster] getName]]} {
      incr lockups
      set after_lockup 1
      set net [[$inst findITerm Q] getNet]
      continue
    }
    set source [clock_source [[$inst findITerm CLK] getNet]]
    if {$domain ne {} && $source ne $domain && !$after_lockup} {
      lappend bad_chain "chain $chain changes domain at [$inst getName] without a lockup latch"
    }
    set domain $source
    set after_lockup 0
    incr flops
    set last $inst
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} { break }
  }
  set out [$block findBTerm scan_out\[$chain\]]
  if {$out eq "NULL" || $net eq "NULL" || ![reaches_port $net $out]} {
    lappend bad_chain "chain $chain does not reach scan_out\[$chain\]"
  }
  if {$last ne "NULL"} {
    set driver [driver_iterm [[$last findITerm D] getNet]]
    if {$driver ne "NULL" && [[$driver getInst] findITerm CLK] ne "NULL" &&
        [clock_source [[[$driver getInst] findITerm CLK] getNet]] ne $domain} {
      lappend bad_chain "chain $chain ends on the synchronizer stage [$last getName]"
    }
  }
  lappend lengths $flops
}
set shortest [expr {[llength $lengths] ? [tcl::mathfunc::min {*}$lengths] : 0}]
set longest  [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
result chains [expr {[llength $lengths] == $target_chains && [llength $bad_chain] == 0 && $shortest > 0}] \
  "[llength $lengths] chains, $lockups lockup latches [lrange $bad_chain 0 2]"
result balance [expr {$longest > 0 && ($longest - $shortest) <= 0.05 * $longest}] \
  "chain lengths $shortest to $longest flops, within 5%"

set unchained 0
foreach inst $cells {
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $seen [$inst getName]]} { incr unchained }
}
result coverage [expr {$unchained == 0}] "$unchained scan flops on no chain"

puts [expr {$failures ? "floorplan check: $failures failed" : "floorplan check: all passed"}]
exit [expr {$failures ? 1 : 0}]
