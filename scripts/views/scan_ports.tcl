# ============================================================================
# scan_ports.tcl: scan port timing of the routed block in shift
# ============================================================================

source [file dirname [info script]]/read_block.tcl

# ----------------------------------------------------------------------------
# Shift constraints
# ----------------------------------------------------------------------------

set channel [open $::env(CHECK_SDC)]
set commands {}
set command ""
foreach line [split [read $channel] "\n"] {
  append command $line "\n"
  if {[info complete $command]} {
    if {[string trim $command] ne "" && ![string match "#*" [string trim $command]]} {
      lappend commands $command
    }
    set command ""
  }
}
close $channel

# The shift constraints hold SE at 1 on the scan flip-flops and leave the
# clock gates' SE pins free, so both scan_clk edges reach every register.
# SI is timed, and every D pin is a false path in the SDC. The session reads
# the SDC as it is, without its driving cells, which it sets per pass below.
set ::clock_tree_built 1
set driving_cells {}
set scan_enable_held 0
foreach command $commands {
  if {[regexp {^\s*set_driving_cell\s} $command]} {
    lappend driving_cells $command
    continue
  }
  if {[regexp {^\s*set_case_analysis\s+1\s+\[get_ports\s+scan_en\]} $command]} {
    error "scan_ports: the SDC holds the scan_en port at 1, which stops the rising scan_clk edge at every clock gate"
  }
  if {[regexp {set_case_analysis\s+1\s+\$scan_enable_pins} $command]} {
    set scan_enable_held 1
  }
  eval $command
}
set_propagated_clock [all_clocks]

if {[llength [get_clocks -quiet scan_clk]] != 1} {
  error "scan_ports: the SDC defines no scan_clk"
}
if {!$scan_enable_held} {
  error "scan_ports: the SDC does not hold SE at 1 on the scan flip-flops, so it is no shift SDC"
}
if {[llength $driving_cells] == 0} {
  error "scan_ports: the SDC sets no driving cell"
}

set scan_inputs  [get_ports -quiet {scan_in[*]}]
set scan_outputs [get_ports -quiet {scan_out[*]}]
if {[llength $scan_inputs] != 16 || [llength $scan_outputs] != 16} {
  error "scan_ports: [llength $scan_inputs] scan_in and [llength $scan_outputs] scan_out ports, 16 of each expected"
}

proc ui {time} { sta::time_sta_ui $time }

# ----------------------------------------------------------------------------
# Mean clock arrival
# ----------------------------------------------------------------------------

# The arrival of the rising scan_clk edge at each scan flip-flop is taken
# midway between its early and late figures, as the shift constraints take
# it when they choose their reference register.
proc mean_arrival {} {
  # the path iterators read the arrivals of the last full search
  report_worst_slack -max -digits 3
  set pins [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "lib_pin_name == CLK"]
  set total 0.0
  set missing 0
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
      set found($side) ""
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop} [$path tag] -> clock] || $clock ne "scan_clk"} {
          continue
        }
        set time [ui [$path arrival]]
        if {$found($side) eq "" || ($side eq "min" ? $time < $found($side) : $time > $found($side))} {
          set found($side) $time
        }
      }
      $paths finish
    }
    if {$found(min) eq "" || $found(max) eq ""} {
      incr missing
      continue
    }
    set total [expr {$total + ($found(min) + $found(max)) / 2.0}]
  }
  if {[llength $pins] == 0 || $missing > 0} {
    error "scan_ports: $missing of [llength $pins] scan flip-flops have no rising scan_clk arrival"
  }
  return [list [expr {$total / [llength $pins]}] [llength $pins]]
}

# ----------------------------------------------------------------------------
# Port arcs
# ----------------------------------------------------------------------------

# The arcs are those of port_timing.tcl, taken on the worst path of each port
# and side. From an input, setup = data + setup time - capture insertion and
# hold = capture insertion + hold time - data, where data is the path from
# the pin to SI. A new value must be at the pin from -setup after the
# capturing edge at the scan_clk pin and stay until +hold after it. To an
# output, the clock-to-output is the arrival at the pin less the launching
# edge at the scan_clk pin. Uncertainty is left out of the arcs and stays in
# the slack. Each bound is the budget moved by that slack, so it counts from
# the reference register as the SDC does.
proc input_arc {port side} {
  set path_end [lindex [find_timing_paths -from $port -path_delay $side -group_path_count 1] 0]
  if {$path_end eq "" || ![$path_end is_check]} {
    error "scan_ports: no $side check from [get_full_name $port]"
  }
  set points    [get_property $path_end points]
  set data      [expr {[ui [$path_end data_arrival_time]] - [get_property [lindex $points 0] arrival]}]
  set insertion [ui [$path_end target_clk_delay]]
  set margin    [ui [$path_end margin]]
  set arc [expr {$side eq "max" ? $data + $margin - $insertion : $insertion + $margin - $data}]
  return [list $arc [ui [$path_end slack]] [get_full_name [$path_end pin]]]
}

