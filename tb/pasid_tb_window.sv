// ============================================================================
// pasid_tb_window.sv: table operation probe of the findings cases
// ============================================================================

module pasid_tb_window
  import pasid_pkg::*;
  import pasid_ref_pkg::*;
(
  input logic                 clk,
  input logic                 rsp_valid,
  input logic                 rsp_ready,
  input logic [HANDLE_W-1:0]  rsp_handle,
  input logic                 dec_valid,
  input op_e                  dec_op,
  input logic [DESC_W-1:0]    dec_desc,
  input logic                 cpl_valid,
  input logic [CPL_TAG_W-1:0] cpl_tag,
  input logic                 fill_valid,
  input logic                 fill_ready,
  input logic [HANDLE_W-1:0]  fill_handle
);

  // counts every core_clk edge from time 0, as the bench's core_cycle does
  longint count = 0;

  initial
    pasid_window::probed = 1'b1;

  always @(posedge clk) begin
    if (rsp_valid === 1'b1 && rsp_handle == pasid_window::response_handle && pasid_window::response_offered < 0)
      pasid_window::response_offered = count;

    if (rsp_valid === 1'b1 && rsp_ready === 1'b1 && rsp_handle == pasid_window::response_handle &&
        pasid_window::response_taken < 0)
      pasid_window::response_taken = count;

    if (dec_valid === 1'b1 && dec_op == OP_RESPONSE &&
        dec_desc[D_HANDLE_LSB +: HANDLE_W] == pasid_window::response_handle && pasid_window::response_decided < 0)
      pasid_window::response_decided = count;

    if (cpl_valid === 1'b1 && cpl_tag == pasid_window::tag && pasid_window::completion_taken < 0)
      pasid_window::completion_taken = count;

    if (fill_valid === 1'b1 && fill_ready === 1'b1 && fill_handle == pasid_window::handle &&
        pasid_window::fill_taken < 0)
      pasid_window::fill_taken = count;

    count++;
  end

endmodule

bind pasid_order pasid_tb_window u_window (
  .clk         (clk),
  .rsp_valid   (rsp_valid),
  .rsp_ready   (rsp_ready),
  .rsp_handle  (rsp_handle),
  .dec_valid   (dec_valid),
  .dec_op      (dec_op),
  .dec_desc    (dec_desc),
  .cpl_valid   (cpl_valid),
  .cpl_tag     (cpl_tag),
  .fill_valid  (fill_valid),
  .fill_ready  (fill_ready),
  .fill_handle (fill_handle)
);

// judged lookups of one queue, for the held-way parts
module pasid_tb_lost
  import pasid_pkg::*;
  import pasid_ref_pkg::*;
#(
  parameter int QW = 5
) (
  input logic               clk,
  input logic               judged,
  input logic [QW-1:0]      dec_queue,
  input logic               class_ready,
  input logic               ready_fetch,
  input logic               ready_hold,
  input logic               sel_holds,
  input logic [FETCH_W-1:0] fetch_held_index,
  input logic [FETCHES-1:0] fetch_held_lost
);

  always @(posedge clk)
    if (judged === 1'b1 && int'(dec_queue) == pasid_window::lost_queue) begin
      pasid_window::lost_lookups++;
      if (class_ready === 1'b1) begin
        pasid_window::lost_flagged++;
        if (ready_hold === 1'b1) begin
          pasid_window::lost_entry      = int'(fetch_held_index);
          pasid_window::lost_entry_lost = int'(fetch_held_lost[fetch_held_index]);
        end else if (ready_fetch !== 1'b1 && sel_holds === 1'b1) begin
          pasid_window::lost_kept++;
        end
      end
    end

endmodule

bind pasid_decide pasid_tb_lost #(.QW(QW)) u_lost (
  .clk              (clk),
  .judged           (judged),
  .dec_queue        (dec_queue),
  .class_ready      (class_ready),
  .ready_fetch      (ready_fetch),
  .ready_hold       (ready_hold),
  .sel_holds        (sel_holds),
  .fetch_held_index (fetch_held_index),
  .fetch_held_lost  (fetch_held_lost)
);

// ----------------------------------------------------------------------------
// Fault entry waits of the faultfull case
// ----------------------------------------------------------------------------

module pasid_tb_full_probe #(
  parameter int QUEUES = 32
) (
  input logic       clk,
  input logic       rst,
  input logic [2:0] reason_kind [QUEUES]
);

  localparam logic [2:0] WAIT_FAULT_FULL = 3'd5;

  longint count = 0;
  bit     waiting [QUEUES];

  initial
    foreach (waiting[q])
      waiting[q] = 1'b0;

  always @(posedge clk) begin
    for (int q = 0; q < QUEUES; q++) begin
      if (rst === 1'b0 && reason_kind[q] === WAIT_FAULT_FULL && !waiting[q])
        $display("PROBE fault_full queue %0d waits for a free fault entry from core cycle %0d", q, count);
      waiting[q] = rst === 1'b0 && reason_kind[q] === WAIT_FAULT_FULL;
    end
    count++;
  end

endmodule

module pasid_tb_response_probe
  import pasid_pkg::*;
(
  input logic             clk,
  input logic             rsp_valid,
  input logic             rsp_ready,
  input logic             fault_abort,
  input logic [FAULT_W:0] faults_used
);

  longint count = 0;
  int     offered = 0;
  int     abort_at = 0;
  bit     aborted = 1'b0;

  // a response that waits across a prq reset abort
  always @(posedge clk) begin
    if (rsp_valid === 1'b1 && rsp_ready !== 1'b1) begin
      offered++;
      if (fault_abort === 1'b1 && !aborted) begin
        aborted  = 1'b1;
        abort_at = offered;
      end
    end else if (rsp_valid === 1'b1) begin
      if (aborted)
        $display("PROBE response admitted at core cycle %0d, %0d cycles after it was offered, abort in cycle %0d, %0d fault entries taken",
                 count, offered, abort_at, faults_used);
      offered = 0;
      aborted = 1'b0;
    end
    count++;
  end

endmodule

bind pasid_decide pasid_tb_full_probe #(.QUEUES(QUEUES)) u_full_probe (
  .clk         (clk),
  .rst         (rst),
  .reason_kind (reason_kind)
);

bind pasid_order pasid_tb_response_probe u_response_probe (
  .clk         (clk),
  .rsp_valid   (rsp_valid),
  .rsp_ready   (rsp_ready),
  .fault_abort (fault_abort),
  .faults_used (faults_used)
);

// ----------------------------------------------------------------------------
// Fill entries around a flush walk
// ----------------------------------------------------------------------------

module pasid_tb_walk_probe
  import pasid_pkg::*;
  import pasid_ref_pkg::*;
(
  input logic               clk,
  input logic               flush,
  input logic               walk_busy,
  input logic               walk_end,
  input logic               way_event,
  input logic               fill_defer,
  input logic [FETCH_W-1:0] fill_defer_index,
  input logic [FETCHES-1:0] freed_since
);

  longint count = 0;

  always @(posedge clk) begin
    if (flush === 1'b1)
      pasid_window::flush_cycle = count;
    if (walk_end === 1'b1)
      pasid_window::walk_end_cycle = count;

    if (fill_defer === 1'b1)
      pasid_window::put_back_cycle = count;

    // a fill that goes back to its entry in the cycle of the flush
    if (fill_defer === 1'b1 && flush === 1'b1)
      pasid_window::put_back_in_flush++;

    // a fill that goes back and parks while the walk runs
    if (fill_defer === 1'b1 && walk_busy === 1'b1 && flush === 1'b0 && way_event === 1'b0 &&
        freed_since[fill_defer_index] === 1'b0)
      pasid_window::parked_in_walk++;

    count++;
  end

endmodule

bind pasid_miss pasid_tb_walk_probe u_walk_probe (
  .clk              (clk),
  .flush            (flush),
  .walk_busy        (walk_busy),
  .walk_end         (walk_end),
  .way_event        (way_event),
  .fill_defer       (fill_defer),
  .fill_defer_index (fill_defer_index),
  .freed_since      (freed_since)
);

// ----------------------------------------------------------------------------
// Bit flips in the stored tag words
// ----------------------------------------------------------------------------

// Bound into every instance of the tag SRAM's model. The link SRAMs share
// the model and are left alone.
module pasid_tb_tag_poke;
  import pasid_ref_pkg::*;

  function automatic int way_of(string path);
    for (int i = 0; i + 6 < path.len(); i++)
      if (path.substr(i, i + 5) == "g_tag[")
        return path[i + 6] - "0";
    return -1;
  endfunction

  initial tag_poke_bound = 1'b1;

  always @(tag_poke_request) begin
    int way;
    logic [31:0] word;
    way  = way_of($sformatf("%m"));
    word = fakeram7_256x32.mem[tag_poke_set];
    if (way >= 0 && word[24] && word[23:0] == tag_poke_tag) begin
      fakeram7_256x32.mem[tag_poke_set] = word ^ tag_poke_flip;
      tag_poke_hits++;
      tag_poke_way  = way;
      tag_poke_word = word;
    end
  end
endmodule

bind fakeram7_256x32 pasid_tb_tag_poke u_tag_poke ();

// ----------------------------------------------------------------------------
// Fill written in the flush cycle
// ----------------------------------------------------------------------------

// The release one cycle after a flush, with the lost mark that it sets, and
// the first judged lookup of the watched queue after it.
module pasid_tb_release_probe
  import pasid_pkg::*;
  import pasid_ref_pkg::*;
(
  input logic clk,
  input logic flush,
  input logic release_valid,
  input logic release_wrote
);
  longint count = 0;
  bit     flush_before = 1'b0;
  always @(posedge clk) begin
    if (release_valid === 1'b1 && flush_before) begin
      pasid_window::release_after_flush = count;
      pasid_window::release_lost        = int'(!release_wrote || flush);
    end
    flush_before = flush === 1'b1;
    count++;
  end
endmodule

module pasid_tb_holder_probe
  import pasid_pkg::*;
  import pasid_ref_pkg::*;
#(
  parameter int QW = 5
) (
  input logic               clk,
  input logic               judged,
  input logic [QW-1:0]      dec_queue,
  input logic               class_miss,
  input logic               sel_holds,
  input logic [FETCHES-1:0] fetch_held_lost,
  input logic [FETCH_W-1:0] hold_entry
);
  longint count = 0;
  always @(posedge clk) begin
    if (judged === 1'b1 && int'(dec_queue) == pasid_window::release_queue &&
        pasid_window::release_after_flush >= 0 && pasid_window::holder_judged < 0) begin
      pasid_window::holder_judged     = count;
      pasid_window::holder_missed     = int'(class_miss === 1'b1);
      pasid_window::holder_entry_lost = sel_holds === 1'b1 ? int'(fetch_held_lost[hold_entry]) : -1;
    end
    count++;
  end
endmodule

bind pasid_miss pasid_tb_release_probe u_release_probe (
  .clk           (clk),
  .flush         (flush),
  .release_valid (release_valid),
  .release_wrote (release_wrote)
);

bind pasid_decide pasid_tb_holder_probe #(.QW(QW)) u_holder_probe (
  .clk             (clk),
  .judged          (judged),
  .dec_queue       (dec_queue),
  .class_miss      (class_miss),
  .sel_holds       (sel_holds),
  .fetch_held_lost (fetch_held_lost),
  .hold_entry      (hold_index[dec_queue])
);
