// ============================================================================
// pasid_clock_select.sv: functional or scan clock select
// ============================================================================

module pasid_clock_select (
  input  logic clk,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic clk_out
);

  // scan_mode is static in each mode, so the select never switches a running tree
  assign clk_out = scan_mode ? scan_clk : clk;

endmodule
