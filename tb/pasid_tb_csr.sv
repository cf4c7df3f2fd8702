// ============================================================================
// pasid_tb_csr.sv: register port driver and handshake monitor
// ============================================================================

module pasid_tb_csr
  import pasid_pkg::*;
  import pasid_ref_pkg::*;
(
  input  logic                  reg_clk,
  input  logic                  reg_rst_n,
  input  logic                  core_rst_n,
  output logic                  csr_req,
  output logic                  csr_write,
  output logic [CSR_ADDR_W-1:0] csr_addr,
  output logic [CSR_DATA_W-1:0] csr_wdata,
  input  logic                  csr_ack,
  input  logic [CSR_DATA_W-1:0] csr_rdata
);

  // Interface 7.1: csr_ack low after the first edge of a reg reset, port
  // open at the fourth edge of the release, no new acknowledge after the
  // third edge of a core reset
  localparam int REG_CLOSE_EDGE = 1;
  localparam int REG_OPEN_EDGE  = 4;
  localparam int CORE_ACK_EDGE  = 3;
  localparam int ACCESS_TIMEOUT = 4000;

  bit      busy = 1'b0;
  bit      reset_before = 1'b1;
  pasid_edges reg_edges = new();
  pasid_edges core_edges = new();
  bit      released = 1'b0;
  bit      judging = 1'b0;
  bit      ack_before = 1'b0;
  bit      req_before = 1'b0;
  int      acks = 0;
  longint  accesses = 0;
  longint  reg_cycle = 0;

  // reg_clk edge after the release at which a request is first seen
  int      request_edge = 2;

  // reg_clk cycles that csr_req stays high after the acknowledge
  int      hold_cycles = 0;

  // reg_clk edges from the request to the acknowledge of the last access
  int      ack_edges = 0;

  // reg resets that fell while csr_ack and csr_req were high
  int      resets_in_ack = 0;

  // acknowledges around core resets
  realtime ack_rose_at = 0.0;
  int      acks_in_core_reset = 0;
  int      acks_held_in_core_reset = 0;

  initial begin
    csr_req   = 1'b0;
    csr_write = 1'b0;
    csr_addr  = '0;
    csr_wdata = '0;
  end

  // --------------------------------------------------------------------------
  // Accesses are queued and run one at a time by the driver process below
  // --------------------------------------------------------------------------

  typedef struct {
    bit          write;
    logic [11:0] addr;
    logic [31:0] wdata;
  } access_t;

  access_t     pending [$];
  int          issued = 0;
  int          completed = 0;
  logic [31:0] result_data = '0;
  bit          result_done = 1'b0;

  // done is 0 when a reg reset aborted the access
  task automatic access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit done);
    int ticket;
    pending.push_back('{write, addr, wdata});
    issued++;
    ticket = issued;
    wait (completed >= ticket);
    rdata = result_data;
    done  = result_done;
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] data);
    bit done;
    access(1'b0, addr, '0, data, done);
    if (!done)
      fail($sformatf("read of %03h aborted", addr));
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] data);
    bit          done;
    logic [31:0] unused;
    access(1'b1, addr, data, unused, done);
    if (!done)
      fail($sformatf("write of %03h aborted", addr));
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] value, input logic [31:0] mask);
    logic [31:0] data;
    read(addr, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("register %03h reads %08h, expected %08h (mask %08h)", addr, data, value, mask));
  endtask

  // --------------------------------------------------------------------------
  // Four-phase driver
  // --------------------------------------------------------------------------

  // Outputs change on the falling edge so that every process samples them
  // settled at the rising edge.

  initial begin
    access_t current;
    int      waited;
    forever begin
      wait (pending.size() > 0);
      current = pending.pop_front();
      busy        = 1'b1;
      result_done = 1'b0;
      result_data = '0;
      do
        @(posedge reg_clk);
      while (!reg_rst_n || !judging || csr_ack !== 1'b0);
      @(negedge reg_clk);
      while (!reg_rst_n || !reg_edges.past(request_edge - 1))
        @(negedge reg_clk);
      csr_req   = 1'b1;
      csr_write = current.write;
      csr_addr  = current.addr;
      csr_wdata = current.wdata;
      waited = 0;
      forever begin
        @(posedge reg_clk);
        if (!reg_rst_n)
          break;
        if (csr_ack === 1'b1) begin
          result_data = csr_rdata;
          result_done = 1'b1;
          ack_edges   = waited + 1;
          repeat (hold_cycles)
            @(posedge reg_clk);
          break;
        end
        waited++;
        if (waited == ACCESS_TIMEOUT) begin
          fail($sformatf("register access to %03h not acknowledged", current.addr));
          break;
        end
      end
      @(negedge reg_clk);
      csr_req = 1'b0;
      if (result_done) begin
        if ($isunknown(result_data))
          fail($sformatf("register read of %03h returned unknown bits %h", current.addr, result_data));
        waited = 0;
        do begin
          @(posedge reg_clk);
          waited++;
        end while (csr_ack === 1'b1 && reg_rst_n && waited < ACCESS_TIMEOUT);
        if (waited == ACCESS_TIMEOUT)
          fail($sformatf("acknowledge of %03h never dropped", current.addr));
      end
      accesses++;
      busy = 1'b0;
      completed++;
    end
  end

  // --------------------------------------------------------------------------
  // Handshake monitor
  // --------------------------------------------------------------------------

  always @(reg_rst_n)
    reg_edges.change($realtime);

  always @(core_rst_n)
    core_edges.change($realtime);

  always @(posedge reg_clk) begin
    reg_cycle++;
    reg_edges.tick($realtime);
    core_edges.tick($realtime);

    // The registers start at random, so the port is judged only once the
    // reg reset has closed it.
    if (!reg_rst_n && reg_edges.past_held(REG_CLOSE_EDGE + 1))
      judging = 1'b1;

    if (judging) begin
      if (released && csr_ack !== 1'b0) begin
        if (!reg_rst_n && reg_edges.past(REG_CLOSE_EDGE + 1))
          fail($sformatf("csr_ack high at reg_clk edge %0d after reg_rst_n fell", reg_edges.count));
        if (reg_rst_n && reg_edges.count <= REG_OPEN_EDGE)
          fail($sformatf("csr_ack high at reg_clk edge %0d after reg_rst_n rose", reg_edges.count));
      end

      // An acknowledge that rises after the third edge is seen from the fifth.
      if (!core_rst_n && reg_rst_n && core_edges.past(CORE_ACK_EDGE + 2) && csr_ack === 1'b1 && !ack_before)
        fail($sformatf("csr_ack rose at reg_clk edge %0d after core_rst_n fell", core_edges.count - 1));
      if (!core_rst_n && reg_rst_n && ack_before && csr_ack !== 1'b1 && req_before)
        fail("csr_ack dropped during a core reset while csr_req is high");
      if (!core_rst_n && reg_rst_n && ack_before && csr_ack === 1'b1 && req_before &&
          core_edges.count == CORE_ACK_EDGE + 2 + int'(core_edges.late))
        acks_held_in_core_reset++;
      if (released && $isunknown(csr_ack))
        fail("csr_ack unknown after reset");
      if (released && !reg_rst_n && reg_edges.count == 1 && csr_ack === 1'b1 && csr_req)
        resets_in_ack++;

      if (reg_rst_n && !reset_before) begin
        if (csr_req && !req_before)
          acks = 0;
        if (csr_ack === 1'b1 && !ack_before) begin
          if (!csr_req)
            fail("csr_ack raised without a request");
          ack_rose_at = $realtime;
          if (!core_rst_n)
            acks_in_core_reset++;
          acks++;
          if (acks > 1)
            fail("one register request acknowledged twice");
        end
        if (csr_ack === 1'b0 && ack_before && csr_req && req_before && core_rst_n)
          fail("csr_ack dropped while the request is still high");
      end
      if (!reg_rst_n)
        acks = 0;
      if (reg_rst_n && reset_before)
        released = 1'b1;
    end

    ack_before   = judging && csr_ack === 1'b1;
    req_before   = csr_req;
    reset_before = !reg_rst_n;
  end

endmodule
