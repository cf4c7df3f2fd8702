// ============================================================================
// pasid_clkrst.sv: clock selects, reset synchronizers and trees
// ============================================================================

module pasid_clkrst (
  input  logic core_clk,
  input  logic hif_clk,
  input  logic prq_clk,
  input  logic reg_clk,
  input  logic scan_clk,
  input  logic core_rst_n,
  input  logic hif_rst_n,
  input  logic prq_rst_n,
  input  logic reg_rst_n,
  input  logic scan_mode,
  output logic core_gclk,
  output logic hif_gclk,
  output logic prq_gclk,
  output logic reg_gclk,
  output logic core_rst,
  output logic hif_rst,
  output logic prq_rst,
  output logic reg_rst,
  output logic core_open,
  output logic hif_open,
  output logic prq_open,
  output logic reg_open,
  output logic hif_in_reset_core,
  output logic core_in_reset_hif,
  output logic prq_in_reset_core,
  output logic core_in_reset_prq,
  output logic reg_in_reset_core,
  output logic core_in_reset_reg
);

  // --------------------------------------------------------------------------
  // Clock selects
  // --------------------------------------------------------------------------

  pasid_clock_select u_core_select (
    .clk       (core_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (core_gclk)
  );

  pasid_clock_select u_hif_select (
    .clk       (hif_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (hif_gclk)
  );

  pasid_clock_select u_prq_select (
    .clk       (prq_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (prq_gclk)
  );

  pasid_clock_select u_reg_select (
    .clk       (reg_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (reg_gclk)
  );

  // --------------------------------------------------------------------------
  // Reset synchronizers
  // --------------------------------------------------------------------------

  logic core_rst_sync;
  logic hif_rst_sync;
  logic prq_rst_sync;
  logic reg_rst_sync;

  pasid_reset_sync u_core_reset_sync (
    .clk       (core_gclk),
    .rst_n     (core_rst_n),
    .scan_mode (scan_mode),
    .rst       (core_rst_sync)
  );

  pasid_reset_sync u_hif_reset_sync (
    .clk       (hif_gclk),
    .rst_n     (hif_rst_n),
    .scan_mode (scan_mode),
    .rst       (hif_rst_sync)
  );

  pasid_reset_sync u_prq_reset_sync (
    .clk       (prq_gclk),
    .rst_n     (prq_rst_n),
    .scan_mode (scan_mode),
    .rst       (prq_rst_sync)
  );

  pasid_reset_sync u_reg_reset_sync (
    .clk       (reg_gclk),
    .rst_n     (reg_rst_n),
    .scan_mode (scan_mode),
    .rst       (reg_rst_sync)
  );

  // --------------------------------------------------------------------------
  // Reset trees and port gates
  // --------------------------------------------------------------------------

  pasid_clkrst_tree #(.LEVELS(3)) u_core_tree (
    .clk      (core_gclk),
    .rst_sync (core_rst_sync),
    .rst      (core_rst),
    .open     (core_open)
  );

  pasid_clkrst_tree #(.LEVELS(2)) u_hif_tree (
    .clk      (hif_gclk),
    .rst_sync (hif_rst_sync),
    .rst      (hif_rst),
    .open     (hif_open)
  );

  pasid_clkrst_tree #(.LEVELS(1)) u_prq_tree (
    .clk      (prq_gclk),
    .rst_sync (prq_rst_sync),
    .rst      (prq_rst),
    .open     (prq_open)
  );

  pasid_clkrst_tree #(.LEVELS(1)) u_reg_tree (
    .clk      (reg_gclk),
    .rst_sync (reg_rst_sync),
    .rst      (reg_rst),
    .open     (reg_open)
  );

  // --------------------------------------------------------------------------
  // Reset status across domains
  // --------------------------------------------------------------------------

  // core and hif share a PLL and are timed both ways, so each samples the
  // other's gate register directly
  assign hif_in_reset_core = !hif_open;
  assign core_in_reset_hif = !core_open;

  pasid_sync #(.RESET(1'b1)) u_prq_status_core (
    .clk (core_gclk),
    .rst (core_rst),
    .d   (!prq_open),
    .q   (prq_in_reset_core)
  );

  pasid_sync #(.RESET(1'b1)) u_core_status_prq (
    .clk (prq_gclk),
    .rst (prq_rst),
    .d   (!core_open),
    .q   (core_in_reset_prq)
  );

  pasid_sync #(.RESET(1'b1)) u_reg_status_core (
    .clk (core_gclk),
    .rst (core_rst),
    .d   (!reg_open),
    .q   (reg_in_reset_core)
  );

  pasid_sync #(.RESET(1'b1)) u_core_status_reg (
    .clk (reg_gclk),
    .rst (reg_rst),
    .d   (!core_open),
    .q   (core_in_reset_reg)
  );

endmodule
