// ============================================================================
// pasid_ref.sv: reference model and scoreboard of the pasid ports
// ============================================================================

package pasid_ref_pkg;
  import pasid_pkg::*;

  // --------------------------------------------------------------------------
  // Bench constants
  // --------------------------------------------------------------------------

  localparam int QUEUES        = 32;
  localparam int HIT_LATENCY   = 12;
  localparam int SERIAL_LSB    = D_ADDR_LSB + 12;
  localparam int FAILURE_LIMIT = 20;

  localparam logic [19:0] PASID_UNUSED = 20'hFFFFF;

  typedef enum int {
    EXPECT_EMIT,
    EXPECT_ERROR,
    EXPECT_EITHER
  } expect_e;

  typedef struct {
    int unsigned  serial;
    int           queue;
    logic [127:0] desc;
    longint       intake_cycle;
    int           epoch;
    expect_e      outcome;
    logic [2:0]   cause;
    bit           timed;
  } request_t;

  // --------------------------------------------------------------------------
  // Random numbers and failure reports
  // --------------------------------------------------------------------------

  // Class methods keep one copy of each body in the simulation model.
  class pasid_random;
    static int unsigned state = 32'h2545F491;

    static function void seed(int unsigned value);
      state = value * 32'h9E3779B9 + 32'h2545F491;
      if (state == 0)
        state = 1;
    endfunction

    static function int unsigned next();
      int unsigned x;
      x = state;
      x ^= x << 13;
      x ^= x >> 17;
      x ^= x << 5;
      state = x;
      return x;
    endfunction

    static function int unsigned below(int unsigned limit);
      if (limit == 0)
        return 0;
      return next() % limit;
    endfunction
  endclass

  class pasid_report;
    static int count = 0;

    static function void fail(string message);
      count++;
      $display("ERROR %0t: %s", $time, message);
      if (count >= FAILURE_LIMIT) begin
        $display("BENCH FAIL");
        $finish;
      end
    endfunction
  endclass

  function automatic void random_seed(int unsigned value);
    pasid_random::seed(value);
  endfunction

  function automatic int unsigned random32();
    return pasid_random::next();
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return pasid_random::below(limit);
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(pasid_random::below(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return pasid_random::below(100) < percent;
  endfunction

  function automatic logic [63:0] random64();
    return {pasid_random::next(), pasid_random::next()};
  endfunction

  function automatic void fail(string message);
    pasid_report::fail(message);
  endfunction

  // --------------------------------------------------------------------------
  // Edges of a port clock since a reset input changed
  // --------------------------------------------------------------------------

  // A reset change within this window before an edge may be counted from
  // the next edge, so every rule that counts edges allows one more then.
  localparam realtime SETUP_WINDOW_NS = 0.1;

  class pasid_edges;
    int      count = 0;
    bit      late = 1'b0;
    realtime changed_at = 0.0;
    realtime edge_at = -1.0;

    // An edge in the same time step as the change counts as the first.
    function void change(realtime now);
      changed_at = now;
      count      = edge_at == now ? 1 : 0;
      late       = edge_at == now;
    endfunction

    function void tick(realtime now);
      edge_at = now;
      count++;
      if (count == 1)
        late = now - changed_at < SETUP_WINDOW_NS;
    endfunction

    // Edge n of the documents, seen at or after this edge of the bench
    function bit past(int n);
      return count >= n + int'(late);
    endfunction

    // A reset that is already low when the simulation starts may act only
    // at the first edge that samples it, so edge n is counted from there.
    function bit past_held(int n);
      return count >= n + 1 + int'(late);
    endfunction
  endclass

  function automatic int failures();
    return pasid_report::count;
  endfunction

  // --------------------------------------------------------------------------
  // Formats
  // --------------------------------------------------------------------------

  function automatic logic [7:0] set_of(logic [31:0] handle);
    return handle[7:0] ^ handle[15:8] ^ handle[23:16] ^ handle[31:24];
  endfunction

  function automatic int unsigned serial_of(logic [127:0] desc);
    return desc[SERIAL_LSB +: 32];
  endfunction

  function automatic bit permission_fails(logic [127:0] desc, context_t entry, bit queue_priv);
    return (desc[D_WRITE] && !entry.write) ||
           (!desc[D_WRITE] && !entry.read) ||
           (desc[D_EXEC] && !entry.exec) ||
           (desc[D_PRIV] && !(entry.priv && queue_priv));
  endfunction

  // --------------------------------------------------------------------------
  // Table operations of one handle inside the block
  // --------------------------------------------------------------------------

  // Only the findings build binds the probe that fills this record. The
  // sign-off runs leave it empty, and the fault run compares it with its own
  // judgement from the ports only when the probe is bound.
  // A request to the tag RAM models to flip bits of the stored word that
  // holds a tag, counted by the models that took it. Only the findings
  // build binds the module that does it (pasid_tb_window.sv).
  bit           tag_poke_bound   = 1'b0;
  int unsigned  tag_poke_request = 0;
  int           tag_poke_set     = 0;
  logic [23:0]  tag_poke_tag     = '0;
  logic [31:0]  tag_poke_flip    = '0;
  int           tag_poke_hits    = 0;
  int           tag_poke_way     = -1;
  logic [31:0]  tag_poke_word    = '0;

  class pasid_window;
    static bit          probed = 1'b0;
    static logic [31:0] handle = '0;
    static logic [31:0] response_handle = '0;
    static logic [7:0]  tag = '0;
    static longint      response_offered = -1;
    static longint      response_taken = -1;
    static longint      response_decided = -1;
    static longint      completion_taken = -1;
    static longint      fill_taken = -1;
    static int          lost_queue = -1;
    static int          lost_lookups = 0;
    static int          lost_flagged = 0;
    static int          lost_entry = -1;
    static int          lost_entry_lost = 0;
    static int          lost_kept = 0;

    // fill entries around a flush walk
    static longint      flush_cycle = -1;
    static longint      walk_end_cycle = -1;
    static int          put_back_in_flush = 0;
    static int          parked_in_walk = 0;
    static longint      put_back_cycle = -1;

    // entry released in the cycle after a flush, and its woken head
    static int          release_queue = -1;
    static longint      release_after_flush = -1;
    static int          release_lost = -1;
    static longint      holder_judged = -1;
    static int          holder_missed = -1;
    static int          holder_entry_lost = -1;

    static function void watch(logic [31:0] watched_handle, logic [7:0] watched_tag,
                               logic [31:0] responding_handle);
      handle           = watched_handle;
      tag              = watched_tag;
      response_handle  = responding_handle;
      response_offered = -1;
      response_taken   = -1;
      response_decided = -1;
      completion_taken = -1;
      fill_taken       = -1;
    endfunction

    static function void lost_watch(int queue);
      lost_queue      = queue;
      lost_lookups    = 0;
      lost_flagged    = 0;
      lost_entry      = -1;
      lost_entry_lost = 0;
      lost_kept       = 0;
    endfunction
  endclass

  // ==========================================================================
  // Model
  // ==========================================================================

  class pasid_ref;

    // register mirror
    logic [63:0] table_base;
    bit          queue_enable [QUEUES];
    bit          queue_priv [QUEUES];

    // host table
    context_t    host_table [logic [31:0]];
    bit          fetch_fails [logic [31:0]];

    // requests in flight
    request_t    requests [int unsigned];
    int unsigned order [QUEUES][$];
    int unsigned serial_next;
    int          epoch;

    // page requests without a response
    bit          page_pasid_open [logic [19:0]];
    bit          page_index_open [int];
    int unsigned page_serial [int];
    longint      either_until [logic [19:0]];
    longint      invalidated_at [logic [31:0]];
    bit          page_answered [logic [19:0]];

    // tallies
    int          emitted [QUEUES];
    int          headers;
    int          error_tally;
    bit          error_causes [int];
    int          page_requests;
    int          latency_max;

    // fetches of each handle, and the most that one request waited through
    longint      fetch_times [logic [31:0]][$];
    longint      head_since [int];
    int          fetch_window_max;
    longint      outcome_wait_max;

    function new();
      serial_next   = 1;
      epoch         = 0;
      headers       = 0;
      page_requests = 0;
      latency_max   = 0;
      clear_waits();
      reset_registers();
    endfunction

    // ------------------------------------------------------------------------
    // Registers as the block holds them after a core reset
    // ------------------------------------------------------------------------

    function void reset_registers();
      table_base = '0;
      foreach (queue_enable[q]) begin
        queue_enable[q] = 1'b1;
        queue_priv[q]   = 1'b0;
        emitted[q]      = 0;
      end
      error_tally = 0;
      error_causes.delete();
    endfunction

    function void clear_errors();
      error_tally = 0;
      error_causes.delete();
    endfunction

    function void clear_waits();
      fetch_window_max = 0;
      outcome_wait_max = 0;
    endfunction

    function void clear_emitted();
      foreach (emitted[q])
        emitted[q] = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Host table
    // ------------------------------------------------------------------------

    function void add_context(logic [31:0] handle, context_t entry);
      host_table[handle] = entry;
    endfunction

    function bit known(logic [31:0] handle);
      return host_table.exists(handle);
    endfunction

    function void set_resident(logic [31:0] handle);
      host_table[handle].resident = 1'b1;
    endfunction

    function logic [63:0] entry_address(logic [31:0] handle);
      return table_base + {29'd0, handle, 3'd0};
    endfunction

    // ------------------------------------------------------------------------
    // Prediction of one request
    // ------------------------------------------------------------------------

    function expect_e predict(int queue, logic [127:0] desc, output logic [2:0] cause);
      logic [31:0] handle;
      context_t    entry;
      handle = desc[31:0];
      cause  = CAUSE_NONE;
      if (!queue_enable[queue]) begin
        cause = CAUSE_DISABLED;
        return EXPECT_ERROR;
      end
      if (!host_table.exists(handle)) begin
        fail($sformatf("bench sent handle %08h that has no host entry", handle));
        return EXPECT_ERROR;
      end
      entry = host_table[handle];
      if (fetch_fails.exists(handle) || !entry.present) begin
        cause = CAUSE_NOT_VALID;
        return EXPECT_ERROR;
      end
      if (permission_fails(desc, entry, queue_priv[queue])) begin
        cause = CAUSE_PERMISSION;
        return EXPECT_ERROR;
      end
      return EXPECT_EMIT;
    endfunction

    function int unsigned new_serial();
      return serial_next++;
    endfunction

    // ------------------------------------------------------------------------
    // Intake transfer
    // ------------------------------------------------------------------------

    function void on_intake(int queue, logic [127:0] desc, longint cycle, bit timed, bit lost);
      request_t    r;
      logic [19:0] pasid;
      r.serial       = serial_of(desc);
      r.queue        = queue;
      r.desc         = desc;
      r.intake_cycle = cycle;
      r.epoch        = lost ? epoch - 1 : epoch;
      r.timed        = timed;
      r.outcome      = predict(queue, desc, r.cause);
      pasid          = host_table.exists(desc[31:0]) ? host_table[desc[31:0]].pasid : 20'd0;
      if (r.outcome == EXPECT_EMIT && either_until.exists(pasid) && cycle < either_until[pasid])
        r.outcome = EXPECT_EITHER;
      if (requests.exists(r.serial))
        fail($sformatf("serial %0d taken twice at intake", r.serial));
      requests[r.serial] = r;
      order[queue].push_back(r.serial);
    endfunction

    function logic [HDR_W-1:0] expected_header(request_t r);
      logic [HDR_W-1:0] header;
      header                           = '0;
      header[DESC_W-1:0]               = r.desc;
      header[H_PASID_LSB +: 20]        = host_table[r.desc[31:0]].pasid;
      header[H_PRIV]                   = r.desc[D_PRIV];
      header[H_EXEC]                   = r.desc[D_EXEC];
      header[H_KIND]                   = 1'b0;
      header[H_QUEUE_LSB +: 7]         = 7'(r.queue);
      return header;
    endfunction

    // A request taken off its queue's list without a header is an error outcome.
    function void retire_silent(request_t r, string reason, bit overtaken);
      if (r.outcome == EXPECT_EMIT && (r.epoch == epoch || overtaken))
        fail($sformatf("queue %0d serial %0d expected a header but %s", r.queue, r.serial, reason));
      if (r.epoch == epoch) begin
        error_tally++;
        error_causes[r.outcome == EXPECT_EITHER ? int'(CAUSE_PAGE) : int'(r.cause)] = 1'b1;
      end
      requests.delete(r.serial);
    endfunction

    // ------------------------------------------------------------------------
    // Request header at the host port (cycle: core cycle of the host register)
    // ------------------------------------------------------------------------

    function void on_header(logic [HDR_W-1:0] header, longint cycle);
      int unsigned      serial;
      int               queue;
      request_t         r;
      logic [HDR_W-1:0] expected;
      serial = serial_of(header[DESC_W-1:0]);
      queue  = int'(header[H_QUEUE_LSB +: 7]);
      if (queue >= QUEUES || !requests.exists(serial)) begin
        fail($sformatf("header of unknown or repeated request, queue %0d serial %0d: %h", queue, serial, header));
        return;
      end
      r = requests[serial];
      if (r.queue != queue) begin
        fail($sformatf("serial %0d came out on queue %0d, sent on queue %0d", serial, queue, r.queue));
        return;
      end
      expected = expected_header(r);
      if (header !== expected)
        fail($sformatf("header of queue %0d serial %0d\n  got      %h\n  expected %h", queue, serial, header, expected));
      if (r.outcome == EXPECT_ERROR)
        fail($sformatf("queue %0d serial %0d emitted, expected error cause %0d", queue, serial, r.cause));
      while (order[queue].size() > 0 && order[queue][0] != serial) begin
        int unsigned skipped;
        skipped = order[queue].pop_front();
        if (requests.exists(skipped))
          retire_silent(requests[skipped], $sformatf("serial %0d of the same queue came out first", serial), 1'b1);
      end
      if (order[queue].size() == 0) begin
        fail($sformatf("serial %0d not on the list of queue %0d", serial, queue));
        return;
      end
      void'(order[queue].pop_front());
      requests.delete(serial);
      if (r.epoch == epoch)
        emitted[queue]++;
      headers++;
      note_wait(r, cycle);
      if (r.timed) begin
        if (cycle - r.intake_cycle > longint'(HIT_LATENCY))
          fail($sformatf("hit latency of serial %0d is %0d core cycles", serial, cycle - r.intake_cycle));
        if (cycle - r.intake_cycle > longint'(latency_max))
          latency_max = int'(cycle - r.intake_cycle);
      end
    endfunction

    // ------------------------------------------------------------------------
    // Time from intake to header, and the fetches of the handle meanwhile
    // ------------------------------------------------------------------------

    // The fetches are counted from the cycle in which the request became the
    // oldest of its queue, since a request behind its queue's head waits for
    // the head and not for a fetch of its own.
    function void note_wait(request_t r, longint cycle);
      longint times [$];
      longint since;
      int     fetches;
      fetches = 0;
      since   = r.intake_cycle;
      if (head_since.exists(r.queue) && head_since[r.queue] > since)
        since = head_since[r.queue];
      head_since[r.queue] = cycle;
      if (fetch_times.exists(r.desc[31:0]))
        times = fetch_times[r.desc[31:0]];
      foreach (times[i])
        if (times[i] >= since && times[i] <= cycle)
          fetches++;
      if (fetches > fetch_window_max)
        fetch_window_max = fetches;
      if (cycle - r.intake_cycle > outcome_wait_max)
        outcome_wait_max = cycle - r.intake_cycle;
    endfunction

    function void on_fetch(logic [31:0] handle, longint cycle);
      fetch_times[handle].push_back(cycle);
      if (woken_heads.exists(handle)) begin
        foreach (woken_heads[handle][i])
          if (requests.exists(woken_heads[handle][i]))
            fail($sformatf("handle %08h fetched again before serial %0d, which its fill woke, came out",
                           handle, woken_heads[handle][i]));
        woken_heads.delete(handle);
      end
    endfunction

    // A fill holds its way until the heads that it woke have been judged
    // (Specification, 7.1), so no fetch of the handle may follow until they
    // are out. The ports show which heads a fill wakes only for the heads
    // that looked up before any fill of their set. A later lookup can be
    // flagged by a table write to the set (Specification, 4.2, rule 4), and
    // its head then waits READY, holds nothing and may replay long after the
    // fill. The rounds that ask for this check therefore name their heads
    // once every fetch is in flight and before the first completion, with
    // every fetch entry free at the start, so each named head waits on the
    // fetch of its handle.
    bit          check_woken;
    bit          waiting_head [int unsigned];
    int unsigned woken_heads [logic [31:0]][$];

    function void note_waiting_heads();
      waiting_head.delete();
      foreach (order[q])
        if (order[q].size() > 0 && requests.exists(order[q][0]))
          waiting_head[order[q][0]] = 1'b1;
    endfunction

    function void on_completion(logic [31:0] handle);
      if (!check_woken)
        return;
      foreach (order[q]) begin
        if (order[q].size() == 0 || !waiting_head.exists(order[q][0]) || !requests.exists(order[q][0]))
          continue;
        if (requests[order[q][0]].desc[31:0] == handle)
          woken_heads[handle].push_back(order[q][0]);
      end
    endfunction

    // ------------------------------------------------------------------------
    // Fetch header: some request in flight must need the handle
    // ------------------------------------------------------------------------

    function bit wanted(logic [31:0] handle);
      foreach (requests[s])
        if (requests[s].desc[31:0] == handle && requests[s].cause != CAUSE_DISABLED)
          return 1'b1;
      return 1'b0;
    endfunction

    // ------------------------------------------------------------------------
    // Page requests and responses
    // ------------------------------------------------------------------------

    function logic [31:0] page_handle(int index);
      if (!page_serial.exists(index) || !requests.exists(page_serial[index]))
        return '0;
      return requests[page_serial[index]].desc[31:0];
    endfunction

    function void on_page_request(logic [PRQ_MSG_W-1:0] message);
      int unsigned serial;
      int          index;
      logic [19:0] pasid;
      request_t    r;
      logic [31:0] handle;
      serial = message[31:0];
      index  = int'(message[80:76]);
      pasid  = message[71:52];
      page_requests++;
      if (message[91:81] != 0)
        fail($sformatf("page request with reserved bits set: %h", message));
      if (!requests.exists(serial)) begin
        fail($sformatf("page request for serial %0d, which is not in flight: %h", serial, message));
        return;
      end
      r      = requests[serial];
      handle = r.desc[31:0];
      if (message[51:0] != r.desc[D_ADDR_LSB + 12 +: 52])
        fail($sformatf("page request address %h, request serial %0d has %h", message[51:0], serial, r.desc[95:44]));
      if (pasid != host_table[handle].pasid)
        fail($sformatf("page request PASID %05h, context of serial %0d has %05h", pasid, serial, host_table[handle].pasid));
      if (message[72] != !r.desc[D_WRITE] || message[73] != r.desc[D_WRITE] ||
          message[74] != r.desc[D_EXEC] || message[75] != r.desc[D_PRIV])
        fail($sformatf("page request flags %b of serial %0d", message[75:72], serial));
      if (page_answered.exists(pasid))
        fail($sformatf("page request for PASID %05h after its successful response", pasid));
      if (page_pasid_open.exists(pasid))
        fail($sformatf("second page request for PASID %05h while one is outstanding", pasid));
      if (page_index_open.exists(index))
        fail($sformatf("page request reuses fault index %0d while it is outstanding", index));
      page_pasid_open[pasid] = 1'b1;
      page_index_open[index] = 1'b1;
      page_serial[index]     = serial;
    endfunction

    // A failed response ends the waiting heads with CAUSE_PAGE. Which requests
    // of the PASID were waiting depends on timing, so every one in flight, and
    // every one taken shortly after, may end either way.
    function void on_page_response(int index, logic [19:0] pasid, int code, longint cycle);
      page_pasid_open.delete(pasid);
      page_index_open.delete(index);
      if (code == 0)
        page_answered[pasid] = 1'b1;
      if (code != 0) begin
        foreach (requests[s])
          if (requests[s].outcome == EXPECT_EMIT && host_table[requests[s].desc[31:0]].pasid == pasid)
            requests[s].outcome = EXPECT_EITHER;
        either_until[pasid] = cycle + 400;
        if (page_serial.exists(index) && requests.exists(page_serial[index])) begin
          requests[page_serial[index]].outcome = EXPECT_ERROR;
          requests[page_serial[index]].cause   = CAUSE_PAGE;
        end
      end
      page_serial.delete(index);
    endfunction

    // A response invalidates the cached context, so a later fetch of the same
    // handle may overlap one sent before the response.
    function void note_invalidate(logic [31:0] handle, longint cycle);
      invalidated_at[handle] = cycle;
    endfunction

    function bit was_invalidated(logic [31:0] handle, longint since);
      return invalidated_at.exists(handle) && invalidated_at[handle] >= since;
    endfunction

    function void page_side_reset();
      page_answered.delete();
      page_pasid_open.delete();
      page_index_open.delete();
      page_serial.delete();
    endfunction

    // ------------------------------------------------------------------------
    // Core reset: requests in flight may be lost, registers return to reset
    // ------------------------------------------------------------------------

    function void core_reset();
      epoch++;
      reset_registers();
      page_side_reset();
    endfunction

    // After the grace period no request of an older epoch may still appear.
    function void forget_lost();
      foreach (order[q]) begin
        int unsigned kept [$];
        foreach (order[q][i])
          if (requests.exists(order[q][i])) begin
            if (requests[order[q][i]].epoch == epoch)
              kept.push_back(order[q][i]);
            else
              requests.delete(order[q][i]);
          end
        order[q] = kept;
      end
    endfunction

    // ------------------------------------------------------------------------
    // State for the test sequences
    // ------------------------------------------------------------------------

    function int emits_pending();
      int count;
      count = 0;
      foreach (requests[s])
        if (requests[s].outcome == EXPECT_EMIT && requests[s].epoch == epoch)
          count++;
      return count;
    endfunction

    function int in_flight();
      return requests.num();
    endfunction

    function int queue_depth(int queue);
      return order[queue].size();
    endfunction

    // Quiescent block: whatever is still listed ended without a header.
    function void retire_remaining();
      foreach (order[q]) begin
        while (order[q].size() > 0) begin
          int unsigned serial;
          serial = order[q].pop_front();
          if (requests.exists(serial))
            retire_silent(requests[serial], "the block went idle", 1'b0);
        end
      end
    endfunction

  endclass

  pasid_ref model;

endpackage
