// ============================================================================
// pasid_intake.sv: intake port register and descriptor buffer
// ============================================================================

module pasid_intake
  import pasid_pkg::*;
#(
  parameter int QUEUES = 64,
  localparam int QW    = $clog2(QUEUES)
) (
  input  logic              scan_en,
  input  logic              clk,
  input  logic              rst,
  input  logic              open,
  input  logic              intake_valid,
  output logic              intake_ready,
  input  logic [DESC_W-1:0] intake_desc,
  input  logic [QW-1:0]     intake_queue,
  output logic              avail,
  input  logic              take,
  output logic [DESC_W-1:0] rd_desc,
  output logic [QW-1:0]     rd_queue
);

  localparam int DEPTH = 128;
  localparam int AW    = 7;

  // --------------------------------------------------------------------------
  // Cycle 0: port register
  // --------------------------------------------------------------------------

  logic              accept;
  logic              port_clk;
  logic              port_valid;
  logic [DESC_W-1:0] port_desc;
  logic [QW-1:0]     port_queue;

  assign accept = intake_valid && intake_ready;

  pasid_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (accept || rst),
    .test_enable (scan_en),
    .gclk        (port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (rst) begin
      port_desc  <= '0;
      port_queue <= '0;
    end else begin
      port_desc  <= intake_desc;
      port_queue <= intake_queue;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= accept;
    end
  end

  // --------------------------------------------------------------------------
  // Cycle 1: buffer write
  // --------------------------------------------------------------------------

  logic [AW-1:0] write_ptr;
  logic [AW-1:0] read_ptr;
  logic [AW:0]   count;
  logic [AW:0]   count_next;
  logic [QW-1:0] side_queue [DEPTH];

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
    end else if (port_valid) begin
      write_ptr <= write_ptr + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < DEPTH; i++) begin
        side_queue[i] <= '0;
      end
    end else if (port_valid) begin
      side_queue[write_ptr] <= port_queue;
    end
  end

  pasid_ram_intake u_ram_low (
    .clk   (clk),
    .ren   (take),
    .raddr (read_ptr),
    .rdata (rd_desc[63:0]),
    .wen   (port_valid),
    .waddr (write_ptr),
    .wdata (port_desc[63:0])
  );

  pasid_ram_intake u_ram_high (
    .clk   (clk),
    .ren   (take),
    .raddr (read_ptr),
    .rdata (rd_desc[127:64]),
    .wen   (port_valid),
    .waddr (write_ptr),
    .wdata (port_desc[127:64])
  );

  // --------------------------------------------------------------------------
  // Buffer read
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      read_ptr <= '0;
    end else if (take) begin
      read_ptr <= read_ptr + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_queue <= '0;
    end else if (take) begin
      rd_queue <= side_queue[read_ptr];
    end
  end

  // --------------------------------------------------------------------------
  // Occupancy and ready
  // --------------------------------------------------------------------------

  // Ready is registered, so one more descriptor may arrive after it falls:
  // the count of written entries, the port register and that arrival must
  // all fit.
  assign count_next = count + (AW+1)'(port_valid) - (AW+1)'(take);

  always_ff @(posedge clk) begin
    if (rst) begin
      count        <= '0;
      avail        <= 1'b0;
      intake_ready <= 1'b0;
    end else begin
      count        <= count_next;
      avail        <= count_next != '0;
      intake_ready <= open && (count_next + (AW+1)'(accept) < (AW+1)'(DEPTH));
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // Checks start once this unit has been reset: in a two-state run the
  // reset tree starts at a random value, and so does every register here.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && checks_on) begin
      a_take_buffered: assert (!take || avail);
      a_no_overflow:   assert (count <= (AW+1)'(DEPTH));
    end
  end

endmodule
