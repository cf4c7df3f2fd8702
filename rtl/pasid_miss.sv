// ============================================================================
// pasid_miss.sv: fetch entries, fetch headers and completions
// ============================================================================

module pasid_miss
  import pasid_pkg::*;
#(
  parameter  int QUEUES = 64,
  localparam int QW     = $clog2(QUEUES)
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic [ENTRY_W-1:0]      cfg_table_base,
  input  logic                    hif_in_reset,
  input  logic                    flush,
  input  logic                    walk_busy,

  // decision stage
  input  logic [HANDLE_W-1:0]     match_handle,
  input  logic [QW-1:0]           alloc_queue,
  input  logic                    alloc,
  input  logic                    release_valid,
  input  logic [FETCH_W-1:0]      release_index,
  input  logic                    release_wrote,
  input  logic                    stale,
  input  logic [FETCHES-1:0]      hold,
  output logic                    match,
  output logic [FETCH_W-1:0]      match_index,
  output logic                    free_found,
  output logic [FETCH_W-1:0]      free_index,
  output logic [FETCHES-1:0]      woken,
  output logic                    held_found,
  output logic [FETCH_W-1:0]      held_index,
  output logic [FETCHES-1:0]      held_lost,
  output logic [QW-1:0]           release_queue,

  // fetch headers
  output logic                    fetch_valid,
  input  logic                    fetch_ready,
  output logic [HDR_W-1:0]        fetch_header,

  // completions
  input  logic                    cpl_valid,
  input  logic [CPL_TAG_W-1:0]    cpl_tag,
  input  logic [CPL_STATUS_W-1:0] cpl_status,
  input  logic [ENTRY_W-1:0]      cpl_data,

  // fills
  output logic                    fill_valid,
  input  logic                    fill_ready,
  output logic [HANDLE_W-1:0]     fill_handle,
  output logic [ENTRY_W-1:0]      fill_entry,
  output logic                    fill_error,
  output logic [FETCH_W-1:0]      fill_index,
  output logic [FETCHES-1:0]      fill_held,
  output logic                    fill_deferred,
  input  logic                    fill_defer,
  input  logic [FETCH_W-1:0]      fill_defer_index,
  input  logic [FETCHES-1:0]      held_way_empty,

  output logic                    ev_miss,
  output logic                    ev_cpl_dropped,
  output logic [FETCH_W:0]        fetches_used
);

  localparam logic [2:0] F_FREE    = 3'd0;
  localparam logic [2:0] F_NEW     = 3'd1;
  localparam logic [2:0] F_SENDING = 3'd2;
  localparam logic [2:0] F_WAIT    = 3'd3;
  localparam logic [2:0] F_DONE    = 3'd4;
  localparam logic [2:0] F_FILLING = 3'd5;
  localparam logic [2:0] F_HELD    = 3'd6;

  // --------------------------------------------------------------------------
  // Fetch entries
  // --------------------------------------------------------------------------

  logic [2:0]           state  [FETCHES];
  logic [FETCHES-1:0]   stale_flag;
  logic [HANDLE_W-1:0]  handle [FETCHES];
  logic [CONTEXT_W-1:0] data   [FETCHES];
  logic [FETCHES-1:0]   error;
  logic [FETCHES-1:0]   deferred;
  logic [FETCHES-1:0]   parked;
  logic [FETCHES-1:0]   lost;
  logic [FETCHES-1:0]   freed_since;
  logic [QW-1:0]        queue  [FETCHES];

  logic [GEN_W-1:0]     generation;
  logic                 hif_reset_seen;
  logic                 abort;

  // entries whose header may be lost end at the start of a host reset
  assign abort = hif_in_reset && !hif_reset_seen;

  // --------------------------------------------------------------------------
  // Matching and free entry
  // --------------------------------------------------------------------------

  logic [FETCHES-1:0] same_handle;
  logic [FETCHES-1:0] match_map;
  logic [FETCHES-1:0] free_map;
  logic [FETCHES-1:0] new_map;
  logic [FETCHES-1:0] fill_map;
  logic [FETCHES-1:0] fresh_map;
  logic [FETCHES-1:0] used_map;
  logic [FETCHES-1:0] held_map;

  for (genvar f = 0; f < FETCHES; f++) begin : g_map
    assign same_handle[f] = handle[f] == match_handle;
    assign match_map[f]   = state[f] != F_FREE && state[f] != F_HELD && !stale_flag[f] && same_handle[f];
    assign free_map[f]    = state[f] == F_FREE;
    assign new_map[f]     = state[f] == F_NEW;
    assign fill_map[f]    = state[f] == F_DONE && !stale_flag[f] && !parked[f];
    assign fresh_map[f]   = fill_map[f] && !deferred[f];
    assign used_map[f]    = state[f] != F_FREE && state[f] != F_HELD;
    assign fill_held[f]   = state[f] == F_HELD;
    assign held_map[f]    = state[f] == F_HELD && same_handle[f] && !lost[f];
  end

  pasid_order_first #(.WIDTH(FETCHES)) u_match (
    .bits  (match_map),
    .found (match),
    .index (match_index)
  );

  pasid_order_first #(.WIDTH(FETCHES)) u_held (
    .bits  (held_map),
    .found (held_found),
    .index (held_index)
  );

  pasid_order_first #(.WIDTH(FETCHES)) u_free (
    .bits  (free_map),
    .found (free_found),
    .index (free_index)
  );

  assign release_queue = queue[release_index];

  always_comb begin
    fetches_used = '0;
    for (int f = 0; f < FETCHES; f++) begin
      fetches_used = fetches_used + (FETCH_W + 1)'(used_map[f]);
    end
  end

  // --------------------------------------------------------------------------
  // Header sender
  // --------------------------------------------------------------------------

  logic                 load_found;
  logic [FETCH_W-1:0]   load_index;
  logic                 load;
  logic                 send_valid;
  logic [FETCH_W-1:0]   send_index;
  logic [ENTRY_W-1:0]   send_address;
  logic [CPL_TAG_W-1:0] send_tag;
  logic                 send_fire;

  pasid_order_first #(.WIDTH(FETCHES)) u_load (
    .bits  (new_map),
    .found (load_found),
    .index (load_index)
  );

  assign load      = !send_valid && load_found && !hif_in_reset;
  assign send_fire = fetch_valid && fetch_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      send_valid   <= 1'b0;
      send_index   <= '0;
      send_address <= '0;
      send_tag     <= '0;
      ev_miss      <= 1'b0;
    end else begin
      ev_miss <= send_fire;
      if (abort || send_fire) begin
        send_valid <= 1'b0;
      end else if (load) begin
        send_valid   <= 1'b1;
        send_index   <= load_index;
        send_address <= cfg_table_base + {29'd0, handle[load_index], 3'd0};
        send_tag     <= {generation, load_index};
      end
    end
  end

  assign fetch_valid = send_valid && !hif_in_reset;

  always_comb begin
    fetch_header                                   = '0;
    fetch_header[ENTRY_W-1:0]                      = send_address;
    fetch_header[H_FETCH_TAG +: CPL_TAG_W]         = send_tag;
    fetch_header[H_KIND]                           = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Completions and fills
  // --------------------------------------------------------------------------

  logic               cpl_hit;
  logic [FETCH_W-1:0] cpl_index;
  logic               fill_fire;

  assign cpl_index = cpl_tag[FETCH_W-1:0];
  assign cpl_hit   = cpl_valid && cpl_tag[CPL_TAG_W-1:FETCH_W] == generation
                  && state[cpl_index] == F_WAIT;

  // A way of a held set frees only when a hold ends, a response decides or
  // a flush starts, so a fill that found its set held waits for one of
  // these before it is offered again.
  logic way_event;
  logic walk_was_busy;
  logic walk_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_was_busy <= 1'b0;
    end else begin
      walk_was_busy <= walk_busy;
    end
  end

  assign walk_end  = walk_was_busy && !walk_busy;
  assign way_event = |(fill_held & ~hold) || stale || flush || walk_end;
  assign held_lost = lost;

  // fills that found their set held go after the others
  logic               fresh_found;
  logic [FETCH_W-1:0] fresh_index;
  logic               any_found;
  logic [FETCH_W-1:0] any_index;

  pasid_order_first #(.WIDTH(FETCHES)) u_fresh (
    .bits  (fresh_map),
    .found (fresh_found),
    .index (fresh_index)
  );

  pasid_order_first #(.WIDTH(FETCHES)) u_fill (
    .bits  (fill_map),
    .found (any_found),
    .index (any_index)
  );

  assign fill_valid    = any_found;
  assign fill_index    = fresh_found ? fresh_index : any_index;
  assign fill_deferred = !fresh_found;

  // completions of an older generation or of an idle entry
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_cpl_dropped <= 1'b0;
    end else begin
      ev_cpl_dropped <= cpl_valid && !cpl_hit;
    end
  end

  assign fill_handle = handle[fill_index];
  assign fill_entry  = {(ENTRY_W - CONTEXT_W)'(0), data[fill_index]};
  assign fill_error  = error[fill_index];
  assign fill_fire   = fill_valid && fill_ready;

  // --------------------------------------------------------------------------
  // Entry update
  // --------------------------------------------------------------------------

  for (genvar f = 0; f < FETCHES; f++) begin : g_entry

    logic aborted;
    logic completed;
    logic dropped;
    logic unheld;
    logic marked;
    logic put_back;

    assign aborted   = abort && (state[f] == F_NEW || state[f] == F_SENDING || state[f] == F_WAIT);
    assign completed = cpl_hit && cpl_index == FETCH_W'(f);
    assign dropped   = (completed && stale_flag[f]) || (state[f] == F_DONE && stale_flag[f]);
    assign unheld    = state[f] == F_HELD && !hold[f];
    // A response operation carries its fault's handle in the match field.
    // It also marks an entry whose fill the lookup has taken, which the
    // lookup then keeps from the table, so that no later miss joins it. The
    // flag of such an entry ends when its fill decides.
    assign marked    = (stale && same_handle[f] && state[f] != F_FREE && state[f] != F_HELD)
                    || (flush && state[f] != F_FREE && state[f] != F_FILLING && state[f] != F_HELD
                        && !(fill_fire && fill_index == FETCH_W'(f)));
    assign woken[f]  = aborted || dropped || unheld;
    assign put_back  = fill_defer && fill_defer_index == FETCH_W'(f);

    always_ff @(posedge clk) begin
      if (rst) begin
        state[f]      <= F_FREE;
        stale_flag[f] <= 1'b0;
        handle[f]     <= '0;
        data[f]       <= '0;
        error[f]      <= 1'b0;
        queue[f]      <= '0;
        deferred[f]   <= 1'b0;
        parked[f]     <= 1'b0;
        freed_since[f] <= 1'b0;
        lost[f]       <= 1'b0;
      end else if (free_found && free_index == FETCH_W'(f)) begin
        state[f]      <= alloc ? F_NEW : F_FREE;
        stale_flag[f] <= 1'b0;
        deferred[f]   <= 1'b0;
        parked[f]     <= 1'b0;
        handle[f]     <= match_handle;
        queue[f]      <= alloc_queue;
      end else if (aborted || dropped || unheld) begin
        state[f]      <= F_FREE;
        stale_flag[f] <= 1'b0;
        deferred[f]   <= 1'b0;
        parked[f]     <= 1'b0;
      end else begin
        if (marked) begin
          stale_flag[f] <= 1'b1;
        end
        case (state[f])
          F_NEW: begin
            if (load && load_index == FETCH_W'(f)) begin
              state[f] <= F_SENDING;
            end
          end
          F_SENDING: begin
            if (send_fire && send_index == FETCH_W'(f)) begin
              state[f] <= F_WAIT;
            end
          end
          F_WAIT: begin
            if (completed) begin
              state[f] <= F_DONE;
              data[f]  <= cpl_data[CONTEXT_W-1:0];
              error[f] <= cpl_status != CPL_OK;
            end
          end
          F_DONE: begin
            if (way_event) begin
              parked[f] <= 1'b0;
            end
            if (fill_fire && fill_index == FETCH_W'(f)) begin
              state[f]       <= F_FILLING;
              freed_since[f] <= 1'b0;
            end
          end
          // A held entry whose way no longer has its handle is lost, so no
          // flagged lookup joins its hold.
          F_HELD: begin
            if ((stale && same_handle[f]) || flush || held_way_empty[f]) begin
              lost[f] <= 1'b1;
            end
          end
          // The entry stays taken while the fill's waiters hold its way. A
          // fill that found its set held comes back and is offered again,
          // and a flush in that cycle makes it stale.
          F_FILLING: begin
            if (way_event) begin
              freed_since[f] <= 1'b1;
            end
            if (put_back) begin
              state[f]    <= F_DONE;
              deferred[f] <= 1'b1;
              parked[f]   <= !(freed_since[f] || way_event);
              if (flush) begin
                stale_flag[f] <= 1'b1;
              end
            end else if (release_valid && release_index == FETCH_W'(f)) begin
              state[f]      <= F_HELD;
              stale_flag[f] <= 1'b0;
              deferred[f]   <= 1'b0;
              lost[f]       <= !release_wrote || flush;
            end
          end
          default: begin
            state[f] <= state[f];
          end
        endcase
      end
    end

  end

  always_ff @(posedge clk) begin
    if (rst) begin
      generation     <= '0;
      hif_reset_seen <= 1'b0;
    end else begin
      hif_reset_seen <= hif_in_reset;
      if (abort) begin
        generation <= generation + GEN_W'(1);
      end
    end
  end

  // host table bits above the context are not stored
  logic unused_cpl_data;
  assign unused_cpl_data = ^cpl_data[ENTRY_W-1:CONTEXT_W];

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

  a_match_unique: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    $onehot0(match_map));

  a_release_filling: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    release_valid |-> state[release_index] == F_FILLING);

  a_alloc_free: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    alloc |-> free_found);

  for (genvar f = 0; f < FETCHES; f++) begin : g_check
    a_state_legal: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
      state[f] <= F_HELD);
    a_stale_state: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
      stale_flag[f] |-> state[f] != F_FREE && state[f] != F_HELD);
    a_hold_entry: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
      hold[f] |-> state[f] == F_HELD);
    a_put_back: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
      fill_defer && fill_defer_index == FETCH_W'(f) |-> state[f] == F_FILLING);
    a_sending_held: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
      state[f] == F_SENDING |-> send_valid && send_index == FETCH_W'(f));
  end

endmodule
