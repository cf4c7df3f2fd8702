# ============================================================================
# spares.tcl: spare gates for metal-only ECOs
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Count and mix
# ----------------------------------------------------------------------------

# About one spare gate for every 300 cells, in clusters of one gate of each
# kind below. The mix covers inversion, buffering, the common two-input
# gates and a select (AO22 with an inverter). No flip-flop is spared.
set cells_per_spare 300
set mix {
  inv   INVx2_ASAP7_75t_L
  buf   BUFx2_ASAP7_75t_L
  nand2 NAND2x1_ASAP7_75t_L
  nor2  NOR2x1_ASAP7_75t_L
  aoi21 AOI21x1_ASAP7_75t_L
  oai21 OAI21x1_ASAP7_75t_L
  xor2  XOR2x1_ASAP7_75t_L
  ao22  AO22x1_ASAP7_75t_L
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]

set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP ENDCAP}} { incr logic_cells }
}
set kinds    [expr {[llength $mix] / 2}]
set clusters [expr {max(1, round(double($logic_cells) / $cells_per_spare / $kinds))}]

# ----------------------------------------------------------------------------
# Cluster sites
# ----------------------------------------------------------------------------

# The clusters fill a grid over the core, columns and rows in the core's
# proportion, each at the free spot nearest its grid point: outside the
# macros and their halos and outside the placement regions.
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_w  [expr {[$core xMax] - $core_x0}]
set core_h  [expr {[$core yMax] - $core_y0}]
set columns  [expr {max(1, round(sqrt($clusters * double($core_w) / $core_h)))}]
set rows     [expr {max(1, round(double($clusters) / $columns))}]
set clusters [expr {$columns * $rows}]

set halo      [expr {round(2.0 * $dbu)}]
set cluster_w [expr {round(7.0 * $dbu)}]
set cluster_h [expr {round(1.08 * $dbu)}]
set keep_out {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                           [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc cluster_free {x y} {
  global keep_out cluster_w cluster_h core_x0 core_y0 core_w core_h halo
  if {$x < $core_x0 + $halo || $y < $core_y0 + $halo ||
      $x + $cluster_w > $core_x0 + $core_w - $halo || $y + $cluster_h > $core_y0 + $core_h - $halo} {
    return 0
  }
  foreach box $keep_out {
    lassign $box x0 y0 x1 y1
    if {$x < $x1 && $x + $cluster_w > $x0 && $y < $y1 && $y + $cluster_h > $y0} { return 0 }
  }
  return 1
}

# rings of growing size round the grid point, 1 um apart, up to 60 um
set step [expr {round(1.0 * $dbu)}]
set sites {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$core_x0 + round(($column + 0.5) * $core_w / $columns) - $cluster_w / 2}]
    set y [expr {$core_y0 + round(($row + 0.5) * $core_h / $rows)}]
    set found {}
    for {set ring 0} {$ring <= 60 && $found eq {}} {incr ring} {
      for {set dx -$ring} {$dx <= $ring && $found eq {}} {incr dx} {
        foreach dy [lsort -unique [list [expr {$ring - abs($dx)}] [expr {abs($dx) - $ring}]]] {
          set sx [expr {$x + $dx * $step}]
          set sy [expr {$y + $dy * $step}]
          if {[cluster_free $sx $sy]} {
            set found [list $sx $sy]
            break
          }
        }
      }
    }
    if {$found eq {}} {
      error "spares: no free spot within 60 um of [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] um"
    }
    lappend sites $found
  }
}

# ----------------------------------------------------------------------------
# Spare gates
# ----------------------------------------------------------------------------

# Every input has a tie cell of its own beside its gate, which holds it low,
# as repair gives each tied pin its own; with one tie cell for several pins
# repair warns that it holds too many. Outputs stay open. Gates, tie cells
# and their nets are kept from repair, so that nothing sizes, moves off or
# removes them; the detailed placer legalizes them with the rest. An ECO
# finds the gates by the prefix spare_ and the ties by the suffix _tie.
set made 0
set ties 0
set cluster 0
foreach site $sites {
  lassign $site x y
  set offset 0
  foreach {kind master_name} $mix {
    set name spare_[format %02d $cluster]_$kind
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "spares: no cell $master_name" }
    set gate [odb::dbInst_create $block $master $name]
    set cells [list $gate]
    foreach iterm [$gate getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set pin  [[$iterm getMTerm] getName]
      set tie  [odb::dbInst_create $block $tie_master ${name}_${pin}_tie]
      set low  [odb::dbNet_create $block ${name}_$pin]
      foreach output [$tie getITerms] {
        if {[$output isOutputSignal]} { $output connect $low }
      }
      $iterm connect $low
      $low setDoNotTouch 1
      lappend cells $tie
      incr ties
    }
    foreach inst $cells {
      $inst setLocation [expr {$x + $offset}] $y
      $inst setPlacementStatus PLACED
      $inst setDoNotTouch 1
      set offset [expr {$offset + [[$inst getMaster] getWidth]}]
    }
    incr made
  }
  incr cluster
}
global_connect

puts [format "spares: %d gates and %d tie cells in %d clusters of %d (%s), one gate for %.0f cells, on a grid of %d by %d" \
  $made $ties $cluster $kinds [join [dict keys $mix] " "] [expr {double($logic_cells) / $made}] $columns $rows]
