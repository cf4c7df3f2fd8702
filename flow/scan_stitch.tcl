# ============================================================================
# scan_stitch.tcl: scan chains ordered by placement
# ============================================================================

set block  [ord::get_db_block]
set db     [ord::get_db]
set dbu    [$block getDbUnitsPerMicron]
set chains [expr {[info exists ::env(SCAN_CHAINS)] ? $::env(SCAN_CHAINS) : 16}]

proc is_scan_flop {inst} { return [string match SDF* [[$inst getMaster] getName]] }
proc is_flop {inst} { return [expr {[$inst findITerm CLK] ne "NULL" && [output_net $inst] ne "NULL"}] }

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------

# A flop's domain is the clock select that its clock pin traces back to,
# through buffers, inverters and clock gates. The select is named after the
# functional clock port in its fan-in.
proc clock_select {net} {
  while {$net ne "NULL"} {
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      set bterms [$net getBTerms]
      return [expr {[llength $bterms] ? [[lindex $bterms 0] getName] : [$net getName]}]
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [$inst getName]
    }
  }
  return unclocked
}

proc select_clock {select} {
  set inst [$::block findInst $select]
  if {$inst eq "NULL"} { return $select }
  set frontier [list $inst]
  set seen {}
  for {set depth 0} {$depth < 6 && [llength $frontier]} {incr depth} {
    set next {}
    foreach cell $frontier {
      foreach iterm [$cell getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} { continue }
        set net [$iterm getNet]
        foreach bterm [$net getBTerms] {
          if {[string match *_clk [$bterm getName]] && [$bterm getName] ne "scan_clk"} {
            return [$bterm getName]
          }
        }
        set driver [driver_iterm $net]
        if {$driver ne "NULL" && ![dict exists $seen [[$driver getInst] getName]]} {
          dict set seen [[$driver getInst] getName] 1
          lappend next [$driver getInst]
        }
      }
    }
    set frontier $next
  }
  return $select
}

set domain_of {}
set members   {}
set label_of  {}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} { continue }
  set select [clock_select [[$inst findITerm CLK] getNet]]
  if {![dict exists $label_of $select]} { dict set label_of $select [select_clock $select] }
  set domain [dict get $label_of $select]
  if {[string match SDFL* [[$inst getMaster] getName]]} { append domain /fall }
  dict set domain_of [$inst getName] $domain
  dict lappend members $domain $inst
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------

# Each domain is cut into vertical slabs of about one chain each, walked up
# and down in turn, and inside a slab in bands of alternating direction.
set total     [dict size $domain_of]
set chain_len [expr {double($total) / $chains}]

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

proc slab_order {insts up} {
  set points {}
  foreach inst $insts { lappend points [concat [location $inst] [list $inst]] }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set area [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1.0) *
                  ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 1.0)}]
  set band [expr {2.0 * sqrt($area / [llength $points])}]
  set keyed {}
  foreach point $points {
    lassign $point x y inst
    set row [expr {int(floor($y / $band))}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list [expr {$up ? $row : -$row}] $along $inst]
  }
  # by band first and along the band second; lsort is stable
  return [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lindex $item 2
  }]
}

set domains [lsort -command {apply {{a b} {
  expr {[llength [dict get $::members $b]] - [llength [dict get $::members $a]]}
}}} [dict keys $members]]

set order {}
set up 1
foreach domain $domains {
  set insts [lsort -real -command {apply {{a b} {
    expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
  }}} [dict get $members $domain]]
  set slabs [expr {max(1, round([llength $insts] / $chain_len))}]
  set size  [expr {double([llength $insts]) / $slabs}]
  for {set slab 0} {$slab < $slabs} {incr slab} {
    set first [expr {round($slab * $size)}]
    set last  [expr {round(($slab + 1) * $size) - 1}]
    lappend order {*}[slab_order [lrange $insts $first $last] $up]
    set up [expr {!$up}]
  }
}

# ----------------------------------------------------------------------------
# Synchronizers
# ----------------------------------------------------------------------------

# A synchronizer's first stage takes its data from a flop of another domain,
# and each stage but the last feeds the next one alone, through the gates of
# its synchronous reset at most. The stages stay together on the chain, first
# stage to last, so that no stage but the last feeds a lockup latch, a chain
# end or another flop. Cones are followed through a few gates only.
proc is_gate {inst} {
  return [expr {[$inst findITerm CLK] eq "NULL" && ![[$inst getMaster] isBlock]}]
}

proc first_stage {inst} {
  set own [dict get $::domain_of [$inst getName]]
  set nets [list [[$inst findITerm D] getNet]]
  for {set depth 0} {$depth < 3 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} { continue }
      set driver [driver_iterm $net]
      if {$driver eq "NULL"} { continue }
      set source [$driver getInst]
      if {[dict exists $::domain_of [$source getName]]} {
        if {[dict get $::domain_of [$source getName]] ne $own} { return 1 }
      } elseif {[is_gate $source]} {
        foreach iterm [$source getITerms] {
          if {[$iterm isInputSignal]} { lappend next [$iterm getNet] }
        }
      }
    }
    set nets $next
  }
  return 0
}

