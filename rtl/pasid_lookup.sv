// ============================================================================
// pasid_lookup.sv: context table lookup, fill and invalidate pipeline
// ============================================================================

module pasid_lookup
  import pasid_pkg::*;
#(
  parameter int QUEUES = 64,
  localparam int QW    = $clog2(QUEUES)
) (
  // scan_en is unused here: the unit has no clock gate
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                clk,
  input  logic                rst,

  // configuration and status
  input  logic                cfg_flush,
  input  logic                cfg_inject_arm,
  input  logic [1:0]          cfg_inject_tag_bits,
  input  logic [1:0]          cfg_inject_data_bits,
  output logic                inject_done,
  output logic                init_done,
  output logic                flush_busy,

  // intake buffer
  input  logic                intake_avail,
  output logic                intake_take,
  input  logic [DESC_W-1:0]   intake_desc,
  input  logic [QW-1:0]       intake_queue,

  // replay
  input  logic                replay_valid,
  input  logic [PARK_W-1:0]   replay_entry,
  input  logic [QW-1:0]       replay_queue,
  output logic                replay_take,
  input  logic [DESC_W-1:0]   replay_desc,
  input  logic                replay_link_valid,
  input  logic [PARK_W-1:0]   replay_link_next,

  // fill
  input  logic                fill_valid,
  output logic                fill_ready,
  input  logic [HANDLE_W-1:0] fill_handle,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [ENTRY_W-1:0]  fill_entry,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                fill_error,
  input  logic [FETCH_W-1:0]  fill_index,
  input  logic [FETCHES-1:0]  fill_held,
  input  logic                fill_deferred,
  output logic                fill_defer,
  output logic [FETCH_W-1:0]  fill_defer_index,
  output logic [FETCHES-1:0]  held_way_empty,

  // page response
  input  logic                rsp_valid,
  output logic                rsp_ready,
  input  logic [HANDLE_W-1:0] rsp_handle,
  input  logic [FAULT_W-1:0]  rsp_index,
  input  logic                rsp_failed,

  // reservations
  input  logic                park_can_reserve,
  output logic                park_reserve,
  input  logic                outq_can_reserve,
  output logic                outq_reserve,

  // events
  output logic                ev_hit,
  output logic                ev_ecc_corrected,
  output logic                ev_ecc_detected,

  // decision stage
  output logic                dec_valid,
  output op_e                 dec_op,
  output logic [DESC_W-1:0]   dec_desc,
  output logic [QW-1:0]       dec_queue,
  output logic [PARK_W-1:0]   dec_entry,
  output logic                dec_link_valid,
  output logic [PARK_W-1:0]   dec_link_next,
  output logic                dec_hit,
  output logic [WAY_W-1:0]    dec_way,
  output context_t            dec_context,
  output logic [19:0]         dec_match_pasid,
  output logic                dec_conflict,
  output logic                dec_ecc_detected,
  output logic                dec_fill_error,
  output logic [FETCH_W-1:0]  dec_fill_index,
  output logic [FAULT_W-1:0]  dec_rsp_index,
  output logic                dec_rsp_failed,
  output logic                dec_wrote
);

  // --------------------------------------------------------------------------
  // Table operation fields
  // --------------------------------------------------------------------------

  // Fills and responses carry their fields in the descriptor bits, which
  // they do not otherwise use.
  localparam int R_CONTEXT_LSB = 32;
  localparam int R_ERROR       = 58;
  localparam int R_INDEX_LSB   = 59;
  localparam int R_FAILED      = 64;
  localparam int RMW_W         = 65;

  localparam logic [31:0] TAG_INVALID = '0;

  function automatic logic [SET_W-1:0] set_of(input logic [HANDLE_W-1:0] handle);
    set_of = handle[7:0] ^ handle[15:8] ^ handle[23:16] ^ handle[31:24];
  endfunction

  function automatic logic is_lookup(input op_e op);
    is_lookup = op == OP_INTAKE || op == OP_REPLAY;
  endfunction

  function automatic logic is_rmw(input op_e op);
    is_rmw = op == OP_FILL || op == OP_RESPONSE;
  endfunction

  // --------------------------------------------------------------------------
  // Pipeline registers
  // --------------------------------------------------------------------------

  logic                s3_valid;
  logic                s3_stale;
  op_e                 s3_op;
  logic [RMW_W-1:0]    s3_rmw;
  logic [PARK_W-1:0]   s3_entry;
  logic [QW-1:0]       s3_queue;

  logic                s4_valid;
  logic                s4_stale;
  op_e                 s4_op;
  logic [DESC_W-1:0]   s4_desc;
  logic [QW-1:0]       s4_queue;
  logic [PARK_W-1:0]   s4_entry;
  logic                s4_link_valid;
  logic [PARK_W-1:0]   s4_link_next;
  logic [SET_W-1:0]    s4_set;
  // s4_set also drives the data SRAM addresses across the core, so the
  // pseudo-LRU read and the hold compare take a copy that stays near them
  logic [SET_W-1:0]    s4_set_near;

  logic                s5_valid;
  logic                s5_stale;
  op_e                 s5_op;
  logic [DESC_W-1:0]   s5_desc;
  logic [QW-1:0]       s5_queue;
  logic [PARK_W-1:0]   s5_entry;
  logic                s5_link_valid;
  logic [PARK_W-1:0]   s5_link_next;
  logic [SET_W-1:0]    s5_set;
  logic                s5_conflict;
  logic [31:0]         s5_tag_word [WAYS];
  logic [WAY_W-1:0]    s5_victim;
  logic [WAYS-1:0]     s5_held;

  logic                s6_valid;
  logic                s6_stale;
  op_e                 s6_op;
  logic [DESC_W-1:0]   s6_desc;
  logic [QW-1:0]       s6_queue;
  logic [PARK_W-1:0]   s6_entry;
  logic                s6_link_valid;
  logic [PARK_W-1:0]   s6_link_next;
  logic [SET_W-1:0]    s6_set;
  logic                s6_conflict;
  logic                s6_full;
  logic                s6_hit;
  logic [WAY_W-1:0]    s6_way;
  logic                s6_write;
  logic                s6_tag_corrected;
  logic                s6_tag_detected;
  logic [63:0]         s6_data_word [WAYS];

  logic [1:0]          inject_data_mask;
  logic                dec_write;

  // --------------------------------------------------------------------------
  // Initialization and flush walk
  // --------------------------------------------------------------------------

  // A flush during a walk starts it again at set 0. init_done stays set
  // once the walk after reset has ended.
  logic                walk_busy;
  logic [SET_W-1:0]    walk_set;
  logic                flush_go;

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_busy <= 1'b1;
      walk_set  <= '0;
      init_done <= 1'b0;
    end else if (cfg_flush) begin
      walk_busy <= 1'b1;
      walk_set  <= '0;
    end else if (flush_go) begin
      walk_set <= walk_set + 1'b1;
      if (walk_set == SET_W'(SETS - 1)) begin
        walk_busy <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

  assign flush_busy = walk_busy;

  // --------------------------------------------------------------------------
  // Cycle 2: admission
  // --------------------------------------------------------------------------

  // A fill or response writes the tag SRAM in its cycle 6, so the slot three
  // cycles behind it is left empty. Only one of them is in cycles 3 to 5 at a
  // time, and one flagged by a conflict is admitted again from cycle 6.
  logic retry;
  logic slot_blocked;
  logic rmw_busy;
  logic rmw_go;
  logic open_slot;
  logic replay_go;
  logic intake_go;

  assign retry        = s6_valid && is_rmw(s6_op) && s6_conflict;
  assign slot_blocked = s5_valid && is_rmw(s5_op);
  assign rmw_busy     = slot_blocked || (s4_valid && is_rmw(s4_op)) || (s3_valid && is_rmw(s3_op)) || retry;

  // A fill that found its set held goes back to its fetch entry, and page
  // responses go ahead of it when it is offered again. Heads that hold the
  // set while they wait on faults are then woken, so it never stops for
  // good.
  assign fill_ready = !rmw_busy && fill_valid && !(fill_deferred && rsp_valid);
  assign rsp_ready  = !rmw_busy && rsp_valid && (!fill_valid || fill_deferred);
  assign rmw_go     = retry || fill_ready || rsp_ready;

  assign open_slot = !slot_blocked && !rmw_go;
  assign flush_go  = open_slot && walk_busy;
  assign replay_go = open_slot && !walk_busy && replay_valid && outq_can_reserve;
  assign intake_go = open_slot && !walk_busy && !replay_valid && intake_avail && park_can_reserve && outq_can_reserve;

  // A response decides in its cycle 7. A fill of its handle admitted in the
  // response's cycle 6, now in cycle 3, or admitted in this cycle carries a
  // completion that may be older than the response, and it has read the
  // tags after the response's write. Such a fill is made stale here, as a
  // flush makes the fills in the pipeline stale: it reaches the decision
  // without writing the table.
  logic                rsp_decided;
  logic [HANDLE_W-1:0] rsp_decided_handle;
  logic                rsp_stale3;
  logic                rsp_stale4;

  assign rsp_decided        = dec_valid && dec_op == OP_RESPONSE;
  assign rsp_decided_handle = dec_desc[D_HANDLE_LSB +: HANDLE_W];
  assign rsp_stale3         = rsp_decided && fill_ready && fill_handle == rsp_decided_handle;
  assign rsp_stale4         = rsp_decided && s3_valid && s3_op == OP_FILL
                           && s3_rmw[HANDLE_W-1:0] == rsp_decided_handle;

  assign replay_take  = replay_go;
  assign intake_take  = intake_go;
  assign park_reserve = intake_go;
  assign outq_reserve = replay_go || intake_go;

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
      s3_stale <= 1'b0;
      s3_op    <= OP_NONE;
      s3_rmw   <= '0;
      s3_entry <= '0;
      s3_queue <= '0;
    end else begin
      s3_valid <= rmw_go || flush_go || replay_go || intake_go;
      s3_stale <= cfg_flush || (retry && s6_stale) || rsp_stale3;
      s3_entry <= replay_entry;
      s3_queue <= replay_queue;
      if (retry) begin
        s3_op  <= s6_op;
        s3_rmw <= s6_desc[RMW_W-1:0];
      end else if (fill_ready) begin
        s3_op  <= OP_FILL;
        s3_rmw <= {1'b0, 2'b00, fill_index, fill_error, fill_error ? CONTEXT_W'(0) : fill_entry[CONTEXT_W-1:0], fill_handle};
      end else if (rsp_ready) begin
        s3_op  <= OP_RESPONSE;
        s3_rmw <= {rsp_failed, rsp_index, 1'b0, CONTEXT_W'(0), rsp_handle};
      end else if (flush_go) begin
        s3_op  <= OP_FLUSH;
        s3_rmw <= RMW_W'(walk_set);
      end else if (replay_go) begin
        s3_op <= OP_REPLAY;
      end else begin
        s3_op <= OP_INTAKE;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Cycle 3: set index and tag read
  // --------------------------------------------------------------------------

  logic [DESC_W-1:0] c3_desc;
  logic [SET_W-1:0]  c3_set;
  logic              flush_write;
  logic [SET_W-1:0]  flush_set;

  always_comb begin
    case (s3_op)
      OP_INTAKE: c3_desc = intake_desc;
      OP_REPLAY: c3_desc = replay_desc;
      default:   c3_desc = DESC_W'(s3_rmw);
    endcase
  end

  // a flush carries its set as the handle, whose set index is the set itself
  assign c3_set      = set_of(c3_desc[D_HANDLE_LSB +: HANDLE_W]);
  assign flush_write = s3_valid && s3_op == OP_FLUSH;
  assign flush_set   = s3_rmw[SET_W-1:0];

  // tag SRAMs: cycle 3 read or flush write, cycle 6 write of a fill or response
  logic [31:0]      fill_tag_word;
  logic [31:0]      tag_wdata;
  logic [SET_W-1:0] tag_addr;
  logic [31:0]      tag_rdata [WAYS];

  assign tag_addr  = s6_write ? s6_set : c3_set;
  assign tag_wdata = (s6_write && s6_op == OP_FILL) ? fill_tag_word : TAG_INVALID;

  for (genvar w = 0; w < WAYS; w++) begin : g_tag
    logic way_write;

    assign way_write = s6_write && s6_way == WAY_W'(w);

    pasid_ram_tag u_ram (
      .clk   (clk),
      .ce    (s3_valid || way_write),
      .we    (flush_write || way_write),
      .addr  (tag_addr),
      .wdata (tag_wdata),
      .rdata (tag_rdata[w])
    );
  end

  // --------------------------------------------------------------------------
  // Conflicts
  // --------------------------------------------------------------------------

  // Each table write flags the operations of its set that have read the tags
  // and not yet left cycle 6. The writer itself is never flagged.
  logic flag4;
  logic flag5;
  logic flag6;

  assign flag4 = (flush_write && s4_set == flush_set) || (s6_write && s4_set == s6_set);
  assign flag5 = (flush_write && s5_set == flush_set) || (s6_write && s5_set == s6_set);
  assign flag6 = flush_write && s6_set == flush_set;

  // --------------------------------------------------------------------------
  // Cycle 4: tag words registered, data read, victim
  // --------------------------------------------------------------------------

  logic              data_read;
  logic              data_write;
  logic [SET_W-1:0]  data_addr;
  logic [63:0]       data_wdata;
  logic [63:0]       fill_data_word;
  logic [63:0]       data_rdata [WAYS];

  always_ff @(posedge clk) begin
    if (rst) begin
      s4_valid      <= 1'b0;
      s4_stale      <= 1'b0;
      s4_op         <= OP_NONE;
      s4_desc       <= '0;
      s4_queue      <= '0;
      s4_entry      <= '0;
      s4_link_valid <= 1'b0;
      s4_link_next  <= '0;
      s4_set        <= '0;
      s4_set_near   <= '0;
    end else begin
      s4_valid      <= s3_valid && s3_op != OP_FLUSH;
      s4_stale      <= s3_stale || cfg_flush || rsp_stale4;
      s4_op         <= s3_op;
      s4_desc       <= c3_desc;
      s4_queue      <= s3_op == OP_INTAKE ? intake_queue : s3_queue;
      s4_entry      <= s3_entry;
      s4_link_valid <= s3_op == OP_REPLAY && replay_link_valid;
      s4_link_next  <= replay_link_next;
      s4_set        <= c3_set;
      s4_set_near   <= c3_set;
    end
  end

  // The data SRAMs are read one cycle after the tags, in cycle 4, and a fill
  // writes its data word in cycle 7, which keeps both in the slot that
  // admission leaves empty and saves a second register stage of data words.
  assign data_read  = s4_valid && is_lookup(s4_op);
  assign data_write = dec_write && dec_op == OP_FILL;
  assign data_addr  = data_write ? set_of(dec_desc[D_HANDLE_LSB +: HANDLE_W]) : s4_set;
  assign data_wdata = fill_data_word ^ {5'b0, inject_data_mask, 57'b0};

  pasid_secded_data_encode u_data_encode (
    .data (57'(dec_desc[R_CONTEXT_LSB +: CONTEXT_W])),
    .word (fill_data_word)
  );

  for (genvar w = 0; w < WAYS; w++) begin : g_data
    logic way_write;

    assign way_write = data_write && dec_way == WAY_W'(w);

    pasid_ram_data u_ram (
      .clk   (clk),
      .ce    (data_read || way_write),
      .we    (way_write),
      .addr  (data_addr),
      .wdata (data_wdata),
      .rdata (data_rdata[w])
    );
  end

  // pseudo-LRU
  logic plru_touch;

  pasid_plru u_plru (
    .clk       (clk),
    .rst       (rst),
    .read_set  (s4_set_near),
    .victim    (s5_victim),
    .touch     (plru_touch),
    .touch_set (s6_set),
    .touch_way (s6_way)
  );

  // ways held for the waiters of a fill, by fetch entry
  logic [SET_W-1:0] hold_set [FETCHES];
  logic [WAY_W-1:0] hold_way [FETCHES];
  logic [WAYS-1:0]  held4;

  always_comb begin
    held4 = '0;
    for (int f = 0; f < FETCHES; f++) begin
      if (fill_held[f] && hold_set[f] == s4_set_near) begin
        held4[hold_way[f]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s5_valid      <= 1'b0;
      s5_stale      <= 1'b0;
      s5_op         <= OP_NONE;
      s5_desc       <= '0;
      s5_queue      <= '0;
      s5_entry      <= '0;
      s5_link_valid <= 1'b0;
      s5_link_next  <= '0;
      s5_set        <= '0;
      s5_conflict   <= 1'b0;
      s5_held       <= '0;
      for (int w = 0; w < WAYS; w++) begin
        s5_tag_word[w] <= '0;
      end
    end else begin
      s5_valid      <= s4_valid;
      s5_stale      <= s4_stale || cfg_flush;
      s5_op         <= s4_op;
      s5_desc       <= s4_desc;
      s5_queue      <= s4_queue;
      s5_entry      <= s4_entry;
      s5_link_valid <= s4_link_valid;
      s5_link_next  <= s4_link_next;
      s5_set        <= s4_set;
      s5_conflict   <= flag4;
      s5_held       <= held4;
      for (int w = 0; w < WAYS; w++) begin
        s5_tag_word[w] <= tag_rdata[w];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Cycle 5: tag correction and compare, way choice
  // --------------------------------------------------------------------------

  logic [25:0]      tag_payload [WAYS];
  logic [WAYS-1:0]  tag_corrected;
  logic [WAYS-1:0]  tag_uncorrectable;
  logic [WAYS-1:0]  way_valid;
  logic [WAYS-1:0]  way_match;
  logic             hit;
  logic [WAY_W-1:0] hit_way;
  logic [WAY_W-1:0] spare_way;
  logic [WAY_W-1:0] victim_way;
  logic [WAY_W-1:0] free_way;
  logic [WAY_W-1:0] fill_way;
  logic             all_held;
  logic             conflict5;
  logic             stale5;
  logic             full5;
  logic             blocked5;

  for (genvar w = 0; w < WAYS; w++) begin : g_tag_check
    pasid_secded_tag_decode u_decode (
      .word          (s5_tag_word[w]),
      .data          (tag_payload[w]),
      .corrected     (tag_corrected[w]),
      .uncorrectable (tag_uncorrectable[w])
    );

    // an uncorrectable tag counts as an invalid way
    assign way_valid[w] = tag_payload[w][TAG_W] && !tag_uncorrectable[w];
    assign way_match[w] = way_valid[w] && tag_payload[w][TAG_W-1:0] == s5_desc[D_HANDLE_LSB + SET_W +: TAG_W];
  end

  assign hit = |way_match;

  // A held way found invalid, its tag word uncorrectable included, has lost
  // its handle. A read flagged by a table write may predate the fill that
  // the hold names, so only an unflagged read marks the entry.
  for (genvar f = 0; f < FETCHES; f++) begin : g_held_way
    assign held_way_empty[f] = s5_valid && s5_op != OP_FLUSH && !conflict5 && fill_held[f]
                            && hold_set[f] == s5_set && !way_valid[hold_way[f]];
  end

  // A held way is replaced only when its tag is invalid, since its waiters
  // then miss whatever the fill does.
  always_comb begin
    spare_way = s5_victim;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (!s5_held[w]) begin
        spare_way = WAY_W'(w);
      end
    end
  end

  assign victim_way = s5_held[s5_victim] ? spare_way : s5_victim;
  assign all_held   = &s5_held;

  always_comb begin
    hit_way  = '0;
    free_way = victim_way;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (way_match[w]) begin
        hit_way = WAY_W'(w);
      end
      if (!way_valid[w]) begin
        free_way = WAY_W'(w);
      end
    end
  end

  assign fill_way  = hit ? hit_way : free_way;
  assign conflict5 = s5_conflict || flag5;

  // A fill still in the pipeline when a flush starts carries an entry read
  // before the flush, so it reaches the decision without writing the table
  // and its waiters fetch again.
  assign stale5 = s5_stale || cfg_flush;

  // a fill that finds every way valid and held leaves without a decision
  assign full5    = s5_op == OP_FILL && !conflict5 && !stale5 && !hit && all_held && &way_valid;
  assign blocked5 = conflict5 || full5;

  always_ff @(posedge clk) begin
    if (rst) begin
      s6_valid         <= 1'b0;
      s6_stale         <= 1'b0;
      s6_op            <= OP_NONE;
      s6_desc          <= '0;
      s6_queue         <= '0;
      s6_entry         <= '0;
      s6_link_valid    <= 1'b0;
      s6_link_next     <= '0;
      s6_set           <= '0;
      s6_conflict      <= 1'b0;
      s6_full          <= 1'b0;
      s6_hit           <= 1'b0;
      s6_way           <= '0;
      s6_write         <= 1'b0;
      s6_tag_corrected <= 1'b0;
      s6_tag_detected  <= 1'b0;
      for (int w = 0; w < WAYS; w++) begin
        s6_data_word[w] <= '0;
      end
    end else begin
      s6_valid         <= s5_valid;
      s6_stale         <= stale5;
      s6_op            <= s5_op;
      s6_desc          <= s5_desc;
      s6_queue         <= s5_queue;
      s6_entry         <= s5_entry;
      s6_link_valid    <= s5_link_valid;
      s6_link_next     <= s5_link_next;
      s6_set           <= s5_set;
      s6_conflict      <= conflict5;
      s6_full          <= full5;
      s6_hit           <= hit;
      s6_way           <= s5_op == OP_FILL ? fill_way : hit_way;
      s6_write         <= s5_valid && !blocked5 && ((s5_op == OP_FILL && !stale5) || (s5_op == OP_RESPONSE && hit));
      s6_tag_corrected <= |tag_corrected;
      s6_tag_detected  <= |tag_uncorrectable;
      for (int w = 0; w < WAYS; w++) begin
        s6_data_word[w] <= data_rdata[w];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Cycle 6: data correction, table writes
  // --------------------------------------------------------------------------

  // only the context bits of the data word are used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [56:0] data_payload;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        data_corrected;
  logic        data_uncorrectable;
  logic        lookup6;
  logic        data_used;
  logic        inject_now;
  logic [31:0] fill_tag_code;

  pasid_secded_data_decode u_data_decode (
    .word          (s6_data_word[s6_way]),
    .data          (data_payload),
    .corrected     (data_corrected),
    .uncorrectable (data_uncorrectable)
  );

  assign lookup6   = s6_valid && is_lookup(s6_op);
  assign data_used = lookup6 && s6_hit;

  // fill tag word, with the injected check-bit errors
  pasid_secded_tag_encode u_tag_encode (
    .data ({1'b0, 1'b1, s6_desc[D_HANDLE_LSB + SET_W +: TAG_W]}),
    .word (fill_tag_code)
  );

  assign inject_now    = s6_write && s6_op == OP_FILL && cfg_inject_arm;
  assign fill_tag_word = fill_tag_code ^ {4'b0, inject_now ? {cfg_inject_tag_bits[1], |cfg_inject_tag_bits} : 2'b00, 26'b0};

  assign plru_touch = data_used || (s6_write && s6_op == OP_FILL);

  // The last pass of a fill through cycle 6 leaves its set and way here,
  // and its fetch entry, held from its decision on, marks them in use.
  logic [FETCH_W-1:0] fill_index6;

  assign fill_index6 = s6_desc[R_INDEX_LSB +: FETCH_W];
  assign fill_defer       = s6_valid && s6_full;
  assign fill_defer_index = fill_index6;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int f = 0; f < FETCHES; f++) begin
        hold_set[f] <= '0;
        hold_way[f] <= '0;
      end
    end else if (s6_valid && s6_op == OP_FILL) begin
      hold_set[fill_index6] <= s6_set;
      hold_way[fill_index6] <= s6_way;
    end
  end

  // --------------------------------------------------------------------------
  // Decision stage outputs and events
  // --------------------------------------------------------------------------

  // The PASID is registered twice. One copy feeds only the pending-fault
  // match, the decision's latest input, and the other every other load.
  always_ff @(posedge clk) begin
    if (rst) begin
      dec_valid        <= 1'b0;
      dec_op           <= OP_NONE;
      dec_desc         <= '0;
      dec_queue        <= '0;
      dec_entry        <= '0;
      dec_link_valid   <= 1'b0;
      dec_link_next    <= '0;
      dec_hit          <= 1'b0;
      dec_way          <= '0;
      dec_context      <= '0;
      dec_match_pasid  <= '0;
      dec_conflict     <= 1'b0;
      dec_ecc_detected <= 1'b0;
      ev_hit           <= 1'b0;
      ev_ecc_corrected <= 1'b0;
      ev_ecc_detected  <= 1'b0;
      inject_done      <= 1'b0;
      inject_data_mask <= '0;
      dec_write        <= 1'b0;
    end else begin
      dec_valid        <= s6_valid && !retry && !fill_defer;
      dec_op           <= s6_op;
      dec_desc         <= s6_desc;
      dec_queue        <= s6_queue;
      dec_entry        <= s6_entry;
      dec_link_valid   <= s6_link_valid;
      dec_link_next    <= s6_link_next;
      dec_hit          <= (s6_hit && !(lookup6 && data_uncorrectable)) || s6_op == OP_FILL;
      dec_way          <= s6_way;
      dec_context      <= data_payload[CONTEXT_W-1:0];
      dec_match_pasid  <= data_payload[19:0];
      dec_conflict     <= s6_conflict || flag6;
      dec_ecc_detected <= data_used && data_uncorrectable;
      ev_hit           <= data_used && !data_uncorrectable;
      ev_ecc_corrected <= s6_valid && (s6_tag_corrected || (data_used && data_corrected));
      ev_ecc_detected  <= s6_valid && (s6_tag_detected || (data_used && data_uncorrectable));
      inject_done      <= inject_now;
      dec_write        <= s6_write;
      inject_data_mask <= inject_now ? {cfg_inject_data_bits[1], |cfg_inject_data_bits} : 2'b00;
    end
  end

  assign dec_wrote      = dec_write;
  assign dec_fill_error = dec_desc[R_ERROR];
  assign dec_fill_index = dec_desc[R_INDEX_LSB +: FETCH_W];
  assign dec_rsp_index  = dec_desc[R_INDEX_LSB +: FAULT_W];
  assign dec_rsp_failed = dec_desc[R_FAILED];

  // --------------------------------------------------------------------------
  // Invariants
  // --------------------------------------------------------------------------

  // Checks start once this unit has been reset: in a two-state run the
  // reset tree starts at a random value, and so does every register here.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_on <= 1'b1;
    end
  end

  // tag SRAM: a cycle 3 access never meets a cycle 6 write
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on) !(s3_valid && s6_write));

  // data SRAM: a cycle 4 read never meets a cycle 7 write
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on) !(data_read && data_write));

  // a retried fill or response always finds its slot free
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on) retry |-> !slot_blocked);

  // a fill replaces no held way that is valid and holds another handle
  a_hold_kept: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    s5_valid && s5_op == OP_FILL && !blocked5 && !stale5 |-> hit || !way_valid[fill_way] || !s5_held[fill_way]);

  // a held entry is never filled again while its waiters hold the way
  a_hold_refill: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    s6_valid && s6_op == OP_FILL |-> !fill_held[fill_index6]);

  // A response decides with no fill or response in cycles 4 to 6, so the
  // fills admitted after it are in cycle 3 or in admission, where the two
  // response marks reach them.
  a_rsp_marks_reach: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    rsp_decided |-> !(s4_valid && is_rmw(s4_op)) && !(s5_valid && is_rmw(s5_op)) && !(s6_valid && is_rmw(s6_op)));

  // a fill that leaves without a decision carries no stale mark
  a_defer_fresh: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    fill_defer |-> s6_op == OP_FILL && !s6_stale && !s6_conflict);

  // fills and responses are written only unflagged, so they never retry
  // after their own write
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on) s6_write |-> !s6_conflict);

endmodule
