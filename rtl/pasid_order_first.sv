// ============================================================================
// pasid_order_first.sv: lowest set bit of a vector
// ============================================================================

module pasid_order_first #(
  parameter  int WIDTH = 8,
  localparam int IW    = (WIDTH > 1) ? $clog2(WIDTH) : 1
) (
  input  logic [WIDTH-1:0] bits,
  output logic             found,
  output logic [IW-1:0]    index
);

  localparam int GROUP = 16;

  if (WIDTH <= GROUP) begin : g_flat

    always_comb begin
      found = 1'b0;
      index = '0;
      for (int i = WIDTH - 1; i >= 0; i--) begin
        if (bits[i]) begin
          found = 1'b1;
          index = IW'(i);
        end
      end
    end

  end else begin : g_tree

    // groups of sixteen, then the first group with a set bit
    localparam int GROUPS = WIDTH / GROUP;
    localparam int GW     = $clog2(GROUPS);

    logic [GROUPS-1:0] group_found;
    logic [3:0]        group_index [GROUPS];
    logic [GW-1:0]     group_select;

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      always_comb begin
        group_found[g] = 1'b0;
        group_index[g] = '0;
        for (int i = GROUP - 1; i >= 0; i--) begin
          if (bits[g * GROUP + i]) begin
            group_found[g] = 1'b1;
            group_index[g] = 4'(i);
          end
        end
      end
    end

    always_comb begin
      group_select = '0;
      for (int g = GROUPS - 1; g >= 0; g--) begin
        if (group_found[g]) begin
          group_select = GW'(g);
        end
      end
    end

    assign found = |group_found;
    assign index = {group_select, group_index[group_select]};

  end

endmodule