# the one flop that a stage's output reaches through gates, or NULL
proc next_stage {inst} {
  set found {}
  set nets [list [output_net $inst]]
  for {set depth 0} {$depth < 3 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL" || [llength [$net getBTerms]]} { return NULL }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set load [$iterm getInst]
        if {[is_gate $load]} {
          lappend next [output_net $load]
        } else {
          dict set found [$load getName] $load
        }
      }
    }
    if {[dict size $found] > 1} { return NULL }
    set nets $next
  }
  if {[llength $nets] || [dict size $found] != 1} { return NULL }
  set stage [lindex [dict values $found] 0]
  if {![dict exists $::domain_of [$stage getName]] ||
      [dict get $::domain_of [$stage getName]] ne [dict get $::domain_of [$inst getName]]} {
    return NULL
  }
  return $stage
}

set stages_of {}
set later_stage {}
foreach inst $order {
  if {![first_stage $inst]} { continue }
  set stages [list $inst]
  set stage $inst
  while {[set stage [next_stage $stage]] ne "NULL" && $stage ni $stages && [llength $stages] < 4} {
    lappend stages $stage
    dict set later_stage [$stage getName] 1
  }
  dict set stages_of [$inst getName] $stages
}

# The order becomes a list of units: a synchronizer's stages, or one flop.
set units {}
foreach inst $order {
  if {[dict exists $later_stage [$inst getName]]} { continue }
  if {[dict exists $stages_of [$inst getName]]} {
    lappend units [dict get $stages_of [$inst getName]]
  } else {
    lappend units [list $inst]
  }
}

# ----------------------------------------------------------------------------
# Cut into chains
# ----------------------------------------------------------------------------

# A chain is cut only between units, and never after a first stage whose
# output has several loads, since its data still comes from another domain.
set chain_list {}
set flops {}
set placed 0
foreach unit $units {
  lappend flops {*}$unit
  incr placed [llength $unit]
  set chain [llength $chain_list]
  if {$chain < $chains - 1 && $placed >= round(($chain + 1) * $chain_len) &&
      !([llength $unit] == 1 && [first_stage [lindex $unit 0]])} {
    lappend chain_list $flops
    set flops {}
  }
}
lappend chain_list $flops
set synchronizers [llength [lsearch -all -inline -not [lmap unit $units { llength $unit }] 1]]
puts "scan stitch: [dict size $stages_of] first stages, $synchronizers kept with their later stages"

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

# Chains invert, since SDFH has only QN. Where a chain passes to another
# domain, a latch open while the launching clock is low holds the bit for
# half a cycle.
proc output_of {inst} {
  set iterm [$inst findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create $::block [$inst getName]_scan]
  }
  return [$iterm getNet]
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {[$bterm getNet] eq "NULL"} {
    $bterm connect [odb::dbNet_create $::block $name]
  }
  return [$bterm getNet]
}

set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set lockups 0
set lengths {}
set scan_wire 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set flops    [lindex $chain_list $chain]
  set previous NULL
  set net      [port_net scan_in\[$chain\]]
  foreach inst $flops {
    if {$previous ne "NULL" &&
        [dict get $domain_of [$previous getName]] ne [dict get $domain_of [$inst getName]]} {
      set latch [odb::dbInst_create $block $lockup_master scan_lockup_${chain}_$lockups]
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm D] connect $net
      set net [odb::dbNet_create $block scan_lockup_${chain}_${lockups}_q]
      [$latch findITerm Q] connect $net
      lassign [$inst getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      incr lockups
    }
    [$inst findITerm SI] connect $net
    if {$previous ne "NULL"} {
      lassign [$previous getLocation] from_x from_y
      lassign [$inst getLocation] to_x to_y
      set scan_wire [expr {$scan_wire + abs($to_x - $from_x) + abs($to_y - $from_y)}]
    }
    set net [output_of $inst]
    set previous $inst
  }

  set out_port [$block findBTerm scan_out\[$chain\]]
  set old_net  [$out_port getNet]
  if {$old_net ne "NULL"} {
    $out_port disconnect
    set driver [driver_iterm $old_net]
    if {[llength [$old_net getBTerms]] == 0 && [llength [$old_net getITerms]] <= 1} {
      if {$driver ne "NULL"} { odb::dbInst_destroy [$driver getInst] }
      odb::dbNet_destroy $old_net
    }
  }
  $out_port connect $net
  lappend lengths [llength $flops]
}

puts [format "scan stitch: %d chains of %d to %d flops, %d lockup latches, %.0f um between flops" \
  $chains [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] $lockups [expr {$scan_wire / double($dbu)}]]
foreach domain $domains {
  puts [format "  %-24s %6d flops" $domain [llength [dict get $members $domain]]]
}
