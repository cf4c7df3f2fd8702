#!/usr/bin/env tclsh
# ============================================================================
# trace_chains.tcl: scan chains and synchronizer stages of a netlist
# ============================================================================
# usage: trace_chains.tcl NETLIST CHAINS INCLUDE_FILE

lassign $argv netlist chains include_file
if {$include_file eq "" || ![string is integer -strict $chains]} {
  puts stderr "usage: trace_chains.tcl NETLIST CHAINS INCLUDE_FILE"
  exit 2
}

set max_spread 0.05

proc fail {message} {
  puts stderr "scan trace: $message"
  puts "SCAN TRACE FAIL"
  exit 1
}

proc plain {name} { return [string trim [string trimleft [string trim $name] \\]] }

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

if {[catch {open $netlist} channel]} { fail "can't read $netlist" }
set text [read $channel]
close $channel
regsub -all -line {//.*$} $text {} text

# Loads are kept only for the pins that a chain passes: SI of a scan flop, D of
# a latch and A of a buffer or inverter (spare ones have no output). Assigns
# are buffers. The nets on the SE pins of scan flops and clock gates are kept
# for the shift simulation.
set loads    {}
set element  {}
set enables  {}
set flops    0
set cells    0
set skipped  {module input output wire inout endmodule}

# Every cell's pins and every net's driver and readers, for the functional
# paths between synchronizer stages
set cell_pins    {}
set flop_names   {}
set driver_of    {}
set readers      {}
set output_pins  {Y Q QN CON SN GCLK H L}
foreach statement [split $text ";"] {
  set statement [string trim $statement]
  if {$statement eq ""} { continue }
  set word [lindex [split $statement " \t\n("] 0]
  if {$word in $skipped} { continue }
  if {$word eq "assign"} {
    if {![regexp {^assign\s+(.+?)\s*=\s*(.+)$} $statement -> target source]} {
      fail "unparsed assign: $statement"
    }
    set target [plain $target]
    set source [plain $source]
    if {[regexp {^[0-9]+'} $source]} { continue }
    dict set element "assign $target" [list buffer $target 0]
    dict lappend loads $source "assign $target"
    continue
  }
  if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> master name body]} {
    fail "unparsed statement: [string range $statement 0 120]"
  }
  set name [plain $name]
  incr cells
  set pins {}
  foreach {match pin net} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $body] {
    dict set pins $pin [plain $net]
  }
  dict set cell_pins $name $pins
  if {[regexp {^(SDF|DFF)} $master]} { lappend flop_names $name }
  dict for {pin net} $pins {
    if {$pin in $output_pins} {
      dict set driver_of $net $name
    } else {
      dict lappend readers $net "$name/$pin"
    }
  }
  if {[regexp {^SDF[HL]x\d+_ASAP7} $master]} {
    incr flops
    if {![dict exists $pins SI] || ![dict exists $pins QN] || ![dict exists $pins SE]} {
      fail "$name ($master) lacks SI, SE or QN"
    }
    dict set element $name [list flop [dict get $pins QN] 1]
    dict lappend loads [dict get $pins SI] $name
    dict set enables [dict get $pins SE] 1
  } elseif {[regexp {^ICGx\d+_ASAP7} $master] && [dict exists $pins SE]} {
    dict set enables [dict get $pins SE] 1
  } elseif {[regexp {^D[HL]Lx\d+_ASAP7} $master]} {
    dict set element $name [list latch [dict get $pins Q] 0]
    dict lappend loads [dict get $pins D] $name
  } elseif {[regexp {^(BUF|HB)\w*_ASAP7} $master] && [dict exists $pins Y]} {
    dict set element $name [list buffer [dict get $pins Y] 0]
    dict lappend loads [dict get $pins A] $name
  } elseif {[regexp {^INV\w*_ASAP7} $master] && [dict exists $pins Y]} {
    dict set element $name [list buffer [dict get $pins Y] 1]
    dict lappend loads [dict get $pins A] $name
  }
}
if {$cells == 0} { fail "no cells in $netlist" }

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# From a net, the next chain element is the one scan flop, latch or scan_out
# port that buffers and inverters reach from it. Inversions on the way count.
proc next_element {net chain} {
  set frontier [list [list $net 0]]
  set found {}
  set seen [dict create $net 1]
  while {[llength $frontier]} {
    set next {}
    foreach item $frontier {
      lassign $item current inverted
      if {$current eq "scan_out\[$chain\]"} { lappend found [list port $current $inverted] }
      if {![dict exists $::loads $current]} { continue }
      foreach load [dict get $::loads $current] {
        lassign [dict get $::element $load] kind output inverts
        if {$kind eq "buffer"} {
          if {![dict exists $seen $output]} {
            dict set seen $output 1
            lappend next [list $output [expr {$inverted ^ $inverts}]]
          }
        } else {
          lappend found [list $load $current $inverted]
        }
      }
    }
    set frontier $next
  }
  if {[llength $found] != 1} {
    fail "chain $chain: [llength $found] scan elements follow net $net ([lrange $found 0 3])"
  }
  return [lindex $found 0]
}

set on_chain {}
set follower {}
set lengths  {}
set parities {}
puts [format "%5s %8s %8s %10s" chain flops lockups inversions]
for {set chain 0} {$chain < $chains} {incr chain} {
  set net      "scan_in\[$chain\]"
  set length   0
  set lockups  0
  set inverted 0
  set previous "scan_in\[$chain\]"
  while {1} {
    lassign [next_element $net $chain] load via path_inverted
    set inverted [expr {$inverted ^ $path_inverted}]
    dict set follower $previous [list $load [expr {$via eq $net}]]
    if {$load eq "port"} { break }
    set previous $load
    if {[dict exists $on_chain $load]} { fail "chain $chain: $load is reached twice" }
    dict set on_chain $load $chain
    lassign [dict get $element $load] kind net inverts
    set inverted [expr {$inverted ^ $inverts}]
    if {$kind eq "flop"} { incr length } else { incr lockups }
  }
  if {$length == 0} { fail "chain $chain holds no flop" }
  lappend lengths $length
  lappend parities $inverted
  puts [format "%5d %8d %8d %10s" $chain $length $lockups [expr {$inverted ? "odd" : "even"}]]
}

# ----------------------------------------------------------------------------
# Synchronizers
# ----------------------------------------------------------------------------

# Every synchronizer is an instance of the synchronizer wrapper, whose stages
# are the registers meta and q. On a chain each first stage must be followed
# by its own second stage, straight from its output, with no latch, buffer
# or other flop between them.
set synchronizers 0
set broken {}
foreach name [dict keys $element] {
  if {![regexp {^(.*)\.meta(\[[0-9]+\])?(\$.*)?$} $name -> prefix bit suffix]} { continue }
  if {[lindex [dict get $element $name] 0] ne "flop"} { continue }
  incr synchronizers
  set second "$prefix.q$bit$suffix"
  if {![dict exists $follower $name]} {
    lappend broken "$name is on no chain"
    continue
  }
  lassign [dict get $follower $name] next direct
  if {$next ne $second} {
    lappend broken "$name is followed by $next, not by its second stage"
  } elseif {!$direct} {
    lappend broken "$name reaches $second through buffers or inverters"
  }
}
puts "synchronizers on chains $synchronizers, stages apart [llength $broken]"

# In functional mode a first stage reaches the D pin of its second stage
# straight, or through the one gate that the RTL puts there (a clear, or the
# inverter of a reset synchronizer), and its output feeds nothing else but
# the second stage's scan input. Reset synchronizers are the stages stage[0]
# and stage[1], off the chains.
set pairs {}
foreach name $flop_names {
  if {[regexp {^(.*)\.meta(\[[0-9]+\])?(\$.*)?$} $name -> prefix bit suffix]} {
    lappend pairs $name "$prefix.q$bit$suffix"
  } elseif {[regexp {^(.*)\.stage\[0\](\$.*)?$} $name -> prefix suffix]} {
    lappend pairs $name "$prefix.stage\[1\]$suffix"
  }
}
set functional_apart 0
foreach {first second} $pairs {
  set first_pins [dict get $cell_pins $first]
  set out [expr {[dict exists $first_pins QN] ? [dict get $first_pins QN] : [dict get $first_pins Q]}]
  if {![dict exists $cell_pins $second] || ![dict exists $cell_pins $second D]} {
    lappend broken "$first has no second stage $second"
    incr functional_apart
    continue
  }
  set d [dict get $cell_pins $second D]
  set allowed [list "$second/D" "$second/SI"]
  set gate ""
  if {$d ne $out} {
    set gate [expr {[dict exists $driver_of $d] ? [dict get $driver_of $d] : ""}]
    set gate_inputs {}
    if {$gate ne ""} {
      dict for {pin net} [dict get $cell_pins $gate] {
        if {$net eq $out} { lappend gate_inputs "$gate/$pin" }
      }
    }
    set d_readers [expr {[dict exists $readers $d] ? [dict get $readers $d] : {}}]
    if {$gate eq ""} {
      lappend broken "$second/D has no driver"
    } elseif {[llength $gate_inputs] == 0} {
      lappend broken "$first reaches $second/D through $gate and cells before it, not through one gate"
    } elseif {$d_readers ne [list "$second/D"]} {
      lappend broken "the gate $gate before $second/D also feeds [lrange $d_readers 0 3]"
    }
    if {$gate eq "" || [llength $gate_inputs] == 0 || $d_readers ne [list "$second/D"]} {
      incr functional_apart
      continue
    }
    set allowed [concat $gate_inputs [list "$second/SI"]]
  }
  set others {}
  foreach reader [expr {[dict exists $readers $out] ? [dict get $readers $out] : {}}] {
    if {$reader ni $allowed} { lappend others $reader }
  }
  if {[llength $others]} {
    lappend broken "$first also feeds [lrange $others 0 3]"
    incr functional_apart
  }
}
puts "synchronizers in functional mode [expr {[llength $pairs] / 2}], stages apart $functional_apart"

# ----------------------------------------------------------------------------
# Totals
# ----------------------------------------------------------------------------

set chained [tcl::mathop::+ {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
set spread   [expr {double($longest - $shortest) / $shortest}]
puts [format "scan flops %d, on chains %d, lengths %d to %d (spread %.1f%%, limit %.0f%%)" \
  $flops $chained $shortest $longest [expr {100 * $spread}] [expr {100 * $max_spread}]]

set failures {}
if {$chained != $flops} { lappend failures "[expr {$flops - $chained}] scan flops are on no chain" }
if {$spread > $max_spread} { lappend failures "chain lengths differ by more than 5%" }
if {$synchronizers == 0} { lappend failures "no synchronizer stage (meta) among the scan flops" }
if {[llength $pairs] == 0} { lappend failures "no synchronizer (meta or stage\[0\]) in the netlist" }
foreach item $broken { lappend failures "synchronizer stages apart: $item" }

# Each SE net as the bench names it inside the netlist: a constant as it
# stands, an escaped name closed by a space.
proc reference {net} {
  if {[regexp {^[0-9]+'[bBhHdD][0-9a-fA-FxXzZ]+$} $net]} { return $net }
  if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*(\[[0-9]+\])?$} $net]} { return "u_dut.$net" }
  return "u_dut.\\$net "
}

set enable_nets [lsort [dict keys $enables]]
if {[llength $enable_nets] == 0} { lappend failures "no SE pin on a scan flop or clock gate" }
set references {}
set names      {}
foreach net $enable_nets {
  lappend references [reference $net]
  lappend names "\"[string map {\\ \\\\ \" \\\"} $net]\""
}
puts "scan enable nets [llength $enable_nets]"

set channel [open $include_file w]
puts $channel "// generated by scripts/scan_shift/trace_chains.tcl from $netlist"
puts $channel "localparam int CHAINS = $chains;"
puts $channel "localparam int CHAIN_LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $channel "localparam bit CHAIN_INVERTS \[CHAINS\] = '{[join $parities {, }]};"
puts $channel "localparam int ENABLES = [llength $enable_nets];"
puts $channel "localparam string ENABLE_NAME \[ENABLES\] = '{[join $names {, }]};"
puts $channel "wire \[ENABLES-1:0\] scan_enables = {[join [lreverse $references] {, }]};"
close $channel

if {[llength $failures]} {
  foreach failure $failures { puts stderr "scan trace: $failure" }
  puts "SCAN TRACE FAIL"
  exit 1
}
puts "SCAN TRACE PASS"
