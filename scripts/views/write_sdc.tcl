# ============================================================================
# write_sdc.tcl: stand-alone SDC of one mode at one corner
# ============================================================================

source [file dirname [info script]]/read_block.tcl

set source_sdc $::env(MODE_SDC)
set out_sdc    $::env(OUT_SDC)
set mode       $::env(VIEW_MODE)

# The project's constraints as sign-off reads them, on the built tree
set ::clock_tree_built 1
read_sdc $source_sdc
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ----------------------------------------------------------------------------
# Reference arrivals
# ----------------------------------------------------------------------------

# A port delay with a reference pin counts from that register's clock
# arrival: the late one for -max, the early one for -min. The arrivals are
# taken from the timer's paths at the pin, rising edge, in ps.
proc reference_arrival {clock} {
  set words [at_mean_arrival $clock]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    error "write_sdc: $clock has no reference register, so the tree is not built"
  }
  set pin [lindex $words $at+1]
  set name [get_full_name $pin]
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set found ""
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop} [$path tag] -> tag_clock] || $tag_clock ne $clock} {
        continue
      }
      set time [sta::time_sta_ui [$path arrival]]
      if {$found eq "" || ($side eq "min" ? $time < $found : $time > $found)} { set found $time }
    }
    $paths finish
    if {$found eq ""} {
      error "write_sdc: no propagated rising arrival of $clock at $name"
    }
    set arrival($side) $found
  }
  set early $arrival(min)
  set late  $arrival(max)
  return [list $name $early $late]
}

# ----------------------------------------------------------------------------
# Rewrite
# ----------------------------------------------------------------------------

set channel [open $source_sdc]
set lines [split [read $channel] "\n"]
close $channel

# the source banner gives way to the generated one
set body_start 0
while {$body_start < [llength $lines] && [string match "#*" [lindex $lines $body_start]]} { incr body_start }

set arrivals {}
set output {}
set propagated 0
foreach line [lrange $lines $body_start end] {
  if {[regexp {^\s*source\s} $line]} {
    set dropped 1
    continue
  }
  if {[info exists dropped] && [string trim $line] eq ""} {
    unset dropped
    continue
  }
  unset -nocomplain dropped
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock]} {
    lassign [reference_arrival $clock] pin early late
    dict set arrivals $variable [list $clock $early $late]
    lappend output [format "# %s arrives at %s at %.3f ps early and %.3f ps late" $clock $pin $early $late]
    continue
  }
  if {[regexp {^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+-(max|min)\s+(-?[0-9.]+)\s+(.*)$} \
        $line -> indent command variable side budget objects]} {
    if {![dict exists $arrivals $variable]} {
      error "write_sdc: \$$variable is used before it is set: $line"
    }
    lassign [dict get $arrivals $variable] clock early late
    set arrival [expr {$side eq "max" ? $late : $early}]
    set delay [expr {$command eq "set_input_delay" ? $budget + $arrival : $budget - $arrival}]
    lappend output [format "%s%s -clock %s -%s %.3f %s" $indent $command $clock $side $delay $objects]
    continue
  }
  if {!$propagated && [regexp {^\s*set_clock_uncertainty\s} $line]} {
    lappend output "# The port delays below hold for the built tree only." "set_propagated_clock \[all_clocks\]" ""
    set propagated 1
  }
  lappend output $line
}

# Anything left that reads the build machine or the helper stops the writer.
foreach line $output {
  if {[string match "#*" [string trim $line]]} { continue }
  foreach pattern {{^\s*source\s} {at_mean_arrival} {mean_clock_arrival} {\{\*\}\$} {(^|[\s"\{])/(opt|work|var|home|tmp|usr|root)/}} {
    if {[regexp $pattern $line]} {
      error "write_sdc: the output still holds '$line'"
    }
  }
}
# Held at the port in shift mode, scan_en would also hold the clock gates'
# SE pins and stop the rising scan_clk edge at every gate; the shift
# constraints hold it on the scan flip-flops' SE pins instead.
if {$mode eq "shift"} {
  foreach line $output {
    if {[regexp {^\s*set_case_analysis\s+1\s+\[get_ports\s+\{?scan_en\}?\]} $line]} {
      error "write_sdc: the shift constraints hold the scan_en port at 1: '$line'"
    }
  }
}
set text [join $output "\n"]
if {!$propagated} {
  error "write_sdc: $source_sdc has no set_clock_uncertainty to place the propagated clocks before"
}

set file_name [file tail $out_sdc]
set rule [string repeat = 76]
set channel [open $out_sdc w]
puts $channel "# $rule"
puts $channel "# $file_name: $mode constraints at [string toupper $corner], generated"
puts $channel "# $rule"
puts $channel ""
puts $channel "# Generated by scripts/views/write_sdc.tcl from [file tail $source_sdc] on the"
puts $channel "# routed netlist with its [string toupper $corner] parasitics. Each port delay is its budget"
puts $channel "# plus the arrival of its clock at the reference register, so the file"
puts $channel "# sources nothing. Edit the project's constraints, not this file."
puts $channel $text
close $channel
puts "write_sdc: $out_sdc, [llength [lsort -unique [lmap {variable values} $arrivals { lindex $values 0 }]]] clocks at their reference registers"
