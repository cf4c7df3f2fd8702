# ============================================================================
# place.tcl: global placement, scan order, repair and legalization
# ============================================================================

set density [expr {[info exists ::env(PLACE_DENSITY)] ? $::env(PLACE_DENSITY) : 0.50}]

# ----------------------------------------------------------------------------
# Lookup ways
# ----------------------------------------------------------------------------

# Ways 0 and 1 face the channel between their columns, and ways 2 and 3
# theirs. The compare and select logic that all four share pulls the read
# registers of way 2 into the first channel, so its read data would run
# round two macros. Each way's read registers are held to its own channel.
proc way_channel {way} {
  set block [ord::get_db_block]
  set left  [$block findInst "u_lookup.g_data\\\[[expr {$way & 2}]\\\].u_ram.u_ram"]
  set right [$block findInst "u_lookup.g_data\\\[[expr {($way & 2) + 1}]\\\].u_ram.u_ram"]
  if {$left eq "NULL" || $right eq "NULL"} {
    error "place: data SRAMs of way $way not found"
  }
  # a box of 12 um about the top of the data SRAMs, between data and tag
  # pins; the placer keeps other cells out of a region, so it stays small
  set middle [[$left getBBox] yMax]
  set half   [expr {6 * [$block getDbUnitsPerMicron]}]
  return [list [[$left getBBox] xMax] [expr {$middle - $half}] [[$right getBBox] xMin] [expr {$middle + $half}]]
}

set block [ord::get_db_block]
foreach pair {0 2} {
  lassign [way_channel $pair] x0 y0 x1 y1
  set region [odb::dbRegion_create $block lookup_ways_$pair]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region lookup_ways_$pair]
  set members 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach way [list $pair [expr {$pair + 1}]] {
      set plain [string map {"\\" ""} $name]
      if {[string first "u_lookup.s5_tag_word\[$way\]" $plain] == 0 ||
          [string first "u_lookup.s6_data_word\[$way\]" $plain] == 0} {
        $group addInst $inst
        incr members
      }
    }
  }
  puts "place: [expr {$members}] read registers of ways $pair and [expr {$pair + 1}] held to x [expr {$x0 / 1000.0}] to [expr {$x1 / 1000.0}] um"
}

# ----------------------------------------------------------------------------
# Timing and routability driven placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $density

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Chains are ordered on the final placement: scan wires stay short, and a
# flop and its successor tend to share a clock leaf, which spares hold cells.
source $::env(FLOW_DIR)/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Every port that switches gets a buffer of its own. buffer_ports leaves out
# the clocks, whose buffers the clock tree step places, and the inputs held
# by case analysis in functional mode (scan_mode, scan_clk, scan_en and
# scan_in), which switch in shift mode and get theirs here.
set port_buffer BUFx4_ASAP7_75t_L
buffer_ports -inputs -outputs -buffer_cell $port_buffer

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set held_inputs 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clock_ports} { continue }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] == 0} { continue }
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} { continue }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set location [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}] \
                     [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]]
  set name [string map {[ _ ] {}} [$bterm getName]]
  insert_buffer -net [$net getName] -buffer_cell $port_buffer \
    -buffer_name ${name}_port_buffer -net_name ${name}_port -location $location
  incr held_inputs
}
foreach inst [$block getInsts] {
  if {[string match *_port_buffer* [$inst getName]]} { set_dont_touch [$inst getName] }
}
puts "port buffers: $held_inputs inputs under case analysis buffered"

# the lockup latches and port buffers are new cells: tie their supplies to the grid
global_connect

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

# repair_design also builds the buffer tree of scan_en
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -format full_clock_expanded -digits 1

source $::env(FLOW_DIR)/place_checks.tcl
