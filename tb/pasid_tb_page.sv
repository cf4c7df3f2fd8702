// ============================================================================
// pasid_tb_page.sv: page-request responder on the prq clock
// ============================================================================

module pasid_tb_page
  import pasid_pkg::*;
  import pasid_ref_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 prq_clk,
  input  logic                 prq_rst_n,
  input  logic                 core_rst_n,
  input  longint               cycle,
  input  logic                 page_req_valid,
  output logic                 page_req_ready,
  input  logic [PRQ_MSG_W-1:0] page_req_msg,
  output logic                 page_rsp_valid,
  input  logic                 page_rsp_ready,
  output logic [PRS_MSG_W-1:0] page_rsp_msg
);

  // Interface 7.1: both outputs low after the first edge of a prq reset.
  // After a core reset page_rsp_ready is low after the third or fourth edge
  // by the phase, and page_req_valid one edge later.
  localparam int PRQ_CLOSE_EDGE  = 1;
  localparam int CORE_CLOSE_LATE = 4;

  // Interface 7.1: the core raises the restart request at the eighth core_clk
  // edge after core_rst_n rises, or at the third after the fourth prq_clk
  // edge after prq_rst_n rises, whichever is later. page_rsp_ready rises at
  // the third prq_clk edge after it.
  localparam int CORE_REQUEST_EDGE = 8;
  localparam int PRQ_GATE_EDGE     = 4;
  localparam int GATE_REQUEST_EDGE = 3;
  localparam int REQUEST_OPEN_EDGE = 3;
  localparam int HISTORY           = 64;

  typedef struct {
    int          index;
    logic [19:0] pasid;
    int          code;
    longint      due;
    bit          forced;
    logic [31:0] handle;
  } response_t;

  // --------------------------------------------------------------------------
  // Policy, set by the test
  // --------------------------------------------------------------------------

  int          ready_percent = 80;
  int          delay_min = 10;
  int          delay_max = 60;
  bit          hold_all = 1'b0;
  bit          hold_pasid [logic [19:0]];
  int          next_code [logic [19:0]];
  bit          noise_in_reset = 1'b0;
  bit          hold_requests = 1'b0;

  // --------------------------------------------------------------------------
  // State and tallies
  // --------------------------------------------------------------------------

  longint      prq_cycle = 0;
  response_t   responses [$];
  response_t   current = '{index: 0, pasid: '0, code: 0, due: 0, forced: 1'b0, handle: '0};
  bit          presenting = 1'b0;
  bit          reset_before = 1'b1;
  pasid_edges  prq_edges = new();
  pasid_edges  core_edges = new();
  int          rsp_close_edge = CORE_CLOSE_LATE;
  bit          rsp_high_third = 1'b0;
  bit          core_reset_before = 1'b1;
  bit          released = 1'b0;
  bit          judging = 1'b0;
  bit          request_held = 1'b0;
  logic [PRQ_MSG_W-1:0] request_last = '0;
  int          requests_seen = 0;
  int          forced_accepted = 0;
  int          responses_sent = 0;
  longint      response_cycle = -1;
  realtime     response_time = -1.0;
  int          last_index = 0;

  // opening after a release
  realtime     core_times [$];
  realtime     prq_times [$];
  realtime     core_rose_at = 0.0;
  realtime     prq_rose_at = 0.0;
  bit          opening = 1'b0;
  int          open_edge = 0;
  bit          open_transfer = 1'b0;

  initial begin
    page_req_ready = 1'b0;
    page_rsp_valid = 1'b0;
    page_rsp_msg   = '0;
  end

  // --------------------------------------------------------------------------
  // Test interface
  // --------------------------------------------------------------------------

  function automatic void inject(int index, logic [19:0] pasid, int code);
    response_t response;
    response.index  = index;
    response.pasid  = pasid;
    response.code   = code;
    response.due    = prq_cycle;
    response.forced = 1'b1;
    response.handle = '0;
    responses.push_back(response);
  endfunction

  function automatic int waiting();
    return responses.size() + int'(presenting);
  endfunction

  function automatic logic [PRS_MSG_W-1:0] message_of(response_t response);
    logic [PRS_MSG_W-1:0] message;
    message       = PRS_MSG_W'(random64());
    message[4:0]  = 5'(response.index);
    message[6:5]  = 2'(response.code);
    message[26:7] = response.pasid;
    return message;
  endfunction

  // --------------------------------------------------------------------------
  // Opening edge
  // --------------------------------------------------------------------------

  // Time of edge n at or after a change at time after, or -1 while it is
  // still to come. A change in the time step of an edge counts that edge
  // when same_step is set, as for the reset inputs. The late form skips an
  // edge within the setup window of the change. A change older than the
  // history has long acted and gives 0.
  function automatic realtime edge_after(realtime times [$], realtime after, int n, bit same_step, bit late);
    int seen;
    seen = 0;
    if (times.size() == 0)
      return -1.0;
    if (times[0] > after)
      return 0.0;
    foreach (times[i]) begin
      if (late ? times[i] >= after + SETUP_WINDOW_NS : (same_step ? times[i] >= after : times[i] > after)) begin
        seen++;
        if (seen == n)
          return times[i];
      end
    end
    return -1.0;
  endfunction

  function automatic realtime later_of(realtime first, realtime second);
    if (first < 0.0 || second < 0.0)
      return -1.0;
    return first > second ? first : second;
  endfunction

  // earliest and latest prq_clk edge at which page_rsp_ready may rise
  function automatic void open_bounds(output realtime early, output realtime late);
    realtime request [2];
    for (int bound = 0; bound < 2; bound++) begin
      realtime gate;
      realtime from_prq;
      gate     = edge_after(prq_times, prq_rose_at, PRQ_GATE_EDGE, 1'b1, bit'(bound));
      from_prq = gate < 0.0 ? -1.0 : edge_after(core_times, gate, GATE_REQUEST_EDGE, 1'b0, bit'(bound));
      request[bound] = later_of(edge_after(core_times, core_rose_at, CORE_REQUEST_EDGE, 1'b1, bit'(bound)),
                                from_prq);
    end
    early = request[0] < 0.0 ? -1.0 : edge_after(prq_times, request[0], REQUEST_OPEN_EDGE, 1'b0, 1'b0);
    late  = request[1] < 0.0 ? -1.0 : edge_after(prq_times, request[1], REQUEST_OPEN_EDGE, 1'b0, 1'b1);
  endfunction

  always @(posedge core_clk) begin
    core_times.push_back($realtime);
    if (core_times.size() > HISTORY)
      void'(core_times.pop_front());
  end

  // --------------------------------------------------------------------------
  // Page clock
  // --------------------------------------------------------------------------

  always @(prq_rst_n) begin
    prq_edges.change($realtime);
    if (prq_rst_n) begin
      prq_rose_at   = $realtime;
      opening       = 1'b1;
      open_edge     = 0;
      open_transfer = 1'b0;
    end
  end

  always @(core_rst_n) begin
    core_edges.change($realtime);
    rsp_close_edge = CORE_CLOSE_LATE;
    rsp_high_third = 1'b0;
    if (core_rst_n) begin
      core_rose_at  = $realtime;
      opening       = 1'b1;
      open_edge     = 0;
      open_transfer = 1'b0;
    end
  end

  always @(posedge prq_clk) begin
    bit closed;
    bit core_fall;
    prq_cycle++;
    prq_edges.tick($realtime);
    core_edges.tick($realtime);
    core_fall         = !core_rst_n && !core_reset_before;
    core_reset_before = !core_rst_n;

    // The registers start at random, so the port is judged only once the
    // prq reset has closed it.
    if (!prq_rst_n && prq_edges.past_held(PRQ_CLOSE_EDGE + 1))
      judging = 1'b1;

    // port checks
    if (judging) begin
      if (released && !prq_rst_n && prq_edges.past(PRQ_CLOSE_EDGE + 1)) begin
        if (page_req_valid !== 1'b0)
          fail($sformatf("page_req_valid high at prq_clk edge %0d after prq_rst_n fell", prq_edges.count));
        if (page_rsp_ready !== 1'b0)
          fail($sformatf("page_rsp_ready high at prq_clk edge %0d after prq_rst_n fell", prq_edges.count));
      end

      // The phase is read from page_rsp_ready: high at the third edge and
      // low at the fourth means that it closed after the third.
      if (!core_rst_n && core_edges.count == CORE_CLOSE_LATE - 1 + int'(core_edges.late))
        rsp_high_third = page_rsp_ready === 1'b1;
      if (!core_rst_n && core_edges.count == CORE_CLOSE_LATE + int'(core_edges.late) && rsp_high_third &&
          page_rsp_ready === 1'b0)
        rsp_close_edge = CORE_CLOSE_LATE - 1;
      if (released && prq_rst_n && !core_rst_n) begin
        if (page_rsp_ready !== 1'b0 && core_edges.past(CORE_CLOSE_LATE + 1))
          fail($sformatf("page_rsp_ready high at prq_clk edge %0d after core_rst_n fell", core_edges.count));
        if (page_req_valid !== 1'b0 && core_edges.past(rsp_close_edge + 2))
          fail($sformatf("page_req_valid high at prq_clk edge %0d after core_rst_n fell (page_rsp_ready low after edge %0d)",
                         core_edges.count, rsp_close_edge));
      end
      if (released && ($isunknown(page_req_valid) || $isunknown(page_rsp_ready)))
        fail("page port control unknown after reset");
      if (request_held && prq_rst_n && core_rst_n && page_req_valid !== 1'b1)
        fail("page_req_valid dropped before its transfer");
      if (request_held && prq_rst_n && core_rst_n && page_req_msg !== request_last)
        fail("page_req_msg changed before its transfer");

      // Opening, judged on the value set at the previous edge. No page
      // request may leave before the port opens.
      if (opening && prq_rst_n && core_rst_n) begin
        realtime early;
        realtime late;
        realtime previous;
        int      edge_number;
        open_bounds(early, late);
        previous    = prq_times.size() > 0 ? prq_times[$] : 0.0;
        edge_number = prq_rose_at > core_rose_at ? prq_edges.count - 1 : core_edges.count - 1;
        if (page_req_valid === 1'b1 && page_rsp_ready !== 1'b1)
          fail($sformatf("page_req_valid high at prq_clk edge %0d after the release, before the port opened",
                         edge_number));
        if (page_rsp_ready === 1'b1) begin
          if (early < 0.0 || previous < early) begin
            fail($sformatf("page_rsp_ready rose at prq_clk edge %0d after %0s rose, before the restart handshake",
                           edge_number, prq_rose_at > core_rose_at ? "prq_rst_n" : "core_rst_n"));
          end else begin
            open_edge     = edge_number;
            open_transfer = page_rsp_valid === 1'b1;
            $display("MEASURE page_open_edge %0d after %0s", open_edge,
                     prq_rose_at > core_rose_at ? "prq_rst_n" : "core_rst_n");
          end
          opening = 1'b0;
        end else if (late >= 0.0 && previous >= late) begin
          fail($sformatf("page_rsp_ready still low after prq_clk edge %0d after the release", edge_number));
          opening = 1'b0;
        end
      end
    end

    closed = !judging || !prq_rst_n || !core_rst_n;

    // page request
    if (page_req_valid && page_req_ready && !closed) begin
      response_t response;
      int        index;
      requests_seen++;
      model.on_page_request(page_req_msg);
      index           = int'(page_req_msg[80:76]);
      last_index      = index;
      response.index  = index;
      response.pasid  = page_req_msg[71:52];
      response.code   = next_code.exists(response.pasid) ? next_code[response.pasid] : 0;
      response.due    = prq_cycle + longint'(random_range(delay_min, delay_max));
      response.forced = 1'b0;
      response.handle = model.page_handle(index);
      if (next_code.exists(response.pasid))
        next_code.delete(response.pasid);
      responses.push_back(response);
    end
    request_held = page_req_valid === 1'b1 && page_req_ready !== 1'b1 && !closed;
    request_last = page_req_msg;

    // page response
    if (judging && page_rsp_valid && page_rsp_ready) begin
      if (current.forced) begin
        forced_accepted++;
      end else if (!closed) begin
        responses_sent++;
        response_cycle = cycle;
        response_time  = $realtime;
        model.note_invalidate(current.handle, cycle + 64);
        model.on_page_response(current.index, current.pasid, current.code, cycle);
      end
      presenting = 1'b0;
    end

    // core reset: the controller forgets what the block asked for
    if (core_fall) begin
      responses.delete();
      if (presenting && !current.forced)
        presenting = 1'b0;
    end

    if (!prq_rst_n) begin
      if (!reset_before) begin
        responses.delete();
        presenting = 1'b0;
        model.page_side_reset();
      end else if (noise_in_reset && !presenting) begin
        current.index  = int'(random_below(FAULTS));
        current.pasid  = PASID_UNUSED;
        current.code   = 0;
        current.forced = 1'b1;
        current.handle = '0;
        presenting     = 1'b1;
        page_rsp_msg  <= message_of(current);
      end
      page_req_ready <= 1'b1;
    end else begin
      released = 1'b1;
      page_req_ready <= chance(ready_percent) && !hold_requests;
      if (!presenting) begin
        int ready [$];
        ready.delete();
        foreach (responses[i])
          if (responses[i].due <= prq_cycle && (responses[i].forced ||
              (!hold_all && !hold_pasid.exists(responses[i].pasid))))
            ready.push_back(i);
        if (ready.size() > 0) begin
          int pick;
          pick    = ready[random_below(ready.size())];
          current = responses[pick];
          responses.delete(pick);
          if (!current.forced && current.code == 0 && current.handle != 0)
            model.set_resident(current.handle);
          presenting    = 1'b1;
          page_rsp_msg <= message_of(current);
        end
      end
    end
    page_rsp_valid <= presenting;
    reset_before = !prq_rst_n;

    prq_times.push_back($realtime);
    if (prq_times.size() > HISTORY)
      void'(prq_times.pop_front());
  end

endmodule
