# ============================================================================
# synth.tcl: gatesyn synthesis of the pasid block
# ============================================================================

# gatesyn tools/synth.tcl DESIGN_JSON OUT_DIR SDC [THREADS]

lassign $argv design_json out_dir sdc threads
if {$threads eq ""} { set threads 8 }
set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set lef_dir  $platform/lef
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Design description
# ----------------------------------------------------------------------------

set channel [open $design_json]
set json [read $channel]
close $channel

proc json_string {json key} {
  if {![regexp "\"$key\"\\s*:\\s*\"(\[^\"\]*)\"" $json -> value]} { error "$key missing" }
  return $value
}
proc json_files {json key} {
  if {![regexp "\"$key\"\\s*:\\s*\\\[(\[^\\\]\]*)\\\]" $json -> body]} { error "$key missing" }
  return [regexp -all -inline {[^\s",]+} $body]
}

set top    [json_string $json top]
set files  [json_files $json files]
set macros [json_files $json macros]

# ----------------------------------------------------------------------------
# Libraries at the slow corner
# ----------------------------------------------------------------------------

# LVT first: it sets the units and is the main flavour.
foreach tag {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${tag}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${tag}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${tag}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${tag}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${tag}_SS_nldm_211120.lib.gz
}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $lef_dir/$macro.lef
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# Every plain flip-flop maps to LVT DFFHQNx1, which the layout swaps for its
# scan twin SDFHx1. Reset synchronizers keep DFFASRHQNx1 and stay off the
# chains. Latches and clock gates other than ICGx1 come only from the RTL.
# FAx1 comes in one weak size only, and the ECC trees built from it missed
# the clock by 545 ps before repair, against 224 ps without it.
set_dont_use {
  FAx1_ASAP7_75t_*
  DFFHQx4_ASAP7_75t_*  DFFLQx4_ASAP7_75t_*  DFFLQNx*_ASAP7_75t_*
  DFFHQNx2_ASAP7_75t_* DFFHQNx3_ASAP7_75t_*
  DFFHQNx1_ASAP7_75t_R DFFHQNx1_ASAP7_75t_SL
  DFFASRHQNx1_ASAP7_75t_R DFFASRHQNx1_ASAP7_75t_SL
  SDF*_ASAP7_75t_* DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_*
  ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_SL
  *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

set_thread_count $threads

# Registers keep their RTL names and values, so the sign-off RTL check pairs
# them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$files

# ----------------------------------------------------------------------------
# Constraints and build
# ----------------------------------------------------------------------------

read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out_dir/stages

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_netlist $out_dir/$top.v

report_results                 > $out_dir/results.rpt
report_estimate -path_count 4  > $out_dir/estimate.rpt
report_checks -path_count 20   > $out_dir/checks.rpt
report_cell_usage -flat        > $out_dir/cells.rpt
report_design_area             > $out_dir/area.rpt
