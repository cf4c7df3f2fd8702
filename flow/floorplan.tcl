# ============================================================================
# floorplan.tcl: outline, macros, taps and pins
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc snap {value grid} { return [expr {round(floor($value / $grid + 1e-6)) * $grid}] }

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Cell area counts every flip-flop at the size of its scan twin, because the
# swap to SDFH follows this step and must not change the outline.
set cell_area  0.0
set macro_area 0.0
set scan_extra [expr {0.3645 - 0.2916}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    if {[string match DFF*Q* [$master getName]] && ![string match DFFASR* [$master getName]]} {
      set cell_area [expr {$cell_area + $scan_extra}]
    }
  }
}

set site        asap7sc7p5t
set row_height  0.270
set site_width  0.054
set utilization [expr {[info exists ::env(CORE_UTILIZATION)] ? $::env(CORE_UTILIZATION) / 100.0 : 0.53}]
set aspect      [expr {[info exists ::env(CORE_ASPECT_RATIO)] ? $::env(CORE_ASPECT_RATIO) : 2.0 / 3.0}]
set margin      [expr {[info exists ::env(CORE_MARGIN)] ? $::env(CORE_MARGIN) : 2.16}]

if {[info exists ::env(CORE_AREA)]} {
  lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
  set core_width  [expr {$core_x1 - $core_x0}]
  set core_height [expr {$core_y1 - $core_y0}]
  set margin      $core_x0
} else {
  set core_area   [expr {($cell_area + $macro_area) / $utilization}]
  set core_width  [expr {sqrt($core_area / $aspect)}]
  # an even row count keeps the top rail the same net as the bottom one
  set rows        [expr {2 * round($core_width * $aspect / $row_height / 2.0)}]
  set core_height [expr {$rows * $row_height}]
  set core_width  [snap [expr {$core_area / $core_height}] $site_width]
}
set die_width  [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
if {[info exists ::env(DIE_AREA)]} {
  lassign $::env(DIE_AREA) die_x0 die_y0 die_x1 die_y1
  set die_width  [expr {$die_x1 - $die_x0}]
  set die_height [expr {$die_y1 - $die_y0}]
}

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_layers

puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# ----------------------------------------------------------------------------
# Macro groups
# ----------------------------------------------------------------------------

proc macros_of {master {pattern *}} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc expect {name list count} {
  if {[llength $list] != $count} {
    error "floorplan: $count $name macros expected, [llength $list] found"
  }
  return $list
}

set intake_rams [expect intake   [macros_of fakeregfile_128x64]                 2]
set tag_rams    [expect tag      [macros_of fakeram7_256x32 *lookup*]           4]
set data_rams   [expect data     [macros_of fakeram_256x64]                     4]
set park_rams   [expect park     [macros_of fakeram_256x128]                    2]
set link_rams   [expect link     [macros_of fakeram7_256x32 *order*]            2]
set cross_rams  [expect crossing [macros_of fakeregfile_32x46]                  3]

# ----------------------------------------------------------------------------
# Macro columns
# ----------------------------------------------------------------------------

# Every macro has its pins on the left edge, so R0 faces its logic to the
# west and MY to the east. Macros stand on the 2.16 um grid in y, which puts
# their M4 pins on tracks and their edges on row boundaries. Gaps between
# macros, or to the core edge, are zero or wide enough for tapped rows.
set halo     2.0
set channel  [expr {14.0 + 2 * $halo}]
set x_grid   0.432
set y_grid   2.16
set ram_w    16.72
set tag_w    8.36
set intake_h 33.6
set band_h   84.0
set cross_w  6.08
set cross_h  16.8

# Stacked macros keep one grid step apart: the lowest pins of the upper one
# sit 0.05 um above its edge, too close to the lower one to reach.
set stack_gap $y_grid

proc snap_up {value grid} { return [expr {round(ceil($value / $grid - 1e-6)) * $grid}] }

proc place {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

set x0 $margin
set y0 $margin
set x1 [expr {$margin + $core_width}]
set y1 [expr {$margin + $core_height}]

# West to east: intake column, four tag and data pairs facing two lookup
# channels, the park pair around its channel, and the link and crossing
# macros at the east edge. Free width is shared among the channels.
set macro_width [expr {$tag_w + 6 * $ram_w + $tag_w}]
set free        [expr {$core_width - $macro_width}]
set unit        [expr {$free / 5.0}]
if {$unit < $channel} {
  error "floorplan: core too narrow for the macro channels"
}

# Intake buffer stacked in the south-west corner, pins to the east. The 3:2
# outline has no height for it under the context band.
place [lindex $intake_rams 0] $x0 $y0 MY
place [lindex $intake_rams 1] $x0 [expr {$y0 + $intake_h + $stack_gap}] MY

# Context pairs, tag above data, centred in height. A narrow macro stands
# over the back half of the wide one below it, so that neighbouring columns
# leave no gap too narrow for tapped rows; its pins face the channel across
# the free half, whose rows join the channel's.
set band_y [snap [expr {$y0 + ($core_height - $band_h - $stack_gap) / 2.0}] $y_grid]
set x [snap_up [expr {$x0 + $tag_w + $unit}] $x_grid]
foreach way {0 1 2 3} orient {MY R0 MY R0} {
  set tag_x [expr {$orient eq "MY" ? $x : $x + $ram_w - $tag_w}]
  place [lindex $data_rams $way] $x $band_y $orient
  place [lindex $tag_rams $way] $tag_x [expr {$band_y + $band_h / 2.0 + $stack_gap}] $orient
  set x [expr {$x + $ram_w}]
  if {$way in {0 2}} {
    set x [snap_up [expr {$x + $unit}] $x_grid]
  }
}

# Park data level with the context band, facing their own channel, so that
# the strips under and over the band run the width of the core. With the
# link macros above them, the first park column and the last context pair
# stood as one wall 33 um wide up to the north edge, and the decision, fault
# and park logic on its two sides met only under it.
set park_y $band_y
place [lindex $park_rams 0] $x $park_y MY
set x [snap_up [expr {$x + $ram_w + $unit}] $x_grid]
place [lindex $park_rams 1] $x $park_y R0

# Link macros in the two corners of the east edge, pins to the west, below
# and above the crossing macros.
set link_h 42.0
set link_x [expr {$x1 - $tag_w}]
place [lindex $link_rams 0] $link_x $y0 R0
place [lindex $link_rams 1] $link_x [expr {$y1 - $link_h}] R0

# Crossing macros stacked at the east edge, centred on the page pins
set cross_x [expr {$x1 - $cross_w}]
set cross_y [snap [expr {$y0 + ($core_height - 3 * $cross_h - 2 * $stack_gap) / 2.0}] $y_grid]
set cross_top [expr {$cross_y + 3 * $cross_h + 2 * $stack_gap}]
if {$cross_y < $y0 + $link_h + $stack_gap || $cross_top > $y1 - $link_h - $stack_gap} {
  error "floorplan: no room for the crossing macros between the link macros"
}
foreach inst $cross_rams {
  place $inst $cross_x $cross_y R0
  set cross_y [expr {$cross_y + $cross_h + $stack_gap}]
}

# ----------------------------------------------------------------------------
# Rows, taps and halos
# ----------------------------------------------------------------------------

tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Chip integration holds the abstract of release 1.2, so every signal pin is
# made exactly as its routed DEF has it (layer, shape, place, orientation),
# from the extract in PIN_DEF. The supply pins come from the grid. A port
# without a pin there, a pin without a port, or another die area stops here.
set channel [open $::env(PIN_DEF)]
set pin_text [read $channel]
close $channel
regsub -all -line {#.*$} $pin_text {} pin_text

if {![regexp {UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $pin_text -> pin_dbu] || $pin_dbu != $dbu} {
  error "floorplan: $::env(PIN_DEF) is not in $dbu units a micron"
}
set number {(-?\d+)}
if {![regexp "DIEAREA\\s*\\(\\s*$number\\s+$number\\s*\\)\\s*\\(\\s*$number\\s+$number\\s*\\)" $pin_text \
      -> pin_x0 pin_y0 pin_x1 pin_y1]} {
  error "floorplan: $::env(PIN_DEF) has no DIEAREA"
}
set die [$block getDieArea]
if {[list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] ne [list $pin_x0 $pin_y0 $pin_x1 $pin_y1]} {
  error "floorplan: die area [$die xMin] [$die yMin] [$die xMax] [$die yMax] differs from\
    $pin_x0 $pin_y0 $pin_x1 $pin_y1 in $::env(PIN_DEF)"
}
if {![regexp {\nPINS\s+\d+\s*;(.*?)\nEND PINS} $pin_text -> pin_body]} {
  error "floorplan: $::env(PIN_DEF) has no PINS section"
}

# x' = a x + b y and y' = c x + d y for each orientation {a b c d}
set orient_matrix {N {1 0 0 1} S {-1 0 0 -1} W {0 -1 1 0} E {0 1 -1 0}
                   FN {-1 0 0 1} FS {1 0 0 -1} FW {0 1 1 0} FE {0 -1 -1 0}}

set tech [[ord::get_db] getTech]
set made {}
foreach statement [split $pin_body ";"] {
  set words [regexp -all -inline {\S+} $statement]
  if {[llength $words] == 0} { continue }
  set name [lindex $words 1]
  if {"SPECIAL" in $words} { continue }
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "floorplan: pin $name of $::env(PIN_DEF) is no port of the netlist" }

  # each PORT is LAYER shapes followed by its place and orientation
  set shapes {}
  for {set i 0} {$i < [llength $words]} {incr i} {
    switch -- [lindex $words $i] {
      LAYER {
        lassign [lrange $words $i+1 $i+8] layer - x0 y0 - - x1 y1
        lappend shapes [list $layer $x0 $y0 $x1 $y1]
        incr i 8
      }
      PLACED - FIXED - COVER {
        set status [lindex $words $i]
        lassign [lrange $words $i+2 $i+5] x y - orient
        lassign [dict get $orient_matrix $orient] a b c d
        set bpin [odb::dbBPin_create $bterm]
        foreach shape $shapes {
          lassign $shape layer x0 y0 x1 y1
          set xs [lsort -integer [list [expr {$a * $x0 + $b * $y0}] [expr {$a * $x1 + $b * $y1}]]]
          set ys [lsort -integer [list [expr {$c * $x0 + $d * $y0}] [expr {$c * $x1 + $d * $y1}]]]
          odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + [lindex $xs 0]}] [expr {$y + [lindex $ys 0]}] \
            [expr {$x + [lindex $xs 1]}] [expr {$y + [lindex $ys 1]}]
        }
        $bpin setPlacementStatus $status
        set shapes {}
        incr i 5
      }
    }
  }
  dict incr made $name
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {![dict exists $made [$bterm getName]]} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} {
  error "floorplan: [llength $unplaced] ports have no pin in $::env(PIN_DEF): [lrange $unplaced 0 9]"
}
puts "floorplan: [dict size $made] pins made as in $::env(PIN_DEF)"
