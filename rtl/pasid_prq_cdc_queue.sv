// ============================================================================
// pasid_prq_cdc_queue.sv: two-clock SRAM queue with Gray pointers
// ============================================================================

module pasid_prq_cdc_queue #(
  parameter int WORDS = 1,
  localparam int W    = 46 * WORDS
) (
  input  logic         write_clk,
  input  logic         write_hold,
  input  logic         push_valid,
  output logic         push_ready,
  input  logic [W-1:0] push_data,
  input  logic         read_clk,
  input  logic         read_hold,
  output logic         pop_valid,
  input  logic         pop_ready,
  output logic [W-1:0] pop_data
);

  localparam int AW = 5;

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------

  logic [AW:0] write_bin;
  logic [AW:0] write_bin_next;
  logic [AW:0] write_gray;
  logic [AW:0] read_gray;
  logic [AW:0] read_gray_write;
  logic        push;

  pasid_sync #(.WIDTH(AW+1)) u_read_gray_sync (
    .clk (write_clk),
    .rst (write_hold),
    .d   (read_gray),
    .q   (read_gray_write)
  );

  assign push_ready     = !write_hold && write_gray != {~read_gray_write[AW:AW-1], read_gray_write[AW-2:0]};
  assign push           = push_valid && push_ready;
  assign write_bin_next = write_bin + 1'b1;

  always_ff @(posedge write_clk) begin
    if (write_hold) begin
      write_bin  <= '0;
      write_gray <= '0;
    end else if (push) begin
      write_bin  <= write_bin_next;
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------

  logic [AW:0]  read_bin;
  logic [AW:0]  read_bin_next;
  logic [AW:0]  write_gray_read;
  logic         read_issue;
  logic         read_pending;
  logic [W-1:0] read_data;

  pasid_sync #(.WIDTH(AW+1)) u_write_gray_sync (
    .clk (read_clk),
    .rst (read_hold),
    .d   (write_gray),
    .q   (write_gray_read)
  );

  // one read in flight, and only into a free or freeing output register
  assign read_issue    = read_gray != write_gray_read && !read_pending && (!pop_valid || pop_ready);
  assign read_bin_next = read_bin + 1'b1;

  always_ff @(posedge read_clk) begin
    if (read_hold) begin
      read_bin     <= '0;
      read_gray    <= '0;
      read_pending <= 1'b0;
      pop_valid    <= 1'b0;
    end else begin
      read_pending <= read_issue;
      if (read_issue) begin
        read_bin  <= read_bin_next;
        read_gray <= read_bin_next ^ (read_bin_next >> 1);
      end
      if (read_pending) begin
        pop_valid <= 1'b1;
      end else if (pop_ready) begin
        pop_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge read_clk) begin
    if (read_hold) begin
      pop_data <= '0;
    end else if (read_pending) begin
      pop_data <= read_data;
    end
  end

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------

  for (genvar i = 0; i < WORDS; i++) begin : g_ram
    pasid_ram_prq u_ram (
      .rclk  (read_clk),
      .ren   (read_issue),
      .raddr (read_bin[AW-1:0]),
      .rdata (read_data[46*i +: 46]),
      .wclk  (write_clk),
      .wen   (push),
      .waddr (write_bin[AW-1:0]),
      .wdata (push_data[46*i +: 46])
    );
  end

endmodule
