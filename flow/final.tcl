# ============================================================================
# final.tcl: parasitics, reports, DEF, netlist and GDS
# ============================================================================

set results  $::env(RESULTS_DIR)
set design   [[ord::get_db_block] getName]

# The clocks are propagated, as after the tree.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# ----------------------------------------------------------------------------
# DEF and netlist
# ----------------------------------------------------------------------------

write_def $results/$design.def
write_verilog $results/$design.v

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# The platform's KLayout technology names its LEF relative to the DEF, so a
# copy in the results folder names every LEF by its full path.
set lefs [list $lef_dir/asap7_tech_1x_201209.lef]
foreach vt $vt_all { lappend lefs $lef_dir/asap7sc7p5t_28_[dict get $vt_tag $vt]_1x_220121a.lef }
foreach master $macro_masters { lappend lefs $lef_dir/$master.lef }
set channel [open $platform/KLayout/asap7.lyt]
set tech [read $channel]
close $channel
set lef_lines [join [lmap lef $lefs { string cat "<lef-files>" $lef "</lef-files>" }] "\n   "]
regsub {<lef-files>[^<]*</lef-files>} $tech $lef_lines tech
set channel [open $results/klayout.lyt w]
puts -nonewline $channel $tech
close $channel

# The SRAM macros have no layout in the platform, so their cells stay empty.
set gds_files [lmap vt $vt_all { string cat $platform/gds/asap7sc7p5t_28_ [dict get $vt_tag $vt] _220121a.gds }]
set ::env(GDS_ALLOW_EMPTY) {fake.*}
exec klayout -zz -rd design_name=$design -rd in_def=$results/$design.def \
  -rd in_files=[join $gds_files " "] -rd seal_file= -rd out_file=$results/$design.gds \
  -rd tech_file=$results/klayout.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# ----------------------------------------------------------------------------
# Parasitics and reports
# ----------------------------------------------------------------------------

# M8 and M9 have no resistance in the platform's rules, which stops the
# drop analysis; these are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/$design.spef
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
report_power -corner [lindex $corners 0]
