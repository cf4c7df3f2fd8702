// ============================================================================
// pasid_plru.sv: pseudo-LRU victim choice of the context table
// ============================================================================

module pasid_plru
  import pasid_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic [SET_W-1:0] read_set,
  output logic [WAY_W-1:0] victim,
  input  logic             touch,
  input  logic [SET_W-1:0] touch_set,
  input  logic [WAY_W-1:0] touch_way
);

  // --------------------------------------------------------------------------
  // Tree bits per set
  // --------------------------------------------------------------------------

  // bit 0 picks the half (1 = ways 2 and 3), bits 1 and 2 the way in each half
  logic [2:0] tree [SETS];
  logic [2:0] read_bits;

  assign read_bits = tree[read_set];

  always_ff @(posedge clk) begin
    if (rst) begin
      victim <= '0;
    end else begin
      victim <= read_bits[0] ? {1'b1, read_bits[2]} : {1'b0, read_bits[1]};
    end
  end

  // --------------------------------------------------------------------------
  // Update on use
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int set = 0; set < SETS; set++) begin
        tree[set] <= '0;
      end
    end else if (touch) begin
      tree[touch_set][0] <= !touch_way[1];
      if (touch_way[1]) begin
        tree[touch_set][2] <= !touch_way[0];
      end else begin
        tree[touch_set][1] <= !touch_way[0];
      end
    end
  end

endmodule
