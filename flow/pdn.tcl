# ============================================================================
# pdn.tcl: power grid and the reserved M7 tracks
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]

proc um {value} { return [expr {round($value * $::dbu)}] }
proc phase {value period} { return [expr {$value - floor($value / $period) * $period}] }

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# M7 keeps one track in three for the top, so the grid has no M7 strap. The
# M5 straps reach M8 through single columns of cuts whose M7 landing sits on
# a free track: each strap centre is 0.080 um past a reserved track, and the
# pair spacing and pitch are whole periods of 0.192 um. The offset of
# add_pdn_stripe counts from the core edge to the strap centre.
set m7_period   0.192
set m7_free     0.080
set m5_width    0.120
set m5_spacing  0.072
set m5_pitch    [expr {28 * $m7_period}]
set m5_offset   [phase [expr {$m7_free - $core_x0}] $m7_period]
set m5_offset   [expr {$m5_offset + 8 * $m7_period}]

# M6 straps as in the platform; M8 straps sit between M6 pairs, so that the
# M6 pads of the M5 to M8 stacks never meet an M6 strap of the other net.
# M8 stays under 1 um wide, where the spacing rule would double. A pair in
# every gap between M6 pairs feeds the M5 straps every 5.4 um: with one in
# two gaps, the east crossing SRAMs drew their 3 mW down 10 um of 0.12 um M5.
set m6_width    0.288
set m6_spacing  0.096
set m6_pitch    5.4
set m6_offset   0.513
set m8_width    0.8
set m8_spacing  0.6
set m8_pitch    $m6_pitch
set m8_offset   [expr {$m6_offset + 2 * $m6_width + $m6_spacing + 1.1}]
set m9_width    1.6
set m9_spacing  1.0
set m9_pitch    [expr {112 * $m7_period}]
set m9_offset   5.0

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing \
  -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing \
  -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing \
  -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing \
  -pitch $m9_pitch -offset $m9_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Under the 0.8 um M8 strap a full stack leaves M6 pads 0.774 um tall, past
# the deck's 0.64 um limit across that horizontal layer (M6.W.2), so the
# stack keeps to six rows of cuts.
add_pdn_connect -grid core -layers {M5 M8} -max_columns 1 -max_rows 6 -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------

# The core straps cross the macros, whose supply pins are M4 stripes, so the
# macro grid of a wide macro only adds the M4 to M5 vias.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}

# A macro narrower than two strap pitches meets one pair of core straps at
# most, and its current then runs the length of its thin M4 stripes. Each
# gets M5 straps of its own, a pair every 0.96 um on the same 0.192 um
# period, tied to its stripes and up to M8. Its grid takes the core's M6
# straps off the macro, so the current comes down the stacks under the M8
# straps alone, and a pair every 1.536 um left the east crossing SRAM 0.2%
# over the limit on VDD. The offset counts from the macro's west edge to
# the centre of its first strap.
set narrow_macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getWidth] < [um [expr {2 * $m5_pitch}]]} { lappend narrow_macros $inst }
}
set macro_m5_pitch [expr {5 * $m7_period}]
foreach inst $narrow_macros {
  set name   [$inst getName]
  set grid   macro_[$inst getId]
  set west   [expr {[[$inst getBBox] xMin] / double($dbu)}]
  set offset [expr {[phase [expr {$m7_free - $west}] $m7_period] + $m7_period}]
  define_pdn_grid -name $grid -voltage_domains CORE -macro \
    -instances [list "^[regsub -all {[^A-Za-z0-9_]} $name .]\$"] -halo {2.0 2.0 2.0 2.0}
  add_pdn_stripe -grid $grid -layer M5 -width $m5_width -spacing $m5_spacing \
    -pitch $macro_m5_pitch -offset $offset
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
  add_pdn_connect -grid $grid -layers {M5 M8} -max_columns 1 -max_rows 6 -cut_pitch {0.08 0.08}
}

pdngen

# ----------------------------------------------------------------------------
# Reserved M7 tracks
# ----------------------------------------------------------------------------

# One M7 track in three belongs to the top. Each is a routing blockage of
# one wire width across the whole die, so no shape of the block lands on it.
# They follow pdngen, which drops any via stack that meets a blockage; the
# strap alignment above already keeps the M7 landings off these tracks.
set m7        [[ord::get_db_tech] findLayer M7]
set die       [$block getDieArea]
set m7_pitch  0.064
set m7_offset 0.016
set m7_width  0.032
for {set x [expr {$m7_offset}]} {[um $x] < [$die xMax]} {set x [expr {$x + 3 * $m7_pitch}]} {
  odb::dbObstruction_create $block $m7 \
    [um [expr {$x - $m7_width / 2}]] 0 [um [expr {$x + $m7_width / 2}]] [$die yMax]
}
