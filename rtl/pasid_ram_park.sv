// ============================================================================
// pasid_ram_park.sv: park descriptor SRAM bank
// ============================================================================

module pasid_ram_park
  import pasid_pkg::*;
(
  input  logic              clk,
  input  logic              ce,
  input  logic              we,
  input  logic [7:0]        addr,
  input  logic [DESC_W-1:0] wdata,
  output logic [DESC_W-1:0] rdata
);

  fakeram_256x128 u_ram (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
