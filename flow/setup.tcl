# ============================================================================
# setup.tcl: technology, libraries and netlist of the block
# ============================================================================

set design   [expr {[info exists ::env(DESIGN_NAME)] ? $::env(DESIGN_NAME) : "pasid"}]
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) \
                                                      : "$::env(FLOW_HOME)/platforms/asap7"}]
set lib_dir  $platform/lib/NLDM
set lef_dir  $platform/lef

# ----------------------------------------------------------------------------
# Threshold flavours and corners
# ----------------------------------------------------------------------------

# Every flavour is read so that any netlist links, and flavours outside
# ASAP7_USE_VT are kept from repair by set_dont_use below.
set vt_all   {LVT RVT SLVT}
set vt_used  [expr {[info exists ::env(ASAP7_USE_VT)] ? $::env(ASAP7_USE_VT) : "LVT RVT"}]
set vt_tag   [dict create LVT L RVT R SLVT SL]

set corners  [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "ss ff tt"}]
set corner_file [dict create ss SS ff FF tt TT]

# ----------------------------------------------------------------------------
# Technology, cells and macros
# ----------------------------------------------------------------------------

# A stage reads the database of the stage before, which holds the LEF data.
# The first reads the LEF of the macros that the netlist instantiates.
proc netlist_macros {files} {
  set masters {}
  foreach file $files {
    set channel [open $file]
    foreach {match name} [regexp -all -inline -line {^\s*(fake\w+)\s} [read $channel]] {
      if {$name ni $masters} { lappend masters $name }
    }
    close $channel
  }
  return [lsort $masters]
}

if {[info exists ::env(ODB_FILE)]} {
  read_db $::env(ODB_FILE)
  set macro_masters {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master isBlock]} { lappend macro_masters [$master getName] }
    }
  }
} else {
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt $vt_all {
    read_lef $lef_dir/asap7sc7p5t_28_[dict get $vt_tag $vt]_1x_220121a.lef
  }
  set netlist_files $::env(SYNTH_NETLIST_FILES)
  set macro_masters [netlist_macros $netlist_files]
  foreach master $macro_masters {
    read_lef $lef_dir/$master.lef
  }
}

# ----------------------------------------------------------------------------
# Liberty for each corner
# ----------------------------------------------------------------------------

define_corners {*}$corners
foreach corner $corners {
  set c [dict get $corner_file $corner]
  foreach vt $vt_all {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_[format $group $vt $c]
    }
  }
  # the SRAM views are typical only, so every corner reads the same one
  foreach master $macro_masters {
    read_liberty -corner $corner $lib_dir/$master.lib
  }
}
source $platform/liberty_suppressions.tcl

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

if {![info exists ::env(ODB_FILE)]} {
  foreach file $netlist_files { read_verilog $file }
  link_design $design
}

if {[info exists ::env(SDC_FILE)]} {
  read_sdc $::env(SDC_FILE)
}

source $platform/setRC.tcl

# ----------------------------------------------------------------------------
# Cells kept from repair
# ----------------------------------------------------------------------------

set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
foreach vt $vt_all {
  if {$vt ni $vt_used} { lappend dont_use *_ASAP7_75t_[dict get $vt_tag $vt] }
}
if {[info exists ::env(DONT_USE_CELLS)]} {
  lappend dont_use {*}$::env(DONT_USE_CELLS)
}
set_dont_use $dont_use

# The platform bars the xp67 cells for pin access, but the HB delay cells
# among them mend hold with far fewer cells than buffers.
set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
unset_dont_use $delay_cells

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

# M8 and M9 carry only the grid, so no signal or clock is routed above M7.
# A netlist has no tracks yet, and the floorplan sets the layers after them.
proc set_layers {} {
  set_routing_layers -signal M2-M7 -clock M4-M7
}
if {[llength [[ord::get_db_block] getTrackGrids]] > 0} {
  set_layers
}

# ----------------------------------------------------------------------------
# Hold buffer classes
# ----------------------------------------------------------------------------

# Hold buffers are renamed by class right after each hold repair, so that the
# hold report per corner can sum their area by prefix: hold_sram_ (the
# buffer's loads reach an SRAM pin), hold_scan_ (a scan input or lockup
# latch), hold_cross_ (the shortest path through it starts on another clock)
# and hold_local_ (the rest). Loads are followed through other buffers.
# Only the new cells that repair named hold are renamed; setup repair's
# buffers keep their names.
proc instance_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] { dict set names [$inst getName] 1 }
  return $names
}

