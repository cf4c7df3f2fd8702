// ============================================================================
// pasid_ram_link.sv: park link SRAM bank
// ============================================================================

module pasid_ram_link
  import pasid_pkg::*;
(
  input  logic              clk,
  input  logic              ce,
  input  logic              we,
  input  logic [7:0]        addr,
  input  logic [PARK_W-1:0] wr_next,
  input  logic [6:0]        wr_queue,
  output logic [PARK_W-1:0] rd_next,
  output logic              rd_next_valid
);

  // word: [8:0] next, [9] next valid, [16:10] queue
  logic [31:0] wdata;
  logic [31:0] rdata;

  assign wdata = {15'd0, wr_queue, 1'b1, wr_next};

  fakeram7_256x32 u_ram (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

  assign rd_next       = rdata[PARK_W-1:0];
  assign rd_next_valid = rdata[PARK_W];

  // queue field is kept for debug reads only
  logic unused_rdata;
  assign unused_rdata = ^rdata[31:PARK_W+1];

endmodule
