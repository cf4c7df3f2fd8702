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

# Every two-flop synchronizer is an instance of the synchronizer wrapper, whose
# registers are named meta and q, bit by bit (the database escapes the
# brackets of a bit). Its stages are found by those
# names, never by tracing gates, and stay together on a chain, first stage to
# last, so that no lockup latch, chain end or other flop comes between them.
# The reset synchronizers have an asynchronous clear, so they are no scan
# flops and are not stitched.
set sync_stages [expr {[info exists ::env(SYNC_STAGES)] ? $::env(SYNC_STAGES) : {meta q}}]

proc stage_name {first stage} {
  regexp {^(.*)\.[^.\\\[$]+(\\?\[[0-9]+\\?\])?(\$.*)?$} $first -> prefix bit suffix
  return "$prefix.$stage$bit$suffix"
}

set stages_of {}
set later_stage {}
set first_pattern [format {^.*\.%s(\\?\[[0-9]+\\?\])?(\$.*)?$} [lindex $sync_stages 0]]
foreach inst $order {
  set name [$inst getName]
  if {![regexp $first_pattern $name]} { continue }
  set stages [list $inst]
  foreach stage [lrange $sync_stages 1 end] {
    set later [$block findInst [stage_name $name $stage]]
    if {$later eq "NULL" || ![dict exists $domain_of [$later getName]]} {
      error "scan stitch: synchronizer stage $name has no scan flop [stage_name $name $stage]"
    }
    if {[dict get $domain_of [$later getName]] ne [dict get $domain_of $name]} {
      error "scan stitch: the stages of synchronizer $name are clocked from two domains"
    }
    lappend stages $later
    dict set later_stage [$later getName] 1
  }
  dict set stages_of $name $stages
}
if {[dict size $stages_of] == 0} {
  error "scan stitch: no synchronizer stage named [lindex $sync_stages 0] among the scan flops"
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

# A chain is cut only between units.
set chain_list {}
set flops {}
set placed 0
foreach unit $units {
  lappend flops {*}$unit
  incr placed [llength $unit]
  set chain [llength $chain_list]
  if {$chain < $chains - 1 && $placed >= round(($chain + 1) * $chain_len)} {
    lappend chain_list $flops
    set flops {}
  }
}
lappend chain_list $flops
puts "scan stitch: [dict size $stages_of] synchronizers of [llength $sync_stages] stages kept together"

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
    # the output of a synchronizer's first stage is kept from change
    # (scan_swap.tcl), which would refuse the second stage's scan input
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$inst findITerm SI] connect $net
    $net setDoNotTouch $kept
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
