# ============================================================================
# place_check_overlap.tcl: bad input for the placement checks
# ============================================================================

# Moves one SRAM onto another and cuts one cell's ground, then runs the checks,
# which must fail on both.
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
lassign [[lindex $macros 0] getOrigin] x y
[lindex $macros 1] setPlacementStatus PLACED
[lindex $macros 1] setOrigin $x $y

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { continue }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "GROUND"} {
      $iterm disconnect
      break
    }
  }
  break
}

source $::env(FLOW_DIR)/place_checks.tcl
