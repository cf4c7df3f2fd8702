# ============================================================================
# scan_swap.tcl: flip-flops to scan flip-flops
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Scan twins
# ----------------------------------------------------------------------------

# Flops with an asynchronous set or reset have no scan twin and stay off the
# chains. A flop with a true output (DFFHQx4) becomes SDFHx4 and an inverter,
# because every ASAP7 scan flop has only QN.
proc scan_twin {master} {
  if {[regexp {^DFF([HL])QNx([123])_(ASAP7_75t_\w+)$} $master -> edge size library]} {
    return [list SDF${edge}x${size}_$library 0]
  }
  if {[regexp {^DFF([HL])Qx4_(ASAP7_75t_\w+)$} $master -> edge library]} {
    return [list SDF${edge}x4_$library 1]
  }
  return {}
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

# ----------------------------------------------------------------------------
# Flops kept off the chains
# ----------------------------------------------------------------------------

# Reset synchronizers clear asynchronously, so they have no scan twin and stay
# plain by the rule above. SCAN_EXCLUDE names any other flops to keep.
set keep {}
if {[info exists ::env(SCAN_EXCLUDE)]} {
  foreach inst [$block getInsts] {
    foreach pattern $::env(SCAN_EXCLUDE) {
      if {[string match $pattern [$inst getName]]} { dict set keep [$inst getName] 1 }
    }
  }
}

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

set scan_en_port [$block findBTerm scan_en]
set scan_en_net  [$scan_en_port getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en_net
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

set swapped  0
set inverted 0
foreach inst [$block getInsts] {
  set twin [scan_twin [[$inst getMaster] getName]]
  if {$twin eq {} || [dict exists $keep [$inst getName]]} { continue }
  lassign $twin twin_name true_output

  set name  [$inst getName]
  set clock [[$inst findITerm CLK] getNet]
  set data  [[$inst findITerm D] getNet]
  set out   [output_net $inst]
  $inst rename ${name}_plain
  set scan [odb::dbInst_create $block [$db findMaster $twin_name] $name]
  [$scan findITerm CLK] connect $clock
  [$scan findITerm D]   connect $data
  [$scan findITerm SE]  connect $scan_en_net
  if {$true_output} {
    set inverted_net [odb::dbNet_create $block ${name}_qn]
    [$scan findITerm QN] connect $inverted_net
    set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_L] ${name}_q]
    [$inverter findITerm A] connect $inverted_net
    [$inverter findITerm Y] connect $out
    incr inverted
  } elseif {$out ne "NULL"} {
    [$scan findITerm QN] connect $out
  }
  odb::dbInst_destroy $inst
  incr swapped
}

set plain 0
foreach inst [$block getInsts] {
  if {[$inst findITerm CLK] ne "NULL" && ![string match SDF* [[$inst getMaster] getName]] &&
      ![[$inst getMaster] isBlock] && ![string match ICG* [[$inst getMaster] getName]]} { incr plain }
}
puts "scan swap: $swapped flops to scan flops, $inverted with an output inverter, $plain sequential cells left plain"
