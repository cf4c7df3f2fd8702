// ============================================================================
// pasid_ram_prq.sv: page-request crossing SRAM, 32 words of 46 bits
// ============================================================================

module pasid_ram_prq (
  input  logic        rclk,
  input  logic        ren,
  input  logic [4:0]  raddr,
  output logic [45:0] rdata,
  input  logic        wclk,
  input  logic        wen,
  input  logic [4:0]  waddr,
  input  logic [45:0] wdata
);

  fakeregfile_32x46 u_ram (
    .rclk      (rclk),
    .wclk      (wclk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({46{1'b1}})
  );

endmodule
