// ============================================================================
// pasid_tb_intake.sv: queue-engine driver and intake monitor
// ============================================================================

module pasid_tb_intake
  import pasid_pkg::*;
  import pasid_ref_pkg::*;
#(
  parameter int QW = 6
) (
  input  logic              core_clk,
  input  logic              core_rst_n,
  input  longint            cycle,
  output logic              intake_valid,
  output logic [DESC_W-1:0] intake_desc,
  output logic [QW-1:0]     intake_queue,
  input  logic              intake_ready
);

  // Interface 7.1: ready low after the second edge of a core reset, high
  // again after the 262nd edge of its release
  localparam int CLOSE_EDGE = 2;
  localparam int OPEN_EDGE  = 262;

  typedef struct {
    int           queue;
    logic [127:0] desc;
    bit           timed;
  } item_t;

  item_t  items [$];
  bit     timed_now = 1'b0;
  int     gap_percent = 0;
  longint transfers = 0;
  longint last_transfer = 0;
  longint closed_cycles = 0;
  bit     reset_before = 1'b1;
  bit     released = 1'b0;
  bit     judging = 1'b0;
  pasid_edges reset_edges = new();
  int     open_edge = 0;
  bit     open_transfer = 1'b0;

  initial begin
    intake_valid = 1'b0;
    intake_desc  = '0;
    intake_queue = '0;
  end

  // --------------------------------------------------------------------------
  // Test interface
  // --------------------------------------------------------------------------

  function automatic void push(int queue, logic [127:0] desc, bit timed);
    item_t item;
    item.queue = queue;
    item.desc  = desc;
    item.timed = timed;
    items.push_back(item);
  endfunction

  function automatic int waiting();
    return items.size() + int'(intake_valid);
  endfunction

  function automatic void flush();
    items.delete();
  endfunction

  // --------------------------------------------------------------------------
  // Transfer, checks and next descriptor
  // --------------------------------------------------------------------------

  always @(core_rst_n)
    reset_edges.change($realtime);

  always @(posedge core_clk) begin
    reset_edges.tick($realtime);

    // The registers start at random, so the port is judged only once the
    // core reset has closed it.
    if (!core_rst_n && reset_edges.past_held(CLOSE_EDGE + 1))
      judging = 1'b1;

    if (judging) begin
      // port closed from the edge after CLOSE_EDGE until the walk ends
      if (released && intake_ready !== 1'b0) begin
        if (!core_rst_n && reset_edges.past(CLOSE_EDGE + 1))
          fail($sformatf("intake_ready high at core_clk edge %0d after core_rst_n fell", reset_edges.count));
        if (core_rst_n && reset_edges.count <= OPEN_EDGE)
          fail($sformatf("intake_ready high at core_clk edge %0d after core_rst_n rose", reset_edges.count));
      end
      if (core_rst_n && open_edge == 0 && intake_ready === 1'b1) begin
        open_edge     = reset_edges.count;
        open_transfer = intake_valid;
      end
      if (core_rst_n && open_edge == 0 && reset_edges.count == OPEN_EDGE + 1 + int'(reset_edges.late))
        fail($sformatf("intake_ready still low at core_clk edge %0d after core_rst_n rose", reset_edges.count));
      if (!core_rst_n)
        open_edge = 0;

      if (intake_valid && intake_ready) begin
        model.on_intake(int'(intake_queue), intake_desc, cycle, timed_now, !core_rst_n);
        transfers++;
        last_transfer = cycle;
      end

      if (released && $isunknown(intake_ready))
        fail("intake_ready unknown after reset");
      if (core_rst_n && reset_before)
        released = 1'b1;
      if (intake_ready !== 1'b1)
        closed_cycles++;
    end
    reset_before = !core_rst_n;

    if (judging && (!intake_valid || intake_ready)) begin
      if (items.size() > 0 && (gap_percent == 0 || !chance(gap_percent))) begin
        item_t       item;
        logic [127:0] desc;
        item = items.pop_front();
        desc = item.desc;
        desc[SERIAL_LSB +: 32] = model.new_serial();
        intake_valid <= 1'b1;
        intake_desc  <= desc;
        intake_queue <= QW'(item.queue);
        timed_now    <= item.timed;
      end else begin
        intake_valid <= 1'b0;
      end
    end
  end

endmodule
