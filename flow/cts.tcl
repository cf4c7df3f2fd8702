# ============================================================================
# cts.tcl: clock trees, SRAM clock pins and timing repair
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# the net at the top of the buffers and inverters that drive a clock net
proc tree_root {net} {
  while {1} {
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} { return [$net getName] }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} { return [$net getName] }
    set net [[$inst findITerm A] getNet]
  }
}

# ----------------------------------------------------------------------------
# SRAM clock pins off the trees
# ----------------------------------------------------------------------------

# The tree builder would put all 19 SRAM clock pins on one macro tree, clocked
# far from their flops. They leave the tree while it is built and hang on the
# nearest leaf of their own clock after, so that each is clocked with the
# registers around it.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" &&
        [[$iterm getMTerm] getName] ni {clk wclk rclk}} { continue }
    if {[$iterm getNet] eq "NULL"} { continue }
    lappend sram_clocks [list $iterm [tree_root [$iterm getNet]]]
    $iterm disconnect
  }
}

# ----------------------------------------------------------------------------
# Trunks to the middle
# ----------------------------------------------------------------------------

# Each clock with many registers is carried from its select to the middle of
# its registers by one buffer there, and the tree branches from that buffer.
set trunk_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set roots {}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [[$inst getMaster] isBlock]} { continue }
  dict lappend roots [tree_root [$clock getNet]] $inst
}
foreach root [dict keys $roots] {
  set sinks [dict get $roots $root]
  if {[llength $sinks] < 1000} { continue }
  set net [$block findNet $root]
  set x 0.0
  set y 0.0
  foreach inst $sinks {
    lassign [$inst getLocation] sx sy
    set x [expr {$x + $sx}]
    set y [expr {$y + $sy}]
  }
  set trunk [odb::dbInst_create $block $trunk_master ${root}_trunk]
  set branch [odb::dbNet_create $block ${root}_branch]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $branch
    }
  }
  [$trunk findITerm A] connect $net
  [$trunk findITerm Y] connect $branch
  $trunk setLocation [expr {round($x / [llength $sinks])}] [expr {round($y / [llength $sinks])}]
  $trunk setPlacementStatus PLACED
  puts "trunk: $root, [llength $sinks] registers, buffer at [$trunk getLocation]"
}
detailed_placement

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# Clock wires are estimated on M5, which the trees use, and not at the
# platform's average of all layers.
set_wire_rc -clock -layer M5

# CTS_ARGS carries the router's own options (skew bound and the like).
# CTS_BUF_LIST may take the tree to another flavour; its last cell is the root.
set cts_args [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : {}}]
set cts_buffers [expr {[info exists ::env(CTS_BUF_LIST)] ? $::env(CTS_BUF_LIST) :
                       {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}}]
unset_dont_use $cts_buffers
clock_tree_synthesis -root_buf [lindex $cts_buffers end] -buf_list $cts_buffers \
  -sink_clustering_enable {*}$cts_args
foreach root [dict keys $roots] {
  set trunk [$block findInst ${root}_trunk]
  if {$trunk ne "NULL"} { puts "trunk: [$trunk getName] kept at [$trunk getLocation]" }
}

# ----------------------------------------------------------------------------
# SRAM clock pins onto their trees
# ----------------------------------------------------------------------------

set leaves {}
foreach net [$block getNets] {
  set driver [driver_iterm $net]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { continue }
  set registers 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} { incr registers }
  }
  if {$registers == 0} { continue }
  lassign [[$driver getInst] getLocation] x y
  dict lappend leaves [tree_root $net] [list $net $x $y]
}

foreach entry $sram_clocks {
  lassign $entry iterm root
  set pin_box [$iterm getBBox]
  set macro_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set macro_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best NULL
  set best_distance 1e30
  if {[dict exists $leaves $root]} {
    foreach leaf [dict get $leaves $root] {
      lassign $leaf net x y
      set distance [expr {abs($x - $macro_x) + abs($y - $macro_y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq "NULL"} { set best [$block findNet $root] }

  $iterm connect $best
  puts [format "sram clock: %s/%s on %s, %.1f um away" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best getName] [expr {$best_distance / double($dbu)}]]
}

# ----------------------------------------------------------------------------
# Constraints behind the tree
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_skew
report_clock_latency

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# New hold buffers are renamed by class (hold_sram_, hold_scan_, hold_cross_,
# hold_local_) by name_hold_buffers in setup.tcl, which follows each buffer's
# loads to an SRAM pin or scan input, or else compares the clocks of the
# shortest path through it. The hold report sums area by these prefixes.
repair_design
set before [instance_names]
# Extraction after detailed routing read hold up to 24 ps worse than the
# estimates, so repair aims 10 ps past zero.
set hold_margin [expr {[info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : 10}]
repair_timing -setup -hold -hold_margin $hold_margin
name_hold_buffers $before
detailed_placement
check_placement -verbose

report_worst_slack -max
report_worst_slack -min
report_tns
