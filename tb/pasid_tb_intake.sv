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

  // A port closes by the third edge of its clock after a reset falls
  localparam int CLOSE_EDGE = 3;

  typedef struct {
    int           queue;
    logic [127:0] desc;
    bit           timed;
  } item_t;

  item_t  items [$];
  bit     timed_now;
  int     gap_percent = 0;
  longint transfers = 0;
  longint last_transfer;
  longint closed_cycles = 0;
  bit     reset_before = 1'b1;
  int     reset_edges = 0;
  bit     released = 1'b0;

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

  always @(posedge core_clk) begin
    reset_edges = core_rst_n ? 0 : reset_edges + 1;
    if (intake_valid && intake_ready) begin
      if (reset_edges >= CLOSE_EDGE)
        fail("intake transfer while the core domain is in reset");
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
    reset_before = !core_rst_n;

    if (!intake_valid || intake_ready) begin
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