proc output_arc {port side} {
  set path_end [lindex [find_timing_paths -to $port -path_delay $side -group_path_count 1] 0]
  if {$path_end eq "" || ![$path_end is_output_delay]} {
    error "scan_ports: no $side path to [get_full_name $port]"
  }
  # rising launch edge at 0, as every scan flip-flop has
  if {![regexp { scan_clk \^ } [[$path_end path] tag]]} {
    error "scan_ports: the $side path to [get_full_name $port] is not launched by a rising scan_clk edge"
  }
  return [list [ui [$path_end data_arrival_time]] [ui [$path_end slack]] [get_full_name [get_property $path_end startpoint]]]
}

proc figure {pass name value} {
  puts [format "scan-figure %s %-7s %-30s %9.1f" $::corner $pass $name $value]
}

# Each pass prints every port's figures, then the binding one of each kind.
# The window of scan_in is the earliest "valid from" and the latest "held
# until" over the 16 ports, which one tester timing must meet on all of them.
# A bound is the constraint's budget (0 for -min, 3000 ps for -max) moved by
# the worst slack of its ports.
proc measure {pass} {
  global scan_inputs scan_outputs corner
  lassign [mean_arrival] mean flops
  puts [format "scan-mean %s %s %.3f over %d scan flip-flops" $corner $pass $mean $flops]
  set valid_from {}
  set held_until {}
  set input_setup {}
  set input_hold {}
  foreach port $scan_inputs {
    set name [get_full_name $port]
    lassign [input_arc $port max] setup setup_slack setup_end
    lassign [input_arc $port min] hold hold_slack hold_end
    puts [format "scan-port %s %s %-12s valid_from %8.3f held_until %8.3f setup_slack %9.3f hold_slack %8.3f %s" \
            $corner $pass $name [expr {-$setup}] $hold $setup_slack $hold_slack $hold_end]
    lappend valid_from [expr {-$setup}]
    lappend held_until $hold
    lappend input_setup $setup_slack
    lappend input_hold $hold_slack
  }
  set early {}
  set late {}
  set output_setup {}
  set output_hold {}
  foreach port $scan_outputs {
    set name [get_full_name $port]
    lassign [output_arc $port min] minimum hold_slack start
    lassign [output_arc $port max] maximum setup_slack start
    puts [format "scan-port %s %s %-12s clock_to_output %8.3f to %8.3f setup_slack %9.3f hold_slack %8.3f %s" \
            $corner $pass $name $minimum $maximum $setup_slack $hold_slack $start]
    lappend early $minimum
    lappend late $maximum
    lappend output_setup $setup_slack
    lappend output_hold $hold_slack
  }
  figure $pass mean_arrival              $mean
  figure $pass scan_in_valid_from        [tcl::mathfunc::min {*}$valid_from]
  figure $pass scan_in_held_until        [tcl::mathfunc::max {*}$held_until]
  figure $pass scan_out_clock_to_output_min [tcl::mathfunc::min {*}$early]
  figure $pass scan_out_clock_to_output_max [tcl::mathfunc::max {*}$late]
  figure $pass scan_in_min_delay_bound   [expr {0 - [tcl::mathfunc::min {*}$input_hold]}]
  figure $pass scan_in_max_delay_bound   [expr {3000 + [tcl::mathfunc::min {*}$input_setup]}]
  figure $pass scan_out_min_delay_bound  [expr {0 - [tcl::mathfunc::min {*}$output_hold]}]
  figure $pass scan_out_max_delay_bound  [expr {3000 + [tcl::mathfunc::min {*}$output_setup]}]
  return [expr {[llength $valid_from] + [llength $early]}]
}

# ----------------------------------------------------------------------------
# Passes
# ----------------------------------------------------------------------------

# The ideal pass reads no driving cell, so every edge is ideal at its pin as
# in the Liberty models. The driven pass adds the SDC's own set_driving_cell
# lines back (BUFx2 on every input, scan_clk included), as sign-off times the
# block, and its figures count from the edge at the drivers' inputs.
set ideal [measure ideal]

foreach command $driving_cells {
  eval $command
}
set driven [measure driven]

if {$ideal != 32 || $driven != 32} {
  error "scan_ports: $ideal and $driven port figures, 32 expected in each pass"
}
puts "scan-note $corner: 32 ports in both passes"
