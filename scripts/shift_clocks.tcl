# ============================================================================
# shift_clocks.tcl: every register clocked by scan_clk in shift mode
# ============================================================================

# Reads the routed netlist and one corner's parasitics, then the shift
# constraints of CHECK_SDC as sign-off reads them, and asks the timer which
# edges of scan_clk reach the clock pin of each register: every flip-flop,
# lockup latch and SRAM. A clock pin that both edges of scan_clk do not
# reach fails the check, since its register then launches and captures no
# timed shift path and no hold repair sees it. The clock gates pass both
# edges while the chains shift, so a clock pin behind one has both too.

source [file dirname [info script]]/views/read_block.tcl

set check_sdc $::env(CHECK_SDC)
set ::clock_tree_built 1
read_sdc $check_sdc
set_propagated_clock [all_clocks]

if {[llength [get_clocks -quiet scan_clk]] != 1} {
  error "shift_clocks: $check_sdc defines no scan_clk"
}

# the path iterators read the arrivals of the last full search
report_worst_slack -min -digits 3

# ----------------------------------------------------------------------------
# Clock pins
# ----------------------------------------------------------------------------

set register_pins [all_registers -clock_pins]
set macro_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ fake*"] -filter "lib_pin_name == clk"]
set pins [lsort -unique [concat [lmap pin $register_pins { get_full_name $pin }] [lmap pin $macro_pins { get_full_name $pin }]]]

set kinds {}
foreach pin $pins {
  set cell [get_cells -of_objects [get_pins $pin]]
  set reference [get_property $cell ref_name]
  if {[string match SDF* $reference]} {
    set kind "scan flip-flop"
  } elseif {[string match DLL* $reference] || [string match DHL* $reference]} {
    set kind "latch"
  } elseif {[string match fake* $reference]} {
    set kind "SRAM"
  } else {
    set kind "other register"
  }
  dict set kinds $pin $kind
}

# edges PIN: the edges of scan_clk ("rise", "fall") that arrive at PIN
proc edges {name} {
  set vertex [lindex [[get_pins $name] vertices] 0]
  set found {}
  foreach transition {rise fall} {
    foreach side {min max} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ \S+ \S+ (\S+) ([\^v]) \(clock prop} [$path tag] -> clock edge] && $clock eq "scan_clk"} {
          lappend found [expr {$edge eq "^" ? "rise" : "fall"}]
        }
      }
      $paths finish
    }
  }
  return [lsort -unique $found]
}

# ----------------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------------

set totals {}
set missing {}
foreach pin $pins {
  set kind [dict get $kinds $pin]
  dict incr totals $kind
  set arrived [edges $pin]
  if {$arrived ne {fall rise}} {
    dict lappend missing $kind [list $pin $arrived]
  }
}

puts [format "%-16s %9s %12s %12s %12s" kind registers "both edges" "one edge" "no edge"]
set failed 0
set counted 0
foreach kind [lsort [dict keys $totals]] {
  set total [dict get $totals $kind]
  incr counted $total
  set one 0
  set none 0
  if {[dict exists $missing $kind]} {
    foreach item [dict get $missing $kind] {
      if {[llength [lindex $item 1]] == 1} { incr one } else { incr none }
    }
  }
  set both [expr {$total - $one - $none}]
  puts [format "%-16s %9d %12d %12d %12d" $kind $total $both $one $none]
  incr failed [expr {$one + $none}]
}

dict for {kind items} $missing {
  foreach item [lrange $items 0 4] {
    lassign $item pin arrived
    puts "shift-clocks: $kind [file dirname $pin] gets [expr {$arrived eq {} ? "no edge" : "only $arrived"}] of scan_clk"
  }
}

puts "shift-clocks: [string toupper $corner], $counted registers, $failed without both edges of scan_clk, constraints [file tail $check_sdc]"
if {$counted == 0} {
  puts "shift-clocks: no register found"
  puts "SHIFT CLOCKS FAIL"
} elseif {$failed > 0} {
  puts "SHIFT CLOCKS FAIL"
} else {
  puts "SHIFT CLOCKS PASS"
}
