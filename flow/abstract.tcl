# ============================================================================
# abstract.tcl: LEF abstract of the block for the top
# ============================================================================

set results $::env(RESULTS_DIR)
set block   [ord::get_db_block]
set design  [$block getName]
set dbu     [$block getDbUnitsPerMicron]
set die     [$block getDieArea]
set lef     $results/$design.lef

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# Every layer that the block uses is obstructed over the whole die, and the
# supply pins are the M9 straps.
write_abstract_lef -bloat_occupied_layers $lef

# ----------------------------------------------------------------------------
# Reserved M7 tracks
# ----------------------------------------------------------------------------

# The command obstructs all of M7, which would leave the top none of its
# reserved tracks. M7 is written again as strips between the tracks. Each
# track is taken from its routing blockage in the layout, widened by the M7
# spacing on both sides, so a top wire on it keeps its spacing to the strips.
set m7      [[ord::get_db_tech] findLayer M7]
set spacing [$m7 getSpacing]
set windows {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $m7} { continue }
  if {[$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} {
    error "abstract: M7 blockage at x [$box xMin] does not span the die"
  }
  lappend windows [list [expr {[$box xMin] - $spacing}] [expr {[$box xMax] + $spacing}]]
}
if {[llength $windows] == 0} {
  error "abstract: the layout has no reserved M7 tracks"
}

proc micron {value} { return [format %.3f [expr {$value / double($::dbu)}]] }

set strips {}
set x [$die xMin]
foreach window [lsort -integer -index 0 $windows] {
  lassign $window left right
  if {$left > $x} {
    lappend strips "     RECT  [micron $x] [micron [$die yMin]] [micron $left] [micron [$die yMax]] ;"
  }
  set x [expr {max($x, $right)}]
}
if {$x < [$die xMax]} {
  lappend strips "     RECT  [micron $x] [micron [$die yMin]] [micron [$die xMax]] [micron [$die yMax]] ;"
}

# M7 in the OBS section: its LAYER line and the RECT lines below it
set channel [open $lef]
set lines [split [read $channel] "\n"]
close $channel
set in_obs 0
set first -1
set last -1
for {set i 0} {$i < [llength $lines]} {incr i} {
  set line [string trim [lindex $lines $i]]
  if {$line eq "OBS"} { set in_obs 1; continue }
  if {!$in_obs} { continue }
  if {$first < 0} {
    if {$line eq "LAYER M7 ;"} { set first $i }
  } elseif {[string match RECT* $line]} {
    set last $i
  } else {
    break
  }
}
if {$first < 0 || $last < 0} {
  error "abstract: $lef has no M7 obstruction to rewrite"
}
set lines [lreplace $lines [expr {$first + 1}] $last {*}$strips]

set channel [open $lef w]
puts -nonewline $channel [join $lines "\n"]
close $channel
puts [format "abstract: %d reserved M7 tracks open, %d M7 strips, %s" \
  [llength $windows] [llength $strips] $lef]
