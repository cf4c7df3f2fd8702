// ============================================================================
// pasid_decide.sv: decision stage and per-queue park lists
// ============================================================================

module pasid_decide
  import pasid_pkg::*;
#(
  parameter  int QUEUES = 64,
  localparam int QW     = $clog2(QUEUES)
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic [QUEUES-1:0]        cfg_queue_enable,
  input  logic [QUEUES-1:0]        cfg_queue_priv,

  // decision-stage operation
  input  logic                     dec_valid,
  input  op_e                      dec_op,
  input  logic [DESC_W-1:0]        dec_desc,
  input  logic [QW-1:0]            dec_queue,
  input  logic [PARK_W-1:0]        dec_entry,
  input  logic                     dec_link_valid,
  input  logic [PARK_W-1:0]        dec_link_next,
  input  logic                     dec_hit,
  input  context_t                 dec_context,
  input  logic                     dec_conflict,
  input  logic                     dec_ecc_detected,
  input  logic                     dec_fill_error,
  input  logic [FETCH_W-1:0]       dec_fill_index,
  input  logic [FAULT_W-1:0]       dec_rsp_index,
  input  logic                     dec_rsp_failed,

  // park buffer
  input  logic                     alloc_valid,
  input  logic [PARK_W-1:0]        alloc_entry,
  input  logic                     successor_valid,
  input  logic [PARK_W-1:0]        successor_entry,
  output logic                     successor_take,
  output logic                     link_write,
  output logic [PARK_W-1:0]        link_entry,
  output logic                     park_alloc,
  output logic                     park_return,
  output logic                     park_free,
  output logic                     stream_stop,
  output logic [QUEUES*PARK_W-1:0] list_head,
  output logic [QUEUES*PARK_W-1:0] list_tail,
  output logic [QUEUES-1:0]        list_ready,
  output logic [QUEUES-1:0]        list_nonempty,

  // miss handler
  input  logic                     fetch_match,
  input  logic [FETCH_W-1:0]       fetch_match_index,
  input  logic                     fetch_free_found,
  input  logic [FETCH_W-1:0]       fetch_free_index,
  input  logic [FETCHES-1:0]       fetch_woken,
  input  logic                     fetch_held_found,
  input  logic [FETCH_W-1:0]       fetch_held_index,
  input  logic [FETCHES-1:0]       fetch_held_lost,
  input  logic [QW-1:0]            fetch_queue,
  output logic                     fetch_alloc,
  output logic                     fetch_release,
  output logic                     fetch_stale,
  output logic [FETCHES-1:0]       fetch_hold,

  // fault unit
  input  logic                     fault_match,
  input  logic [FAULT_W-1:0]       fault_match_index,
  input  logic                     fault_free_found,
  input  logic [FAULT_W-1:0]       fault_free_index,
  input  logic                     fault_abort,
  output logic                     fault_alloc,
  output logic                     fault_release,

  // emit and events
  output logic                     emit_valid,
  output logic [DESC_W-1:0]        emit_desc,
  output logic [QW-1:0]            emit_queue,
  output context_t                 emit_context,
  output logic                     outq_release,
  output logic                     ev_replay,
  output logic                     ev_error,
  output logic [2:0]               ev_error_cause,
  output logic [QW-1:0]            ev_error_queue
);

  // --------------------------------------------------------------------------
  // Wait reasons of a list head
  // --------------------------------------------------------------------------

  localparam logic [2:0] WAIT_READY      = 3'd0;
  localparam logic [2:0] WAIT_PAGE       = 3'd1;
  localparam logic [2:0] WAIT_FETCH      = 3'd2;
  localparam logic [2:0] WAIT_FETCH_FULL = 3'd3;
  localparam logic [2:0] WAIT_FAULT      = 3'd4;
  localparam logic [2:0] WAIT_FAULT_FULL = 3'd5;

  // --------------------------------------------------------------------------
  // Per-queue list state
  // --------------------------------------------------------------------------

  logic [PARK_W-1:0]  head        [QUEUES];
  logic [PARK_W-1:0]  tail        [QUEUES];
  logic [QUEUES-1:0]  nonempty;
  logic [2:0]         reason_kind [QUEUES];
  logic [FAULT_W-1:0] reason_index[QUEUES];
  logic [QUEUES-1:0]  fill_waiter;
  logic [FETCH_W-1:0] hold_index  [QUEUES];

  logic [PARK_W-1:0]  sel_head;
  logic [PARK_W-1:0]  sel_tail;
  logic               sel_nonempty;
  logic [2:0]         sel_kind;
  logic               sel_holds;
  logic               sel_enable;
  logic               sel_priv;

  assign sel_head     = head[dec_queue];
  assign sel_tail     = tail[dec_queue];
  assign sel_nonempty = nonempty[dec_queue];
  assign sel_kind     = reason_kind[dec_queue];
  assign sel_enable   = cfg_queue_enable[dec_queue];
  assign sel_priv     = cfg_queue_priv[dec_queue];
  assign sel_holds    = fill_waiter[dec_queue];

  assign list_nonempty = nonempty;

  for (genvar q = 0; q < QUEUES; q++) begin : g_export
    assign list_head[q*PARK_W +: PARK_W] = head[q];
    assign list_tail[q*PARK_W +: PARK_W] = tail[q];
    assign list_ready[q] = nonempty[q] && (reason_kind[q] == WAIT_READY || reason_kind[q] == WAIT_PAGE);
  end

  // --------------------------------------------------------------------------
  // Operation classes
  // --------------------------------------------------------------------------

  logic intake_op;
  logic replay_op;
  logic fill_op;
  logic response_op;
  logic is_head;
  logic drop;
  logic order_park;
  logic judged;
  logic page_error;

  assign intake_op   = dec_valid && dec_op == OP_INTAKE;
  assign replay_op   = dec_valid && dec_op == OP_REPLAY;
  assign fill_op     = dec_valid && dec_op == OP_FILL;
  assign response_op = dec_valid && dec_op == OP_RESPONSE;

  assign is_head    = sel_nonempty && sel_head == dec_entry;
  assign drop       = replay_op && !is_head;
  assign order_park = intake_op && sel_nonempty;
  assign judged     = (intake_op && !sel_nonempty) || (replay_op && is_head);
  assign page_error = replay_op && is_head && sel_kind == WAIT_PAGE;

  // --------------------------------------------------------------------------
  // Outcome of a judged lookup
  // --------------------------------------------------------------------------

  logic miss;
  logic permission_fail;

  assign miss = !dec_hit || dec_ecc_detected;

  assign permission_fail = (dec_desc[D_WRITE] && !dec_context.write)
                         || (!dec_desc[D_WRITE] && !dec_context.read)
                         || (dec_desc[D_EXEC] && !dec_context.exec)
                         || (dec_desc[D_PRIV] && !(dec_context.priv && sel_priv));

  // Every check but the fault match uses registered inputs, so the classes
  // below settle early and the match selects among them last.
  logic class_ready;
  logic class_disabled;
  logic class_miss;
  logic class_not_valid;
  logic class_permission;
  logic class_hit;

  assign class_ready      = judged && !page_error && dec_conflict;
  assign class_disabled   = judged && !page_error && !dec_conflict && !sel_enable;
  assign class_miss       = judged && !page_error && !dec_conflict && sel_enable && miss;
  assign class_not_valid  = judged && !page_error && !dec_conflict && sel_enable && !miss
                          && !dec_context.present;
  assign class_permission = judged && !page_error && !dec_conflict && sel_enable && !miss
                          && dec_context.present && permission_fail;
  assign class_hit        = judged && !page_error && !dec_conflict && sel_enable && !miss
                          && dec_context.present && !permission_fail;

  logic               wait_early;
  logic               hit_resident;
  logic               wait_now;
  logic               error_now;
  logic               emit_now;
  logic [2:0]         error_cause;

  assign wait_early   = class_ready || class_miss || (class_hit && !dec_context.resident);
  assign hit_resident = class_hit && dec_context.resident;
  assign wait_now     = wait_early || (class_hit && fault_match);
  assign emit_now     = hit_resident && !fault_match;
  assign error_now    = page_error || class_disabled || class_not_valid || class_permission;

  always_comb begin
    if (page_error) begin
      error_cause = CAUSE_PAGE;
    end else if (class_disabled) begin
      error_cause = CAUSE_DISABLED;
    end else if (class_not_valid) begin
      error_cause = CAUSE_NOT_VALID;
    end else begin
      error_cause = CAUSE_PERMISSION;
    end
  end

  // miss: join a fetch of the handle, else take a free fetch entry
  logic [2:0]         fetch_kind;
  logic [FAULT_W-1:0] fetch_index;
  logic               fetch_outside;

  assign fetch_index = FAULT_W'(fetch_match ? fetch_match_index : fetch_free_index);
  assign fetch_alloc = class_miss && !fetch_match && fetch_free_found;

  // a new wait can only meet a free of the same cycle made outside this op
  always_comb begin
    if (fetch_match || fetch_free_found) begin
      fetch_kind = fetch_woken[fetch_index[FETCH_W-1:0]] ? WAIT_READY : WAIT_FETCH;
    end else begin
      fetch_kind = fetch_outside ? WAIT_READY : WAIT_FETCH_FULL;
    end
  end

  // A flagged lookup joins a fetch of its handle in flight, or the hold of
  // its handle's filled way, so that fetches of its handle by other queues
  // cannot follow one another while table writes flag it.
  logic       ready_fetch;
  logic [2:0] ready_fetch_kind;
  logic       ready_hold;

  assign ready_fetch      = class_ready && fetch_match;
  assign ready_fetch_kind = fetch_woken[fetch_match_index] ? WAIT_READY : WAIT_FETCH;
  assign ready_hold       = class_ready && !fetch_match && fetch_held_found
                          && (!sel_holds || fetch_held_lost[hold_index[dec_queue]])
                          && fetch_hold[fetch_held_index];

  // not resident: join a fault of the PASID, else take a free fault entry
  logic [2:0]         fault_new_kind;
  logic [2:0]         joined_kind;
  logic [FAULT_W-1:0] joined_index;
  logic [2:0]         single_kind;
  logic [FAULT_W-1:0] single_index;
  logic [2:0]         kind_next;
  logic [FAULT_W-1:0] index_next;

  assign fault_alloc = class_hit && !fault_match && !dec_context.resident && fault_free_found;

  always_comb begin
    if (fault_abort) begin
      fault_new_kind = WAIT_READY;
    end else if (fault_free_found) begin
      fault_new_kind = WAIT_FAULT;
    end else begin
      fault_new_kind = WAIT_FAULT_FULL;
    end
  end

  // reason when the PASID has a pending fault, and when it has none
  always_comb begin
    joined_kind  = WAIT_READY;
    joined_index = '0;
    single_kind  = WAIT_READY;
    single_index = '0;
    if (class_miss) begin
      joined_kind  = fetch_kind;
      joined_index = fetch_index;
      single_kind  = fetch_kind;
      single_index = fetch_index;
    end else if (ready_fetch) begin
      joined_kind  = ready_fetch_kind;
      joined_index = FAULT_W'(fetch_match_index);
      single_kind  = ready_fetch_kind;
      single_index = FAULT_W'(fetch_match_index);
    end else if (class_hit) begin
      joined_kind  = fault_abort ? WAIT_READY : WAIT_FAULT;
      joined_index = fault_match_index;
      if (!dec_context.resident) begin
        single_kind  = fault_new_kind;
        single_index = fault_free_index;
      end
    end
  end

  assign kind_next  = fault_match ? joined_kind : single_kind;
  assign index_next = fault_match ? joined_index : single_index;

  // --------------------------------------------------------------------------
  // List changes
  // --------------------------------------------------------------------------

  logic new_head;
  logic head_stays;
  logic pop;
  logic pop_last;

  assign new_head   = intake_op && judged && wait_now;
  assign head_stays = replay_op && judged && wait_now;
  assign pop        = replay_op && judged && !wait_now;
  assign pop_last   = pop && sel_tail == dec_entry;

  // new entries are appended at the tail, whose link word is written now
  assign link_write = order_park;
  assign link_entry = sel_tail;

  assign park_alloc     = order_park || new_head;
  assign park_return    = intake_op && !park_alloc;
  assign park_free      = pop;
  assign stream_stop    = head_stays || pop_last;
  assign successor_take = pop && !pop_last && !dec_link_valid;

  // Values for the selected queue. A judged intake finds its list empty, so
  // head, tail and reason may be written even when it leaves at once. A
  // replayed head that waits keeps its place, so the late wait only enables
  // the head write.
  logic [PARK_W-1:0]  head_next;
  logic               head_moves;
  logic               nonempty_next;

  assign head_moves = intake_op || !wait_now;

  always_comb begin
    if (intake_op) begin
      head_next     = alloc_entry;
      nonempty_next = wait_now;
    end else begin
      head_next     = dec_link_valid ? dec_link_next : successor_entry;
      nonempty_next = wait_now || sel_tail != dec_entry;
    end
  end

  // --------------------------------------------------------------------------
  // Wake-up
  // --------------------------------------------------------------------------

  logic [FETCHES-1:0] fetch_wake;
  logic               fetch_any;
  logic               fault_any;

  always_comb begin
    fetch_wake = fetch_woken;
    if (fill_op) begin
      fetch_wake[dec_fill_index] = 1'b1;
    end
  end

  assign fetch_any     = |fetch_wake;
  assign fetch_outside = |fetch_woken;
  assign fault_any     = response_op || fault_abort;

  assign fetch_release = fill_op;
  assign fetch_stale   = response_op;
  assign fault_release = response_op;

  // A head woken by a fill keeps that fill's way from eviction until its
  // lookup is judged and leaves or misses, so it cannot miss again on its
  // own handle. A lookup flagged by a table write, and a hit that waits on
  // a fault of its PASID or for a free fault entry, keep the hold.
  always_comb begin
    fetch_hold = '0;
    for (int q = 0; q < QUEUES; q++) begin
      if (fill_waiter[q]) begin
        fetch_hold[hold_index[q]] = 1'b1;
      end
    end
  end

  logic keep_hold;

  assign keep_hold = class_hit && (fault_match || (!dec_context.resident && !fault_free_found));

  // --------------------------------------------------------------------------
  // Per-queue update
  // --------------------------------------------------------------------------

  for (genvar q = 0; q < QUEUES; q++) begin : g_queue

    logic       selected;
    logic [2:0] kind_woken;
    logic       filled;

    assign selected = dec_queue == QW'(q);
    assign filled   = fill_op && reason_kind[q] == WAIT_FETCH
                   && reason_index[q][FETCH_W-1:0] == dec_fill_index;

    always_comb begin
      kind_woken = reason_kind[q];
      case (reason_kind[q])
        WAIT_FETCH: begin
          if (fetch_wake[reason_index[q][FETCH_W-1:0]]) begin
            kind_woken = WAIT_READY;
          end
        end
        WAIT_FETCH_FULL: begin
          if (fetch_any) begin
            kind_woken = WAIT_READY;
          end
        end
        WAIT_FAULT: begin
          if (response_op && reason_index[q] == dec_rsp_index) begin
            kind_woken = dec_rsp_failed ? WAIT_PAGE : WAIT_READY;
          end else if (fault_abort) begin
            kind_woken = WAIT_READY;
          end
        end
        WAIT_FAULT_FULL: begin
          if (fault_any) begin
            kind_woken = WAIT_READY;
          end
        end
        default: begin
          kind_woken = reason_kind[q];
        end
      endcase
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        head[q]         <= '0;
        tail[q]         <= '0;
        nonempty[q]     <= 1'b0;
        reason_kind[q]  <= WAIT_READY;
        reason_index[q] <= '0;
        fill_waiter[q]  <= 1'b0;
        hold_index[q]   <= '0;
      end else if (selected && judged) begin
        if (head_moves) begin
          head[q] <= head_next;
        end
        tail[q]        <= intake_op ? alloc_entry : tail[q];
        nonempty[q]    <= nonempty_next;
        reason_kind[q] <= kind_next;
        if (!class_ready) begin
          reason_index[q] <= index_next;
          if (!keep_hold) begin
            fill_waiter[q] <= 1'b0;
          end
        end else if (ready_fetch) begin
          reason_index[q] <= index_next;
          fill_waiter[q]  <= 1'b0;
        end else if (ready_hold) begin
          fill_waiter[q] <= 1'b1;
          hold_index[q]  <= fetch_held_index;
        end
      end else begin
        if (selected && order_park) begin
          tail[q] <= alloc_entry;
        end
        reason_kind[q] <= kind_woken;
        if (filled) begin
          fill_waiter[q] <= 1'b1;
          hold_index[q]  <= dec_fill_index;
        end
      end
    end

  end

  // --------------------------------------------------------------------------
  // Emit and events
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      emit_valid     <= 1'b0;
      emit_desc      <= '0;
      emit_queue     <= '0;
      emit_context   <= '0;
      outq_release   <= 1'b0;
      ev_replay      <= 1'b0;
      ev_error       <= 1'b0;
      ev_error_cause <= CAUSE_NONE;
      ev_error_queue <= '0;
    end else begin
      emit_valid     <= emit_now;
      emit_desc      <= dec_desc;
      emit_queue     <= dec_queue;
      emit_context   <= dec_context;
      outq_release   <= (intake_op || replay_op) && !emit_now;
      ev_replay      <= replay_op && !drop;
      ev_error       <= error_now || (fill_op && dec_fill_error);
      ev_error_cause <= error_now ? error_cause : CAUSE_FETCH;
      ev_error_queue <= error_now ? dec_queue : fetch_queue;
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // Checks start once this unit has been reset: in a two-state run the
  // reset tree starts at a random value, and so does every register here.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_on <= 1'b1;
    end
  end

  // a park always finds an entry, because admission reserved one
  a_alloc_ready: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    park_alloc |-> alloc_valid);

  a_successor: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    successor_take |-> successor_valid);

  a_reason_legal: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    sel_kind <= WAIT_FAULT_FULL);

  // a head that holds a fill's way is ready, or waits on a fault
  for (genvar q = 0; q < QUEUES; q++) begin : g_check_hold
    a_hold_ready: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
      fill_waiter[q] |-> nonempty[q] && reason_kind[q] != WAIT_FETCH && reason_kind[q] != WAIT_FETCH_FULL);
  end

  // a replayed head carries a valid link only while it is not the tail
  a_tail_link: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    pop && dec_link_valid |-> sel_tail != dec_entry);

endmodule
