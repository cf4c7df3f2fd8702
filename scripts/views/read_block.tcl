# ============================================================================
# read_block.tcl: routed netlist and parasitics at one corner
# ============================================================================

set corner   $::env(VIEW_CORNER)
set design   [expr {[info exists ::env(DESIGN_NAME)] ? $::env(DESIGN_NAME) : "pasid"}]
set lib_dir  $::env(PLATFORM_DIR)/lib/NLDM
set netlist  $::env(VIEW_NETLIST)

# ----------------------------------------------------------------------------
# Liberty of the corner
# ----------------------------------------------------------------------------

# Output-pin timing groups in the kit's Liberty are dropped with a warning
# that carries no information.
catch {suppress_msg 1212}

set corner_file [dict get {ss SS tt TT ff FF} $corner]
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                 OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $corner_file]
  }
}

# the SRAM views are typical only, so every corner reads the same one
set channel [open $netlist]
set macros [lsort -unique [regexp -all -inline -line {^\s*fake\w+(?=\s)} [read $channel]]]
close $channel
foreach macro $macros {
  read_liberty $lib_dir/[string trim $macro].lib
}

# ----------------------------------------------------------------------------
# Netlist and parasitics
# ----------------------------------------------------------------------------

# Fill, tap and decap cells have no Liberty and link as empty boxes.
read_verilog $netlist
link_design $design
read_spef $::env(VIEW_SPEF)
