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
# round two macros. Each way's read registers are held to its own channel,
# level with the read pins of their macros, which sit low on each macro.
# The read data of ways 0 and 1 then crosses the two data columns to the
# select logic. In a box of 8 um it overflowed the M6 tracks over them, so
# the data words take the whole height of the read pins (18 um). The tag
# words cross only the two tag columns and keep 8 um, because the placer
# keeps other cells out of a region.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc find_ram {kind way} {
  set inst [[ord::get_db_block] findInst "u_lookup.g_${kind}\\\[$way\\\].u_ram.u_ram"]
  if {$inst eq "NULL"} { error "place: $kind SRAM of way $way not found" }
  return $inst
}

proc read_pins {inst} {
  set low  1e12
  set high -1e12
  foreach iterm [$inst getITerms] {
    if {![string match rd_out* [[$iterm getMTerm] getName]]} { continue }
    set box [$iterm getBBox]
    set low  [expr {min($low, [$box yMin])}]
    set high [expr {max($high, [$box yMax])}]
  }
  return [list $low $high]
}

proc hold_to_box {name x0 y0 x1 y1 patterns} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    set plain [string map {"\\" ""} [$inst getName]]
    foreach pattern $patterns {
      if {[string first $pattern $plain] == 0} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  puts "place: $members registers of $name held to x [expr {$x0 / double($::dbu)}] to [expr {$x1 / double($::dbu)}],\
    y [expr {$y0 / double($::dbu)}] to [expr {$y1 / double($::dbu)}] um"
}

set tag_half [expr {4 * $dbu}]
foreach pair {0 2} {
  set other [expr {$pair + 1}]
  foreach kind {data tag} register {s6_data_word s5_tag_word} {
    set left  [find_ram $kind $pair]
    set right [find_ram $kind $other]
    lassign [read_pins $left] y0 y1
    if {$kind eq "tag"} {
      set middle [expr {($y0 + $y1) / 2}]
      set y0 [expr {$middle - $tag_half}]
      set y1 [expr {$middle + $tag_half}]
    }
    hold_to_box ${kind}_words_$pair [[$left getBBox] xMax] $y0 [[$right getBBox] xMin] $y1 \
      [list "u_lookup.$register\[$pair\]" "u_lookup.$register\[$other\]"]
  }
}

# ----------------------------------------------------------------------------
# Timing and routability driven placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $density

# spare gates for metal-only changes, placed among the logic
source $::env(FLOW_DIR)/spares.tcl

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
