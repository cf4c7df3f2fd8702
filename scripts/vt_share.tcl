# ============================================================================
# vt_share.tcl: threshold flavours of the standard cells
# ============================================================================

set max_slvt 28.0

if {![info exists ::env(ODB_FILE)] || ![file readable $::env(ODB_FILE)]} {
  puts "vt share: no readable database in ODB_FILE"
  puts "VT SHARE FAIL"
  exit 1
}
read_db $::env(ODB_FILE)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------------

# Only logic cells count. Taps, fill, decaps and antenna cells have no function
# and are left out, as are the SRAM macros.
set physical_types {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST
                    ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
set counts   {LVT 0 RVT 0 SLVT 0}
set physical 0
set macros   0
set unknown  {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} { incr macros; continue }
  if {[$master getType] in $physical_types} { incr physical; continue }
  switch -regexp -- [$master getName] {
    {_ASAP7_75t_L$}  { dict incr counts LVT }
    {_ASAP7_75t_R$}  { dict incr counts RVT }
    {_ASAP7_75t_SL$} { dict incr counts SLVT }
    default          { lappend unknown [$master getName] }
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set cells [tcl::mathop::+ {*}[dict values $counts]]
puts [format "%-8s %8s %8s" flavour cells share]
dict for {flavour count} $counts {
  puts [format "%-8s %8d %7.2f%%" $flavour $count [expr {$cells ? 100.0 * $count / $cells : 0}]]
}
puts [format "%-8s %8d" total $cells]
puts "left out: $physical taps, fill, decap and antenna cells, $macros macros"

set failures 0
if {[llength $unknown]} {
  puts "vt share: [llength $unknown] cells of no known flavour: [lrange [lsort -unique $unknown] 0 9]"
  incr failures
}
if {$cells == 0} {
  puts "vt share: no standard cells in the database"
  incr failures
} else {
  set share [expr {100.0 * [dict get $counts SLVT] / $cells}]
  puts [format "SLVT %.2f%% of standard-cell instances, limit %.0f%%" $share $max_slvt]
  if {$share > $max_slvt} { incr failures }
}
puts [expr {$failures ? "VT SHARE FAIL" : "VT SHARE PASS"}]
exit [expr {$failures ? 1 : 0}]
