// ============================================================================
// pasid_fault.sv: pending page requests and responses
// ============================================================================

module pasid_fault
  import pasid_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 prq_in_reset,

  // decision stage
  input  logic [DESC_W-1:0]    alloc_desc,
  input  logic [19:0]          alloc_pasid,
  input  logic [19:0]          match_pasid,
  input  logic                 alloc,
  input  logic                 release_valid,
  input  logic [FAULT_W-1:0]   release_index,
  output logic                 match,
  output logic [FAULT_W-1:0]   match_index,
  output logic                 free_found,
  output logic [FAULT_W-1:0]   free_index,
  output logic                 abort,

  // page requests
  output logic                 prq_req_valid,
  input  logic                 prq_req_ready,
  output logic [PRQ_MSG_W-1:0] prq_req_msg,

  // page responses
  input  logic                 prq_rsp_valid,
  output logic                 prq_rsp_ready,
  input  logic [PRS_MSG_W-1:0] prq_rsp_msg,

  // response operations
  output logic                 rsp_valid,
  input  logic                 rsp_ready,
  output logic [HANDLE_W-1:0]  rsp_handle,
  output logic [FAULT_W-1:0]   rsp_index,
  output logic                 rsp_failed,

  output logic                 ev_fault,
  output logic                 ev_rsp_dropped,
  output logic [FAULT_W:0]     faults_used
);

  localparam int PAGE_W = 52;

  localparam logic [2:0] P_FREE      = 3'd0;
  localparam logic [2:0] P_NEW       = 3'd1;
  localparam logic [2:0] P_SENDING   = 3'd2;
  localparam logic [2:0] P_SENT      = 3'd3;
  localparam logic [2:0] P_RESPONDED = 3'd4;

  // --------------------------------------------------------------------------
  // Fault entries
  // --------------------------------------------------------------------------

  logic [2:0]          state  [FAULTS];
  logic [HANDLE_W-1:0] handle [FAULTS];
  logic [19:0]         pasid  [FAULTS];
  logic [PAGE_W-1:0]   page   [FAULTS];
  logic [2:0]          flags  [FAULTS];
  logic                prq_reset_seen;

  // pending page requests end at the start of a page-request reset
  assign abort = prq_in_reset && !prq_reset_seen;

  // --------------------------------------------------------------------------
  // Matching and free entry
  // --------------------------------------------------------------------------

  logic [FAULTS-1:0] match_map;
  logic [FAULTS-1:0] free_map;
  logic [FAULTS-1:0] new_map;

  for (genvar p = 0; p < FAULTS; p++) begin : g_map
    assign match_map[p] = state[p] != P_FREE && pasid[p] == match_pasid;
    assign free_map[p]  = state[p] == P_FREE;
    assign new_map[p]   = state[p] == P_NEW;
  end

  // At most one entry matches (a_match_unique), so its index is an OR of
  // the matching positions, with no priority chain behind the compare.
  assign match = |match_map;

  always_comb begin
    match_index = '0;
    for (int p = 0; p < FAULTS; p++) begin
      match_index = match_index | (FAULT_W'(p) & {FAULT_W{match_map[p]}});
    end
  end

  pasid_order_first #(.WIDTH(FAULTS)) u_free (
    .bits  (free_map),
    .found (free_found),
    .index (free_index)
  );

  // The count feeds STATUS alone, so it is registered off the register read
  // path, and a read sees it one cycle late.
  logic [FAULT_W:0] faults_count;

  always_comb begin
    faults_count = '0;
    for (int p = 0; p < FAULTS; p++) begin
      faults_count = faults_count + (FAULT_W + 1)'(!free_map[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      faults_used <= '0;
    end else begin
      faults_used <= faults_count;
    end
  end

  // --------------------------------------------------------------------------
  // Page request sender
  // --------------------------------------------------------------------------

  logic               load_found;
  logic [FAULT_W-1:0] load_index;
  logic               load;
  logic               send_valid;
  logic [FAULT_W-1:0] send_index;
  logic [PAGE_W-1:0]  send_page;
  logic [19:0]        send_pasid;
  logic [2:0]         send_flags;
  logic               send_fire;
  logic               pick_valid;
  logic [FAULTS-1:0]  pick;
  logic [FAULT_W-1:0] pick_index;

  pasid_order_first #(.WIDTH(FAULTS)) u_load (
    .bits  (new_map),
    .found (load_found),
    .index (load_index)
  );

  assign load      = !send_valid && !pick_valid && load_found && !prq_in_reset;
  assign send_fire = prq_req_valid && prq_req_ready;

  logic [FAULTS-1:0] load_first;

  for (genvar p = 0; p < FAULTS; p++) begin : g_first
    if (p == 0) begin : g_lowest
      assign load_first[p] = new_map[p];
    end else begin : g_upper
      assign load_first[p] = new_map[p] && !(|new_map[p-1:0]);
    end
  end

  // The entry is picked one cycle before its fields are taken, through a
  // one-hot select from a register, because the fields of 32 entries span
  // too much of the die for a search and a wide multiplexer in one cycle.
  logic [PAGE_W-1:0] pick_page;
  logic [19:0]       pick_pasid;
  logic [2:0]        pick_flags;

  always_comb begin
    pick_page  = '0;
    pick_pasid = '0;
    pick_flags = '0;
    for (int p = 0; p < FAULTS; p++) begin
      pick_page  = pick_page  | (page[p]  & {PAGE_W{pick[p]}});
      pick_pasid = pick_pasid | (pasid[p] & {20{pick[p]}});
      pick_flags = pick_flags | (flags[p] & {3{pick[p]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_valid <= 1'b0;
      pick       <= '0;
      pick_index <= '0;
      send_valid <= 1'b0;
      send_index <= '0;
      send_page  <= '0;
      send_pasid <= '0;
      send_flags <= '0;
      ev_fault   <= 1'b0;
    end else begin
      ev_fault   <= send_fire;
      pick_valid <= load;
      if (load) begin
        pick       <= load_first;
        pick_index <= load_index;
      end
      if (abort || send_fire) begin
        send_valid <= 1'b0;
      end else if (pick_valid) begin
        send_valid <= 1'b1;
        send_index <= pick_index;
        send_page  <= pick_page;
        send_pasid <= pick_pasid;
        send_flags <= pick_flags;
      end
    end
  end

  // flags: [0] write, [1] execute, [2] privileged
  assign prq_req_valid = send_valid && !prq_in_reset;
  assign prq_req_msg   = {11'd0, send_index, send_flags[2], send_flags[1], send_flags[0],
                          !send_flags[0], send_pasid, send_page};

  // --------------------------------------------------------------------------
  // Page responses
  // --------------------------------------------------------------------------

  logic               rsp_accept;
  logic [FAULT_W-1:0] rsp_entry;
  logic               rsp_matched;

  assign prq_rsp_ready = !rsp_valid && !prq_in_reset;
  assign rsp_accept    = prq_rsp_valid && prq_rsp_ready;
  assign rsp_entry     = prq_rsp_msg[FAULT_W-1:0];
  assign rsp_matched   = state[rsp_entry] == P_SENT && pasid[rsp_entry] == prq_rsp_msg[26:7];

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid      <= 1'b0;
      rsp_handle     <= '0;
      rsp_index      <= '0;
      rsp_failed     <= 1'b0;
      ev_rsp_dropped <= 1'b0;
    end else begin
      ev_rsp_dropped <= rsp_accept && !rsp_matched;
      if (rsp_accept && rsp_matched) begin
        rsp_valid  <= 1'b1;
        rsp_handle <= handle[rsp_entry];
        rsp_index  <= rsp_entry;
        rsp_failed <= prq_rsp_msg[6:5] != 2'd0;
      end else if (rsp_ready) begin
        rsp_valid <= 1'b0;
      end
    end
  end

  logic unused_rsp_msg;
  assign unused_rsp_msg = ^prq_rsp_msg[PRS_MSG_W-1:27];

  // --------------------------------------------------------------------------
  // Entry update
  // --------------------------------------------------------------------------

  // The free candidate loads the fields of every operation, so that only its
  // state waits for the late allocate.
  for (genvar p = 0; p < FAULTS; p++) begin : g_entry

    logic aborted;

    assign aborted = abort && (state[p] == P_NEW || state[p] == P_SENDING || state[p] == P_SENT);

    always_ff @(posedge clk) begin
      if (rst) begin
        state[p]  <= P_FREE;
        handle[p] <= '0;
        pasid[p]  <= '0;
        page[p]   <= '0;
        flags[p]  <= '0;
      end else if (free_found && free_index == FAULT_W'(p)) begin
        state[p]  <= alloc ? P_NEW : P_FREE;
        handle[p] <= alloc_desc[D_HANDLE_LSB +: HANDLE_W];
        pasid[p]  <= alloc_pasid;
        page[p]   <= alloc_desc[D_ADDR_LSB + 12 +: PAGE_W];
        flags[p]  <= {alloc_desc[D_PRIV], alloc_desc[D_EXEC], alloc_desc[D_WRITE]};
      end else if (aborted) begin
        state[p] <= P_FREE;
      end else begin
        case (state[p])
          P_NEW: begin
            if (load && load_index == FAULT_W'(p)) begin
              state[p] <= P_SENDING;
            end
          end
          P_SENDING: begin
            if (send_fire && send_index == FAULT_W'(p)) begin
              state[p] <= P_SENT;
            end
          end
          P_SENT: begin
            if (rsp_accept && rsp_matched && rsp_entry == FAULT_W'(p)) begin
              state[p] <= P_RESPONDED;
            end
          end
          P_RESPONDED: begin
            if (release_valid && release_index == FAULT_W'(p)) begin
              state[p] <= P_FREE;
            end
          end
          default: begin
            state[p] <= state[p];
          end
        endcase
      end
    end

  end

  always_ff @(posedge clk) begin
    if (rst) begin
      prq_reset_seen <= 1'b0;
    end else begin
      prq_reset_seen <= prq_in_reset;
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

  a_match_unique: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    $onehot0(match_map));

  a_release_responded: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    release_valid |-> state[release_index] == P_RESPONDED);

  // the response operation brings the entry's handle back in its descriptor
  a_release_handle: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    release_valid |-> handle[release_index] == alloc_desc[D_HANDLE_LSB +: HANDLE_W]);

  a_match_copy: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    match_pasid === alloc_pasid);

  a_alloc_free: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    alloc |-> free_found && !match);

  for (genvar p = 0; p < FAULTS; p++) begin : g_check
    a_state_legal: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
      state[p] <= P_RESPONDED);
    a_sending_held: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
      state[p] == P_SENDING |-> (send_valid && send_index == FAULT_W'(p))
                             || (pick_valid && pick_index == FAULT_W'(p)));
  end

endmodule