proc hold_class {inst} {
  set frontier [list $inst]
  set seen {}
  while {[llength $frontier]} {
    set next {}
    foreach cell $frontier {
      foreach iterm [$cell getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} { continue }
        foreach load [[$iterm getNet] getITerms] {
          if {![$load isInputSignal]} { continue }
          set sink [$load getInst]
          set pin  [[$load getMTerm] getName]
          if {[[$sink getMaster] isBlock]} { return sram }
          if {$pin eq "SI" || [string match scan_lockup_* [$sink getName]]} { return scan }
          if {[regexp {^(BUF|HB)} [[$sink getMaster] getName]] && ![dict exists $seen [$sink getName]]} {
            dict set seen [$sink getName] 1
            lappend next $sink
          }
        }
        foreach bterm [[$iterm getNet] getBTerms] {
          if {[string match scan_out* [$bterm getName]]} { return scan }
        }
      }
    }
    set frontier $next
  }
  set paths [find_timing_paths -path_delay min -through [get_pins [$inst getName]/A]]
  foreach path $paths {
    set start [get_property $path startpoint_clock]
    set end   [get_property $path endpoint_clock]
    if {$start ne "" && $end ne "" &&
        [get_property $start full_name] ne [get_property $end full_name]} {
      return cross
    }
  }
  return local
}

# Each class is numbered on from its highest number. A database id can't
# serve: ids are given again once cells are removed, and a rename to a name
# in use is refused without an error, so the shift pass on global routes
# kept the repair's default names on 947 buffers in release 1.1. No such
# name may remain.
proc name_hold_buffers {before {mode func}} {
  set block  [ord::get_db_block]
  set counts {sram 0 scan 0 cross 0 local 0}
  set next   {sram 0 scan 0 cross 0 local 0}
  set new    {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^hold_(sram|scan|cross|local)_([0-9]+)$} $name -> class number]} {
      dict set next $class [expr {max([dict get $next $class], $number + 1)}]
    } elseif {![dict exists $before $name] && [string match hold* $name]} {
      lappend new $inst
    }
  }
  foreach inst $new {
    set class [hold_class $inst]
    # Every path that shift mode times is a scan path, so a buffer that the
    # shift pass adds on a functional output still counts as scan.
    if {$mode eq "shift" && $class eq "local"} { set class scan }
    dict incr counts $class
    set name hold_${class}_[dict get $next $class]
    dict incr next $class
    if {![$inst rename $name]} { error "hold buffers: [$inst getName] can't be renamed $name" }
  }
  puts "hold buffers: $counts"

  set unnamed {}
  foreach inst [$block getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} { lappend unnamed [$inst getName] }
  }
  if {[llength $unnamed]} {
    error "hold buffers: [llength $unnamed] keep the repair's default names ([lrange $unnamed 0 4])"
  }
}

# ----------------------------------------------------------------------------
# Hold repair in shift mode
# ----------------------------------------------------------------------------

# The shift constraints replace the functional ones for this pass, so the
# scan inputs, lockup latches and scan outputs get hold buffers between trees
# of different depth on scan_clk. Shift mode false-paths every D pin, so the
# pass pads only scan inputs, lockup latches and output ports. Each stage
# that calls it ends there, and the next one reads the functional
# constraints again.
# Setup repair runs with the delay cells barred, so that every delay cell in
# the layout is a hold buffer and no setup path rests on one. Hold repair
# follows and keeps setup slack where it is.
proc repair_setup_and_hold {setup_margin hold_margin} {
  set before [instance_names]
  set_dont_use $::delay_cells
  repair_timing -setup -setup_margin $setup_margin
  unset_dont_use $::delay_cells
  repair_timing -hold -hold_margin $hold_margin
  name_hold_buffers $before
}

proc repair_shift_hold {margin estimate} {
  set ::clock_tree_built 1
  read_sdc -mode shift $::env(SHIFT_SDC_FILE)
  estimate_parasitics $estimate
  report_worst_slack -min
  set before [instance_names]
  repair_timing -hold -hold_margin $margin
  name_hold_buffers $before shift
  report_worst_slack -min
}
