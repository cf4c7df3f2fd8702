# ============================================================================
# hold_buffer_flood.tcl: copy of a database with hold buffers over budget
# ============================================================================

# Unconnected BUFx12f cells named as hold buffers, worth 15% of the
# standard-cell area, which the check must count as other.
read_db $::env(ODB_FILE)
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set dbu    [$block getDbUnitsPerMicron]

set area 0.0
foreach inst [$block getInsts] {
  set cell [$inst getMaster]
  if {[$cell isBlock] || [$cell getType] in {CORE_WELLTAP CORE_SPACER}} { continue }
  set area [expr {$area + double([$cell getWidth]) * [$cell getHeight] / $dbu / $dbu}]
}
set each  [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
set count [expr {int(ceil(0.15 * $area / $each))}]
for {set i 0} {$i < $count} {incr i} {
  odb::dbInst_create $block $master hold_flood_$i
}
puts "added $count buffers of [format %.3f $each] um2 to [format %.1f $area] um2 of cells"
write_db $::env(OUT_FILE)
