# ============================================================================
# port_timing.tcl: port arcs of the block or of its Liberty model
# ============================================================================

set view   $::env(PORT_SIDE)
set corner $::env(VIEW_CORNER)
set mode   [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
set design [expr {[info exists ::env(DESIGN_NAME)] ? $::env(DESIGN_NAME) : "pasid"}]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# The model is placed in a wrapper whose ports take the block's names, so
# that both sides are constrained by the same file.
if {$view eq "block"} {
  source [file dirname [info script]]/read_block.tcl
} else {
  set channel [open $::env(VIEW_NETLIST)]
  set text [read $channel]
  close $channel
  set declarations [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\]\s*)?(\w+);} $text]
  set wrapper "module ${design}_model_top (\n"
  set names [lmap {match direction range name} $declarations { set name }]
  append wrapper "  [join $names {, }]);\n"
  foreach {match direction range name} $declarations {
    append wrapper "  $direction $range$name;\n"
  }
  append wrapper "  $design u_block ([join [lmap name $names { string cat . $name ( $name ) }] {, }]);\nendmodule\n"
  set wrapper_file [file join $::env(PORT_SCRATCH) ${design}_model_top.v]
  set channel [open $wrapper_file w]
  puts $channel $wrapper
  close $channel
  read_liberty $::env(MODEL_LIB)
  read_verilog $wrapper_file
  link_design ${design}_model_top
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Both sides read the stand-alone SDC without its driving cells, as the model
# was written. The model side leaves out any command that names a pin or cell
# inside the block. It keeps the derates, because the model's delay arcs are
# written without them, while its check arcs already hold them.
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

set ::clock_tree_built 1
set skipped 0
foreach command $commands {
  if {[regexp {^\s*set_driving_cell\s} $command]} { continue }
  if {$view eq "block"} {
    eval $command
  } elseif {[catch {eval $command}]} {
    incr skipped
  }
}
set_propagated_clock [all_clocks]
puts "port-note $view: $skipped commands of the SDC left out"

# ----------------------------------------------------------------------------
# Arcs
# ----------------------------------------------------------------------------

# For a path from an input into a check, the setup arc is the data delay plus
# the setup time less the capture clock's insertion, and the hold arc the
# reverse; for a path to an output, the arc is the arrival less the launch
# edge. A path that ends under an exception, or none, is no arc.
proc ui {time} { return [format %.3f [sta::time_sta_ui $time]] }

proc arc_of {path_end direction side} {
  if {[$path_end is_unconstrained] || [$path_end is_path_delay]} { return "" }
  set points  [get_property $path_end points]
  set start   [get_property [lindex $points 0] arrival]
  set arrival [sta::time_sta_ui [$path_end data_arrival_time]]
  set data    [expr {$arrival - $start}]
  set slack   [ui [$path_end slack]]
  if {[$path_end is_check]} {
    set insertion [sta::time_sta_ui [$path_end target_clk_delay]]
    set margin    [sta::time_sta_ui [$path_end margin]]
    if {$side eq "max"} {
      return [list setup [expr {$data + $margin - $insertion}] $slack]
    }
    return [list hold [expr {$insertion + $margin - $data}] $slack]
  }
  if {[$path_end is_output_delay]} {
    if {$direction eq "input"} {
      return [list through_$side $data $slack]
    }
    # A path launched on the rising edge of the output's own clock starts at
    # 0. Any other launch edge is read later from the path's report.
    set start_clock [get_property $path_end startpoint_clock]
    set end_clock   [get_property $path_end endpoint_clock]
    if {$start_clock eq "" || $end_clock eq "" ||
        [get_full_name $start_clock] ne [get_full_name $end_clock] ||
        ![regexp { \^ } [[$path_end path] tag]]} {
      return [list clock_to_output_$side $arrival $slack launch]
    }
    set launch 0.0
    return [list clock_to_output_$side [expr {$arrival - $launch}] $slack]
  }
  return ""
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}

# Outputs are searched together, one path to each. Inputs are searched
# together for the worst paths into each endpoint, and one at a time where
# none of those starts at them.
proc worst_by_port {ends option} {
  set found {}
  foreach path_end $ends {
    set pin [expr {$option eq "-to" ? [$path_end pin] : [get_property $path_end startpoint]}]
    set name [get_full_name $pin]
    if {![dict exists $found $name] || [$path_end slack] < [[dict get $found $name] slack]} {
      dict set found $name $path_end
    }
  }
  return $found
}

# The launch edge of a path from its report's first line
proc launch_edge {pin side} {
  sta::redirect_string_begin
  report_checks -to $pin -path_delay $side -format full_clock -digits 4
  set text [sta::redirect_string_end]
  if {![regexp -line {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+clock \S+ \((rise|fall) edge\)} $text -> launch]} {
    error "port_timing: no launch edge for $pin in:\n$text"
  }
  return $launch
}

# A search frees the paths of the search before, so every arc of a batch is
# taken before the next search.
set arcs 0
foreach {direction ports option} [list input [all_inputs] -from output [all_outputs] -to] {
  set ports [lmap port $ports { expr {[get_full_name $port] in $clock_ports ? [continue] : $port} }]
  foreach side {max min} {
    set ends [find_timing_paths $option $ports -path_delay $side -group_path_count 1000000 \
                -endpoint_path_count 4 -unique_paths_to_endpoint]
    set worst [worst_by_port $ends $option]
    set found {}
    dict for {name path_end} $worst {
      dict set found $name [arc_of $path_end $direction $side]
    }
    foreach port $ports {
      set name [get_full_name $port]
      if {![dict exists $found $name]} {
        set arc ""
        foreach path_end [find_timing_paths $option $port -path_delay $side -group_path_count 1] {
          set arc [arc_of $path_end $direction $side]
          if {$arc ne ""} { break }
        }
        dict set found $name $arc
      }
      set arc [dict get $found $name]
      if {$arc eq ""} {
        puts [list port-arc $name $direction none_$side "" ""]
        continue
      }
      lassign $arc kind value slack launch
      if {$launch eq "launch"} {
        set value [expr {$value - [launch_edge $name $side]}]
      }
      puts [list port-arc $name $direction $kind [format %.3f $value] $slack]
      incr arcs
    }
  }
}
puts "port-note $view: $arcs arcs at [string toupper $corner] in $mode"
