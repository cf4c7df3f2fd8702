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
# Clock gates
# ----------------------------------------------------------------------------

# The RTL's gates are ICGx1 at RVT, whose slow edge costs two tree levels
# below each gate; a third of the core_clk registers are gated, and the
# whole tree is balanced to them. Each gate is taken to ICGx4 at LVT, the
# same function, so that it drives the root of its own branch at once.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICGx1_* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr gates
  }
}
puts "clock gates: $gates to [$gate_master getName]"

# ----------------------------------------------------------------------------
# Trunks to the middle
# ----------------------------------------------------------------------------

# Each clock with many registers is carried from its select to the middle of
# its registers by one buffer there, and the tree branches from that buffer.
set trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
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
                       {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}}]
unset_dont_use $cts_buffers
clock_tree_synthesis -root_buf [lindex $cts_buffers end] -buf_list $cts_buffers \
  -sink_clustering_enable {*}$cts_args
foreach root [dict keys $roots] {
  set trunk [$block findInst ${root}_trunk]
  if {$trunk ne "NULL"} { puts "trunk: [$trunk getName] kept at [$trunk getLocation]" }
}

# ----------------------------------------------------------------------------
# Clock ports and the tops of the trees
# ----------------------------------------------------------------------------

# The tree builder buffers each clock port net in two levels, though the
# select sits 2 um from its pin, which cost every register 56 ps at SS. The
# buffers go again, and a single buffer at the pin drives the select, because
# every switching port needs a buffer of its own.
proc buffer_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend found [$iterm getInst]
    }
  }
  return $found
}

set port_buffer BUFx4_ASAP7_75t_L
set port_buffers {}
set selects {}
foreach port {core_clk hif_clk prq_clk reg_clk} {
  set net [[$block findBTerm $port] getNet]
  set removed 0
  while {[llength [set buffers [buffer_loads $net]]]} {
    foreach buffer $buffers {
      set out [[$buffer findITerm Y] getNet]
      foreach iterm [$out getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
          $iterm connect $net
        }
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $out
      incr removed
    }
  }
  set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set location [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}] \
                     [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]]
  insert_buffer -net [$net getName] -buffer_cell $port_buffer \
    -buffer_name ${port}_port_buffer -net_name ${port}_port -location $location
  set buffer [lindex [buffer_loads $net] 0]
  lappend selects $buffer
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend selects [$iterm getInst] }
  }
  lappend port_buffers $buffer
  puts "clock port: $port, $removed buffers removed, [$buffer getName] at the pin"
}

# The select and the first three buffer levels below it are common to nearly
# every register of a tree, so they are taken to SLVT: insertion delay falls
# and skew stays. That is about 30 cells in 60,000.
proc to_slvt {inst} {
  set name [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_(L|R)$} $name {_ASAP7_75t_SL} fast]} {
    set master [[ord::get_db] findMaster $fast]
    if {$master ne "NULL"} {
      $inst swapMaster $master
      return 1
    }
  }
  return 0
}

set fast_cells 0
foreach select [lsort -unique $selects] {
  incr fast_cells [to_slvt $select]
  set level [list [[$select findITerm Y] getNet]]
  for {set depth 1} {$depth <= 3} {incr depth} {
    set next {}
    foreach net $level {
      foreach buffer [buffer_loads $net] {
        incr fast_cells [to_slvt $buffer]
        lappend next [[$buffer findITerm Y] getNet]
      }
    }
    set level $next
  }
}
puts "tree tops: $fast_cells cells to SLVT"

# repair leaves the port buffers as they are
foreach buffer $port_buffers { set_dont_touch [$buffer getName] }

# ----------------------------------------------------------------------------
# SRAM clock pins onto their trees
# ----------------------------------------------------------------------------

proc tree_depth {net} {
  set depth 0
  while {1} {
    set driver [driver_iterm $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
      return $depth
    }
    incr depth
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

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
  dict lappend leaves [tree_root $net] [list $net $x $y [tree_depth $net]]
}

# Each SRAM clock pin gets a buffer of its own beside the macro, fed from the
# net that feeds the nearest leaf, so that it is clocked with that leaf and
# slightly ahead of its registers. Hung on the leaf itself, the macro's pin
# and wire slowed the leaf and every clock gate on it by up to 60 ps.
set sram_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set sram_buffers 0
foreach entry $sram_clocks {
  lassign $entry iterm root
  set pin_box [$iterm getBBox]
  set macro_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set macro_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best NULL
  set best_cost 1e30
  set best_distance 0
  if {[dict exists $leaves $root]} {
    set deepest [tcl::mathfunc::max {*}[lmap leaf [dict get $leaves $root] { lindex $leaf 3 }]]
    foreach leaf [dict get $leaves $root] {
      lassign $leaf net x y depth
      # a leaf that hangs higher in the tree counts 20 um further per level
      set distance [expr {abs($x - $macro_x) + abs($y - $macro_y)}]
      set cost [expr {$distance + ($deepest - $depth) * 20 * $dbu}]
      if {$cost < $best_cost} {
        set best $net
        set best_cost $cost
        set best_distance $distance
      }
    }
  }
  if {$best eq "NULL"} {
    $iterm connect [$block findNet $root]
    puts "sram clock: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on its root, no leaf found"
    continue
  }

  set feed [[[[driver_iterm $best] getInst] findITerm A] getNet]
  set buffer [odb::dbInst_create $block $sram_master clkbuf_sram_$sram_buffers]
  set net [odb::dbNet_create $block clknet_sram_$sram_buffers]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $macro_x $macro_y
  $buffer setPlacementStatus PLACED
  incr sram_buffers
  puts [format "sram clock: %s/%s beside the leaf %s, %.1f um away" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best getName] [expr {$best_distance / double($dbu)}]]
}
detailed_placement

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
# HOLD_SLACK_MARGIN (flow/config.mk) allows for what extraction adds.
set hold_margin [expr {[info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : 20}]
set setup_margin [expr {[info exists ::env(SETUP_SLACK_MARGIN)] ? $::env(SETUP_SLACK_MARGIN) : 0}]
repair_setup_and_hold $setup_margin $hold_margin

report_worst_slack -max
report_worst_slack -min
report_tns

# hold in shift mode, after the functional repair
set shift_margin [expr {[info exists ::env(SHIFT_HOLD_MARGIN)] ? $::env(SHIFT_HOLD_MARGIN) : 5}]
repair_shift_hold $shift_margin -placement
detailed_placement
check_placement -verbose
