// ============================================================================
// pasid_sync.sv: two-flop synchronizer
// ============================================================================

module pasid_sync #(
  parameter int              WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET = '0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta;

  always_ff @(posedge clk) begin
    if (rst) begin
      meta <= RESET;
      q    <= RESET;
    end else begin
      meta <= d;
      q    <= meta;
    end
  end

endmodule
