// ============================================================================
// pasid_reqgen.sv: header build, output queue and header pairing
// ============================================================================

module pasid_reqgen
  import pasid_pkg::*;
#(
  parameter int QUEUES = 64,
  localparam int QW    = $clog2(QUEUES)
) (
  input  logic              scan_en,
  input  logic              clk,
  input  logic              rst,
  input  logic              emit_valid,
  input  logic [DESC_W-1:0] emit_desc,
  input  logic [QW-1:0]     emit_queue,
  // only the PASID of the context reaches the header
  /* verilator lint_off UNUSEDSIGNAL */
  input  context_t          emit_context,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic              outq_can_reserve,
  input  logic              outq_reserve,
  input  logic              outq_release,
  input  logic              fetch_valid,
  output logic              fetch_ready,
  input  logic [HDR_W-1:0]  fetch_header,
  input  logic              hif_in_reset,
  input  logic              pair_load,
  input  logic [2:0]        credit_avail,
  output logic [1:0]        credit_take,
  output logic [1:0]        pair_valid,
  output logic [PAIR_W-1:0] pair_hdr
);

  localparam int PW = $clog2(OUTQ_DEPTH);
  localparam int CW = PW + 1;

  // --------------------------------------------------------------------------
  // Cycle 8: header build
  // --------------------------------------------------------------------------

  logic [HDR_W-1:0] header;

  assign header[DESC_W-1:0]                = emit_desc;
  assign header[H_PASID_LSB +: 20]         = emit_context.pasid;
  assign header[H_PRIV]                    = emit_desc[D_PRIV];
  assign header[H_EXEC]                    = emit_desc[D_EXEC];
  assign header[H_KIND]                    = 1'b0;
  assign header[H_QUEUE_LSB +: 7]          = 7'(emit_queue);
  assign header[HDR_W-1:H_QUEUE_LSB+7]     = '0;

  // --------------------------------------------------------------------------
  // Output queue
  // --------------------------------------------------------------------------

  logic [HDR_W-1:0] entry [OUTQ_DEPTH];
  logic [PW-1:0]    head;
  logic [PW-1:0]    head_next;
  logic [PW-1:0]    tail;
  logic [CW-1:0]    count;
  logic [1:0]       pop;

  for (genvar i = 0; i < OUTQ_DEPTH; i++) begin : g_entry
    logic entry_clk;

    pasid_clock_gate u_gate (
      .clk         (clk),
      .enable      ((emit_valid && tail == PW'(i)) || rst),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    logic [HDR_W-1:0] data;

    always_ff @(posedge entry_clk) begin
      if (rst) begin
        data <= '0;
      end else begin
        data <= header;
      end
    end

    assign entry[i] = data;
  end

  assign head_next = head + 1'b1;

  always_ff @(posedge clk) begin
    if (rst) begin
      head  <= '0;
      tail  <= '0;
      count <= '0;
    end else begin
      head  <= head + PW'(pop);
      tail  <= tail + PW'(emit_valid);
      count <= count + CW'(emit_valid) - CW'(pop);
    end
  end

  // --------------------------------------------------------------------------
  // Reservations
  // --------------------------------------------------------------------------

  // Every queued header and every admitted operation that may still emit
  // holds one slot, so an emit always finds room.
  logic [CW-1:0] committed;
  logic [CW-1:0] committed_next;

  assign committed_next = committed + CW'(outq_reserve) - CW'(outq_release) - CW'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      committed        <= '0;
      outq_can_reserve <= 1'b0;
    end else begin
      committed        <= committed_next;
      outq_can_reserve <= committed_next < CW'(OUTQ_DEPTH);
    end
  end

  // --------------------------------------------------------------------------
  // Fetch header slot
  // --------------------------------------------------------------------------

  logic             fetch_full;
  logic             fetch_clk;
  logic [HDR_W-1:0] fetch_hdr;
  logic             take_fetch;

  assign fetch_ready = !fetch_full;

  pasid_clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      ((fetch_valid && !fetch_full) || rst),
    .test_enable (scan_en),
    .gclk        (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    if (rst) begin
      fetch_hdr <= '0;
    end else begin
      fetch_hdr <= fetch_header;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_full <= 1'b0;
    end else if (fetch_valid && !fetch_full) begin
      fetch_full <= 1'b1;
    end else if (take_fetch) begin
      fetch_full <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Cycle 9: pair register
  // --------------------------------------------------------------------------

  // Loaded only on the core edge between hif edges, with one credit for each
  // header. A fetch header goes ahead of the request headers.
  logic [1:0]       credits;
  logic [1:0]       room;
  logic [1:0]       take_total;
  logic             load;
  logic             pair_clk;
  logic [HDR_W-1:0] slot0;
  logic [HDR_W-1:0] slot1;
  logic             held;
  logic [1:0]       held_valid;
  logic             lost;
  logic             resend;

  assign credits    = (credit_avail > 3'd2) ? 2'd2 : credit_avail[1:0];
  assign load       = pair_load && !held;
  assign take_fetch = load && fetch_full && credits != 2'd0;
  assign room       = credits - 2'(take_fetch);

  always_comb begin
    pop = 2'd0;
    if (load) begin
      if (count >= CW'(2)) begin
        pop = room;
      end else if (count[0] && room != 2'd0) begin
        pop = 2'd1;
      end
    end
  end

  assign take_total = pop + 2'(take_fetch);
  assign slot0      = take_fetch ? fetch_hdr : entry[head];
  assign slot1      = take_fetch ? entry[head] : entry[head_next];

  pasid_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (take_total != 2'd0 || rst),
    .test_enable (scan_en),
    .gclk        (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    if (rst) begin
      pair_hdr <= '0;
    end else begin
      pair_hdr <= {slot1, slot0};
    end
  end

  // --------------------------------------------------------------------------
  // Resend after a hif reset
  // --------------------------------------------------------------------------

  // A pair that the host register takes while the port is closed never
  // reaches the host. Its headers stay in the pair register and are sent
  // again once the port has opened and new credits have come for both.
  assign lost   = pair_load && hif_in_reset && pair_valid != 2'b00;
  assign resend = pair_load && held && !hif_in_reset && credits != 2'd0 && (!held_valid[1] || credits == 2'd2);

  always_ff @(posedge clk) begin
    if (rst) begin
      held       <= 1'b0;
      held_valid <= 2'b00;
    end else if (lost) begin
      held       <= 1'b1;
      held_valid <= pair_valid;
    end else if (resend) begin
      held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid <= 2'b00;
    end else if (resend) begin
      pair_valid <= held_valid;
    end else if (pair_load) begin
      pair_valid <= {take_total == 2'd2, take_total != 2'd0};
    end
  end

  assign credit_take = {pair_valid[1], pair_valid[0] && !pair_valid[1]};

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
      a_reserve_room:       assert (!outq_reserve || outq_can_reserve);
      a_reserved_headers:   assert (committed >= count);
      a_emit_room:          assert (!emit_valid || count < CW'(OUTQ_DEPTH));
      a_no_credit_in_reset: assert (!hif_in_reset || credit_avail == 3'd0);
    end
  end

endmodule
