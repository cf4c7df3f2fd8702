// ============================================================================
// pasid_park.sv: park store, free list and replay stream
// ============================================================================

module pasid_park
  import pasid_pkg::*;
#(
  parameter  int QUEUES = 64,
  localparam int QW     = $clog2(QUEUES)
) (
  input  logic                     clk,
  input  logic                     rst,

  // decision stage
  input  logic                     dec_valid,
  input  op_e                      dec_op,
  input  logic [DESC_W-1:0]        dec_desc,
  input  logic [QW-1:0]            dec_queue,
  input  logic [PARK_W-1:0]        dec_entry,
  input  logic                     link_write,
  input  logic [PARK_W-1:0]        link_entry,
  input  logic                     park_alloc,
  input  logic                     park_return,
  input  logic                     park_free,
  input  logic                     successor_take,
  input  logic                     stream_stop,
  input  logic [QUEUES*PARK_W-1:0] list_head,
  input  logic [QUEUES*PARK_W-1:0] list_tail,
  input  logic [QUEUES-1:0]        list_ready,
  input  logic [QUEUES-1:0]        list_nonempty,
  output logic                     alloc_valid,
  output logic [PARK_W-1:0]        alloc_entry,
  output logic                     successor_valid,
  output logic [PARK_W-1:0]        successor_entry,

  // replay read port
  output logic                     replay_valid,
  output logic [PARK_W-1:0]        replay_entry,
  output logic [QW-1:0]            replay_queue,
  input  logic                     replay_take,
  output logic [DESC_W-1:0]        replay_desc,
  output logic                     replay_link_valid,
  output logic [PARK_W-1:0]        replay_link_next,

  // admission
  output logic                     park_can_reserve,
  input  logic                     park_reserve,
  output logic [PARK_W:0]          park_used
);

  localparam int BANK_ENTRIES = PARK_ENTRIES / 2;
  localparam int RECORDS      = 8;

  localparam logic [1:0] MODE_ENTRY = 2'd0;
  localparam logic [1:0] MODE_LINK  = 2'd1;
  localparam logic [1:0] MODE_TAIL  = 2'd2;

  // --------------------------------------------------------------------------
  // Stream state
  // --------------------------------------------------------------------------

  logic              stream_active;
  logic [QW-1:0]     stream_queue;
  logic [1:0]        stream_mode;
  logic [PARK_W-1:0] stream_entry;
  logic              read_done;
  logic              read_bank;
  logic              read_tail;

  // --------------------------------------------------------------------------
  // SRAM banks
  // --------------------------------------------------------------------------

  logic [1:0]              desc_we;
  logic [1:0]              link_we;
  logic [1:0]              read_en;
  logic [DESC_W-1:0]       desc_rdata [2];
  logic [PARK_W-1:0]       link_rdata [2];
  logic [1:0]              link_rvalid;
  logic [PARK_W-1:0]       offer_entry;
  logic [PARK_W-1:0]       stream_tail;
  logic [PARK_W-1:0]       read_next;
  logic                    read_next_valid;

  for (genvar b = 0; b < 2; b++) begin : g_bank

    logic [7:0] desc_addr;
    logic [7:0] link_addr;

    // writes of the decision stage win the bank
    assign desc_addr = desc_we[b] ? alloc_entry[7:0] : offer_entry[7:0];
    assign link_addr = link_we[b] ? link_entry[7:0] : offer_entry[7:0];

    pasid_ram_park u_desc (
      .clk   (clk),
      .ce    (desc_we[b] || read_en[b]),
      .we    (desc_we[b]),
      .addr  (desc_addr),
      .wdata (dec_desc),
      .rdata (desc_rdata[b])
    );

    pasid_ram_link u_link (
      .clk           (clk),
      .ce            (link_we[b] || read_en[b]),
      .we            (link_we[b]),
      .addr          (link_addr),
      .wr_next       (alloc_entry),
      .wr_queue      (7'(dec_queue)),
      .rd_next       (link_rdata[b]),
      .rd_next_valid (link_rvalid[b])
    );

  end

  assign replay_desc       = desc_rdata[read_bank];
  assign read_next         = link_rdata[read_bank];
  assign read_next_valid   = link_rvalid[read_bank];
  assign replay_link_valid = read_done && !read_tail && read_next_valid;
  assign replay_link_next  = read_next;

  // --------------------------------------------------------------------------
  // Offer
  // --------------------------------------------------------------------------

  logic offer_present;
  logic offer_bank;
  logic [1:0] bank_busy;

  assign offer_present = stream_active && (stream_mode == MODE_ENTRY || stream_mode == MODE_LINK);
  assign offer_entry   = (stream_mode == MODE_LINK) ? read_next : stream_entry;
  assign offer_bank    = offer_entry[PARK_W-1];
  assign stream_tail   = list_tail[stream_queue*PARK_W +: PARK_W];

  assign bank_busy    = desc_we | link_we;
  assign replay_valid = offer_present && !bank_busy[offer_bank];
  assign replay_entry = offer_entry;
  assign replay_queue = stream_queue;
  assign read_en      = {replay_valid && offer_bank, replay_valid && !offer_bank};

  // --------------------------------------------------------------------------
  // Free list with one prefetched candidate a bank
  // --------------------------------------------------------------------------

  // A candidate leaves the free map when it is found, not when it is taken,
  // so the search reads the map straight from its registers.

  logic [PARK_ENTRIES-1:0] free_map;
  logic [7:0]              candidate       [2];
  logic [1:0]              candidate_valid;
  logic                    prefer;
  logic                    alloc_bank;
  logic                    intake_op;
  logic [7:0]              next_candidate  [2];
  logic [1:0]              refill;
  logic [1:0]              refill_hit;
  logic                    free_pending;
  logic [PARK_W-1:0]       free_entry;

  // new entries go to the bank that replay is not reading
  assign prefer      = offer_present && !offer_bank;
  assign alloc_bank  = candidate_valid[prefer] ? prefer : !prefer;
  assign alloc_valid = candidate_valid[alloc_bank];
  assign alloc_entry = {alloc_bank, candidate[alloc_bank]};

  // every intake writes its descriptor into the candidate, parked or not,
  // so the write enable does not wait for the outcome
  assign intake_op = dec_valid && dec_op == OP_INTAKE;
  assign desc_we   = {intake_op && alloc_valid && alloc_bank, intake_op && alloc_valid && !alloc_bank};
  assign link_we   = {link_write && link_entry[PARK_W-1], link_write && !link_entry[PARK_W-1]};

  for (genvar b = 0; b < 2; b++) begin : g_candidate

    logic found;
    logic taken;

    pasid_order_first #(.WIDTH(BANK_ENTRIES)) u_first (
      .bits  (free_map[b*BANK_ENTRIES +: BANK_ENTRIES]),
      .found (found),
      .index (next_candidate[b])
    );

    assign taken         = park_alloc && alloc_bank == 1'(b);
    assign refill[b]     = taken || !candidate_valid[b];
    assign refill_hit[b] = refill[b] && found;

    always_ff @(posedge clk) begin
      if (rst) begin
        candidate[b]       <= '0;
        candidate_valid[b] <= 1'b0;
      end else if (refill[b]) begin
        candidate[b]       <= next_candidate[b];
        candidate_valid[b] <= found;
      end
    end

  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_map <= '1;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (refill_hit[b]) begin
          free_map[{1'(b), next_candidate[b]}] <= 1'b0;
        end
      end
      if (free_pending) begin
        free_map[free_entry] <= 1'b1;
      end
    end
  end

  // A popped entry returns to the map one cycle after its decision, which
  // keeps the late pop off the 512 map bits.
  always_ff @(posedge clk) begin
    if (rst) begin
      free_pending <= 1'b0;
      free_entry   <= '0;
    end else begin
      free_pending <= park_free;
      free_entry   <= dec_entry;
    end
  end

  // --------------------------------------------------------------------------
  // Reservations and use
  // --------------------------------------------------------------------------

  // The counters take the decision's changes one cycle late, from registers,
  // because the decision settles too late in its cycle to feed an adder.
  logic [PARK_W:0] available;
  logic            alloc_pending;
  logic            return_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      available      <= (PARK_W + 1)'(PARK_ENTRIES);
      park_used      <= '0;
      alloc_pending  <= 1'b0;
      return_pending <= 1'b0;
    end else begin
      alloc_pending  <= park_alloc;
      return_pending <= park_return;
      available      <= available - (PARK_W + 1)'(park_reserve) + (PARK_W + 1)'(return_pending)
                      + (PARK_W + 1)'(free_pending);
      park_used      <= park_used + (PARK_W + 1)'(alloc_pending) - (PARK_W + 1)'(free_pending);
    end
  end

  // Intake is held back while a replay is offered, also in a cycle where a
  // bank write blocks the offer, so replay cannot starve behind parking.
  assign park_can_reserve = available != '0 && !offer_present;

  // --------------------------------------------------------------------------
  // Queue pick, round robin
  // --------------------------------------------------------------------------

  logic [QUEUES-1:0] pick_request;
  logic [QUEUES-1:0] pick_upper;
  logic              upper_found;
  logic [QW-1:0]     upper_index;
  logic              any_found;
  logic [QW-1:0]     any_index;
  logic              pick_valid;
  logic [QW-1:0]     pick_queue;
  logic [QW-1:0]     last_queue;
  logic              start;

  always_comb begin
    pick_request = list_ready;
    if (stream_active) begin
      pick_request[stream_queue] = 1'b0;
    end
    for (int q = 0; q < QUEUES; q++) begin
      pick_upper[q] = pick_request[q] && QW'(q) > last_queue;
    end
  end

  pasid_order_first #(.WIDTH(QUEUES)) u_pick_upper (
    .bits  (pick_upper),
    .found (upper_found),
    .index (upper_index)
  );

  pasid_order_first #(.WIDTH(QUEUES)) u_pick_any (
    .bits  (pick_request),
    .found (any_found),
    .index (any_index)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_valid <= 1'b0;
      pick_queue <= '0;
      last_queue <= '0;
    end else begin
      pick_valid <= any_found;
      pick_queue <= upper_found ? upper_index : any_index;
      if (start) begin
        last_queue <= pick_queue;
      end
    end
  end

  // a pick is a cycle old, so it is checked against the lists again
  assign start = !stream_active && pick_valid && list_ready[pick_queue];

  // --------------------------------------------------------------------------
  // Stream
  // --------------------------------------------------------------------------

  logic take;
  logic take_tail;
  logic stream_append;

  assign take          = replay_valid && replay_take;
  assign take_tail     = offer_entry == stream_tail;
  assign stream_append = stream_active && link_write && dec_queue == stream_queue;

  always_ff @(posedge clk) begin
    if (rst) begin
      stream_active <= 1'b0;
      stream_queue  <= '0;
      stream_mode   <= MODE_ENTRY;
      stream_entry  <= '0;
      read_done     <= 1'b0;
      read_bank     <= 1'b0;
      read_tail     <= 1'b0;
    end else begin
      read_done <= take;
      if (take) begin
        read_bank <= offer_bank;
        read_tail <= take_tail;
      end
      if (stream_stop) begin
        stream_active <= 1'b0;
      end else if (start) begin
        stream_active <= 1'b1;
        stream_queue  <= pick_queue;
        stream_mode   <= MODE_ENTRY;
        stream_entry  <= list_head[pick_queue*PARK_W +: PARK_W];
      end else if (stream_active) begin
        if (stream_mode == MODE_TAIL) begin
          // follow an entry appended after the tail was read
          if (stream_append) begin
            stream_mode  <= MODE_ENTRY;
            stream_entry <= alloc_entry;
          end
        end else if (take) begin
          stream_mode <= take_tail ? MODE_TAIL : MODE_LINK;
        end else begin
          stream_mode  <= MODE_ENTRY;
          stream_entry <= offer_entry;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Successor records
  // --------------------------------------------------------------------------

  // An entry replayed while it was the tail carries no link. The entry
  // appended after it is recorded here, in list order, for its pop.
  logic [PARK_W-1:0] record     [RECORDS];
  logic [2:0]        record_wr;
  logic [2:0]        record_rd;
  logic [3:0]        record_count;
  logic              record_push;

  assign record_push     = stream_mode == MODE_TAIL && stream_append;
  assign successor_valid = record_count != '0;
  assign successor_entry = record[record_rd];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < RECORDS; i++) begin
        record[i] <= '0;
      end
      record_wr    <= '0;
      record_rd    <= '0;
      record_count <= '0;
    end else if (stream_stop) begin
      record_wr    <= '0;
      record_rd    <= '0;
      record_count <= '0;
    end else begin
      if (record_push) begin
        record[record_wr] <= alloc_entry;
        record_wr         <= record_wr + 3'd1;
      end
      if (successor_take) begin
        record_rd <= record_rd + 3'd1;
      end
      record_count <= record_count + 4'(record_push) - 4'(successor_take);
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

  a_used_matches_free: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    int'(park_used) + int'(alloc_pending)
      == PARK_ENTRIES - $countones(free_map) - $countones(candidate_valid));

  a_reserve_allowed: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    park_reserve |-> park_can_reserve);

  a_reservations_fit: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    int'(available) + int'(park_used) <= PARK_ENTRIES);

  a_alloc_free: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    park_alloc |-> alloc_valid && !free_map[alloc_entry]);

  a_free_linked: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    park_free |-> !free_map[dec_entry]
      && !(candidate_valid[dec_entry[PARK_W-1]] && candidate[dec_entry[PARK_W-1]] == dec_entry[7:0]));

  a_link_old_tail: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    link_write |-> !free_map[link_entry]);

  a_take_offered: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    replay_take |-> replay_valid);

  a_link_mode: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    stream_active && stream_mode == MODE_LINK |-> read_done && !read_tail && read_next_valid);

  a_stream_list: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    stream_active |-> list_nonempty[stream_queue]);

  a_records_fit: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    !(record_push && record_count == 4'(RECORDS) && !successor_take));

  for (genvar b = 0; b < 2; b++) begin : g_check_candidate
    a_candidate_free: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
      candidate_valid[b] |-> !free_map[{1'(b), candidate[b]}]);
  end

  for (genvar q = 0; q < QUEUES; q++) begin : g_check_list
    a_list_linked: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
      list_nonempty[q] |-> !free_map[list_head[q*PARK_W +: PARK_W]]
        && !free_map[list_tail[q*PARK_W +: PARK_W]]);
  end

endmodule
