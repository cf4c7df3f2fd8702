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

# ----------------------------------------------------------------------------
# Synchronizer stages
# ----------------------------------------------------------------------------

# Nothing may come between the two stages of a synchronizer, where repair
# once put a buffer on the first stage's output and hold repair delay cells
# before the second. The net out of each first stage, the one gate of the
# RTL before the second stage's D pin (a clear, or the inverter of a reset
# synchronizer) and the net out of that gate are marked don't-touch here,
# once; the database keeps the marks for every later step. The stages are
# the wrappers' registers meta and q, and stage[0] and stage[1].
set synchronizers 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst findITerm CLK] eq "NULL"} { continue }
  if {[regexp {^(.*)\.meta(\\?\[[0-9]+\\?\])?(\$_\w+_)?$} $name -> prefix bit suffix]} {
    set second "$prefix.q$bit$suffix"
  } elseif {[regexp {^(.*)\.stage(\\?\[)0(\\?\])(\$_\w+_)?$} $name -> prefix open close suffix]} {
    set second "$prefix.stage${open}1$close$suffix"
  } else {
    continue
  }
  set later [$block findInst $second]
  if {$later eq "NULL"} { error "scan swap: synchronizer stage $name has no second stage $second" }

  set out  [output_net $inst]
  set data [[$later findITerm D] getNet]
  if {$data ne $out} {
    set gate NULL
    foreach iterm [$data getITerms] {
      if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
    }
    set reads_out 0
    if {$gate ne "NULL"} {
      foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq $out} { set reads_out 1 }
      }
    }
    if {!$reads_out} { error "scan swap: $name reaches $second through more than one gate" }
    $gate setDoNotTouch 1
    $data setDoNotTouch 1
  }
  $out setDoNotTouch 1
  incr synchronizers
}
if {$synchronizers == 0} { error "scan swap: no synchronizer stage named meta or stage\[0\]" }
puts "scan swap: $synchronizers synchronizers, nets and gates between their stages kept from change"
