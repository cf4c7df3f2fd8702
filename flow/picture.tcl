# ============================================================================
# picture.tcl: picture of a placed or routed layout
# ============================================================================

set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) \
                                                      : "$::env(FLOW_HOME)/platforms/asap7"}]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] { read_lef $lef }
foreach master {fakeregfile_128x64 fakeregfile_32x46 fakeram7_256x32 fakeram_256x64 fakeram_256x128} {
  read_lef $platform/lef/$master.lef
}
read_def $::env(DEF_FILE)

# ----------------------------------------------------------------------------
# View
# ----------------------------------------------------------------------------

# Only the cells, macros and M9 straps are drawn, so the picture stays small.
# PICTURE_WIRES keeps the signal layers M2 to M7 of a routed layout.
set hidden {Layers/M1 Layers/M8 Layers/V1 Layers/V2 Layers/V3 Layers/V4 Layers/V5 Layers/V6
            Layers/V7 Layers/V8 Instances/Physical/Welltap Instances/Physical/Endcap
            Misc/Instances/Pins Misc/Instances/Names Blockages/Routing}
if {![info exists ::env(PICTURE_WIRES)]} {
  lappend hidden Layers/M2 Layers/M3 Layers/M4 Layers/M5 Layers/M6 Layers/M7
}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}

set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 900}]
save_image -width $width {*}$options $::env(PICTURE_FILE)
