// ============================================================================
// pasid_clkrst_tree.sv: reset tree and port gate of one domain
// ============================================================================

module pasid_clkrst_tree #(
  parameter int LEVELS = 1
) (
  input  logic clk,
  input  logic rst_sync,
  output logic rst,
  output logic open
);

  logic [LEVELS-1:0] level;

  // tree levels
  always_ff @(posedge clk) begin
    level[0] <= rst_sync;
    for (int i = 1; i < LEVELS; i++) begin
      level[i] <= level[i-1];
    end
  end

  assign rst = level[LEVELS-1];

  // The gate closes on the first edge that sees the synchronizer asserted,
  // before the last level reaches the logic, and opens only once every level
  // has released.
  always_ff @(posedge clk) begin
    open <= !rst_sync && !(|level);
  end

endmodule
