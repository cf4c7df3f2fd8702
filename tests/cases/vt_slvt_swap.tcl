# ============================================================================
# vt_slvt_swap.tcl: copy of a database with 40% of its cells at SLVT
# ============================================================================

read_db $::env(ODB_FILE)
set db [ord::get_db]

set swapped 0
set count   0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem flavour]} { continue }
  incr count
  if {$count % 5 >= 2} { continue }
  set twin [$db findMaster ${stem}SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} { incr swapped }
}
puts "swapped $swapped of $count cells to SLVT"
write_db $::env(OUT_FILE)
