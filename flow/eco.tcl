# ============================================================================
# eco.tcl: functional ECO on the routed layout
# ============================================================================

# No stage of the build since release 2.2, which is laid out anew; the ECO
# of release 2.1 runs it at commit f67b4dd.

set results $::env(RESULTS_DIR)
set block   [ord::get_db_block]
set prefix  $::env(ECO_PREFIX)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# ----------------------------------------------------------------------------
# Start layout
# ----------------------------------------------------------------------------

# Every cell of the start stays where it is, and repair may neither resize
# nor remove one: it can only add buffers on their nets.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  return [lsort $pins]
}

set start_pins [dict create]
foreach net [$block getNets] {
  dict set start_pins [$net getName] [net_pins $net]
}

remove_fillers
set start_insts {}
set start_places [dict create]
foreach inst [$block getInsts] {
  lappend start_insts $inst
  dict set start_places $inst [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
foreach inst $start_insts { $inst setDoNotTouch 1 }

# Repair makes room for a buffer by shifting its neighbours, and the
# detailed placer moves whatever is not locked, so the start cells stay
# locked until the fill.
set start_status [dict create]
foreach inst $start_insts {
  dict set start_status $inst [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}

# Counts the start cells that moved, turned or changed size since the start.
proc start_changes {step} {
  set changed {}
  dict for {inst place} $::start_places {
    if {[list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]] ne $place} {
      lappend changed [$inst getName]
    }
  }
  puts "eco: after $step, [llength $changed] start cells changed [lrange $changed 0 4]"
  return [llength $changed]
}
puts "eco: start has [llength $start_insts] cells and [dict size $start_pins] nets, fill removed"

global_route -start_incremental

# ----------------------------------------------------------------------------
# Cones of the changed registers
# ----------------------------------------------------------------------------

# eco_cells and eco_registers, written by scripts/eco_cones.py from the new
# synthesis
source $::env(ECO_CONES)

# The database keeps the brackets of a flat name escaped.
proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
  if {$inst eq "NULL"} { error "eco: $name is not in the layout" }
  return $inst
}

proc endpoint_net {endpoint} {
  set block [ord::get_db_block]
  lassign $endpoint kind name pin
  switch $kind {
    new {
      set net [$block findNet $name]
      if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
    }
    pin {
      set net [[[find_inst $name] findITerm $pin] getNet]
    }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} { error "eco: port $name is not in the layout" }
      set net [$bterm getNet]
    }
  }
  if {$net eq "NULL"} { error "eco: $endpoint has no net" }
  return $net
}

set db [ord::get_db]
set new_insts {}
foreach cell $eco_cells {
  lassign $cell name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  foreach {pin endpoint} $pins {
    [$inst findITerm $pin] connect [endpoint_net $endpoint]
  }
  lappend new_insts $inst
}

set old_d_nets {}
foreach register $eco_registers {
  lassign $register name pin endpoint
  set inst [find_inst $name]
  set iterm [$inst findITerm $pin]
  lappend old_d_nets [$iterm getNet]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect [endpoint_net $endpoint]
  $inst setDoNotTouch 1
}
puts "eco: [llength $new_insts] cells added for [llength $eco_registers] registers"

# The old cones stay in place. Each gate that now drives nothing is left
# where it was, because no cell of the start may be removed.
set dead 0
foreach net $old_d_nets {
  if {[llength [$net getITerms]] == 1} { incr dead }
}
puts "eco: $dead old D nets left with their driver alone"

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------

# Each new cell starts at the mean of the cells that share its nets, which a
# few passes carry through cells that meet only other new cells.
set eco_names [dict create]
foreach inst $new_insts { dict set eco_names [$inst getName] 1 }
set anchor_x 0
set anchor_y 0
foreach register $eco_registers {
  lassign [[find_inst [lindex $register 0]] getLocation] x y
  incr anchor_x $x
  incr anchor_y $y
}
set anchor_x [expr {$anchor_x / [llength $eco_registers]}]
set anchor_y [expr {$anchor_y / [llength $eco_registers]}]
foreach inst $new_insts { $inst setLocation $anchor_x $anchor_y }

for {set pass 0} {$pass < 8} {incr pass} {
  foreach inst $new_insts {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} { continue }
        lassign [$neighbour getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]
    }
  }
}

# Incremental global placement spreads the new cells among the locked ones
# at the flow's density. Left at their starting points, the detailed placer
# packed them into the nearest free sites, and global routing overflowed by
# 727 tracks there.
foreach inst $new_insts { $inst setPlacementStatus PLACED }
global_placement -incremental -density $::env(PLACE_DENSITY)
detailed_placement
start_changes "placing the cones"
global_route -end_incremental

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Repair may buffer only the nets that the ECO made or gave new loads. The
# paths of the start kept their signed-off timing, and the margins below are
# the flow's own.
set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} { continue }
  set name [$net getName]
  if {[dict exists $start_pins $name] && [dict get $start_pins $name] eq [net_pins $net]} {
    $net setDoNotTouch 1
  } else {
    incr touched
  }
}
puts "eco: $touched nets open to repair"

estimate_parasitics -global_routing
puts "eco: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

global_route -start_incremental
set hold_margin  [expr {[info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : 20}]
set setup_margin [expr {[info exists ::env(SETUP_SLACK_MARGIN)] ? $::env(SETUP_SLACK_MARGIN) : 0}]
if {[info exists ::env(ECO_SETUP_MARGIN)]} { set setup_margin $::env(ECO_SETUP_MARGIN) }
repair_design
start_changes "repair_design"
repair_setup_and_hold $setup_margin $hold_margin
start_changes "functional repair"
puts "eco: after functional repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# The shift pass comes last, as in the routing stage, since the functional
# constraints are not read again in this session.
set shift_margin [expr {[info exists ::env(SHIFT_HOLD_MARGIN)] ? $::env(SHIFT_HOLD_MARGIN) : 5}]
repair_shift_hold $shift_margin -global_routing
start_changes "shift repair"
detailed_placement
start_changes "placing the repair"
global_route -end_incremental

# ----------------------------------------------------------------------------
# Incremental detailed routing
# ----------------------------------------------------------------------------

# Wires are taken off every net whose pins changed, so the router routes
# those nets again and leaves the rest.
set rerouted {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} { continue }
  set name [$net getName]
  if {[dict exists $start_pins $name] && [dict get $start_pins $name] eq [net_pins $net]} { continue }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  lappend rerouted $name
}
puts "eco: [llength $rerouted] nets to route"
set channel [open $results/rerouted_nets.txt w]
puts $channel [join [lsort $rerouted] "\n"]
close $channel

detailed_route -output_drc $results/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
start_changes "routing"

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

set fillers {}
foreach vt $vt_all {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_[dict get $vt_tag $vt]
  }
}
dict for {inst status} $start_status { $inst setPlacementStatus $status }
filler_placement $fillers
global_connect
check_placement
if {[start_changes "fill"] > 0} { error "eco: cells of the start changed" }
