// ============================================================================
// pasid_reset_sync.sv: reset synchronizer, asynchronous assertion
// ============================================================================

module pasid_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst
);

  logic       clear_n;
  logic [1:0] stage;

  // In shift mode the clear is held off and the output forced low, so every
  // domain stays out of reset and its chains shift whatever rst_n does.
  assign clear_n = rst_n || scan_mode;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  assign rst = !stage[1] && !scan_mode;

endmodule
