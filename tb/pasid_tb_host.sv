// ============================================================================
// pasid_tb_host.sv: host controller model with context table
// ============================================================================

module pasid_tb_host
  import pasid_pkg::*;
  import pasid_ref_pkg::*;
(
  input  logic                    hif_clk,
  input  logic                    hif_rst_n,
  input  logic                    core_rst_n,
  input  longint                  cycle,
  input  logic [1:0]              host_hdr_valid,
  input  logic [PAIR_W-1:0]       host_hdr,
  output logic [1:0]              host_credit,
  output logic                    host_cpl_valid,
  output logic [CPL_TAG_W-1:0]    host_cpl_tag,
  output logic [CPL_STATUS_W-1:0] host_cpl_status,
  output logic [ENTRY_W-1:0]      host_cpl_data
);

  // Interface 7.1: valids low after the first hif_clk edge of a hif reset,
  // port open at the fifth edge of its release
  localparam int HIF_CLOSE_EDGE = 1;
  localparam int HIF_OPEN_EDGE  = 5;

  typedef struct {
    logic [31:0] handle;
    logic [7:0]  tag;
    logic [63:0] data;
    bit          error;
    longint      due;
    longint      arrival;
    int          hif_epoch;
    int          core_epoch;
  } fetch_t;

  // --------------------------------------------------------------------------
  // Policy, set by the test
  // --------------------------------------------------------------------------

  int          pool = 32;
  bit          auto_return = 1'b1;
  int          return_delay_max = 0;
  int          credit_edge = 10;
  int          completion_edge = 10;
  real         core_period_ns = 0.8889;
  bit          offer_closed = 1'b0;
  int          delay_min = 2;
  int          delay_max = 12;
  bit          hold_all = 1'b0;
  bit          in_order = 1'b0;
  int          delay_of [logic [31:0]];
  bit          hold_handle [logic [31:0]];
  longint      hold_older [logic [31:0]];
  longint      release_at [logic [31:0]];
  logic [1:0]  script [$];

  // --------------------------------------------------------------------------
  // State and tallies
  // --------------------------------------------------------------------------

  longint      hif_cycle = 0;
  pasid_edges  hif_edges = new();
  pasid_edges  core_edges = new();
  int          core_close_edge = 1;
  int          first_credit_edge = 0;
  int          first_completion_edge = 0;
  int          hif_epoch = 0;
  logic [4:0]  generation = '0;
  bit          generation_moved = 1'b0;
  int          core_epoch = 0;
  bit          reset_before = 1'b1;
  bit          core_reset_before = 1'b1;
  bit          released = 1'b0;
  bit          judging = 1'b0;
  longint      granted = 0;
  longint      received = 0;
  int          owed = 0;
  longint      due_returns [$];
  fetch_t      fetches [$];
  longint      fetch_count = 0;
  int          fetches_of [logic [31:0]];
  int          stale_sent = 0;
  int          error_fills = 0;
  int          outstanding_max = 0;
  logic [7:0]  last_tag = '0;
  logic [7:0]  closed_tag = '0;
  int          closed_offers = 0;
  int          opening_offers = 0;

  bit          measuring = 1'b0;
  int          measured = 0;
  longint      measure_first = 0;
  longint      measure_last = 0;
  int          watch_queue = -1;
  longint      watch_cycles [$];
  longint      completion_cycle [logic [31:0]];

  initial begin
    host_credit     = '0;
    host_cpl_valid  = 1'b0;
    host_cpl_tag    = '0;
    host_cpl_status = '0;
    host_cpl_data   = '0;
  end

  // --------------------------------------------------------------------------
  // Test interface
  // --------------------------------------------------------------------------

  function automatic void grant(int count);
    owed += count;
  endfunction

  function automatic int credits_held();
    return int'(granted - received);
  endfunction

  function automatic int outstanding();
    int count;
    count = 0;
    foreach (fetches[i])
      if (fetches[i].hif_epoch == hif_epoch)
        count++;
    return count;
  endfunction


  function automatic void clear_counts();
    fetch_count = 0;
    fetches_of.delete();
    stale_sent  = 0;
    error_fills = 0;
  endfunction

  // Completions of a handle due this many hif_clk cycles from now
  function automatic void schedule(logic [31:0] handle, int delay);
    foreach (fetches[i])
      if (fetches[i].handle == handle)
        fetches[i].due = hif_cycle + longint'(delay);
  endfunction

  // Completion with the tag of the last fetch, whose entry is idle by now
  function automatic void forge_completion();
    fetch_t fetch;
    fetch.handle     = '0;
    fetch.tag        = last_tag;
    fetch.data       = random64();
    fetch.error      = 1'b0;
    fetch.due        = hif_cycle;
    fetch.arrival    = cycle;
    fetch.hif_epoch  = -1;
    fetch.core_epoch = core_epoch;
    fetches.push_back(fetch);
  endfunction

  // A held handle goes from the hif_clk cycle given in release_at
  function automatic bit held(logic [31:0] handle);
    if (release_at.exists(handle) && release_at[handle] <= hif_cycle)
      return 1'b0;
    return hold_all || hold_handle.exists(handle);
  endfunction

  // --------------------------------------------------------------------------
  // Fetch header
  // --------------------------------------------------------------------------

  function automatic void take_fetch(logic [HDR_W-1:0] header);
    logic [63:0] offset;
    logic [31:0] handle;
    fetch_t      fetch;
    int          current;
    if (header[HDR_W-1:H_KIND+1] != 0 || header[H_KIND-1:72] != 0)
      fail($sformatf("fetch header has bits outside address and tag: %h", header));
    offset = header[63:0] - model.table_base;
    if (offset[2:0] != 0 || offset[63:35] != 0) begin
      fail($sformatf("fetch address %h is no entry of the table at %h", header[63:0], model.table_base));
      return;
    end
    handle = offset[34:3];
    if (!model.known(handle)) begin
      fail($sformatf("fetch of handle %08h, which the host table does not hold", handle));
      return;
    end
    if (!model.wanted(handle))
      fail($sformatf("fetch of handle %08h, which no request in flight uses", handle));

    fetch.handle     = handle;
    fetch.tag        = header[H_FETCH_TAG +: 8];
    fetch.error      = model.fetch_fails.exists(handle);
    fetch.data       = {random32(), random32()};
    if (!fetch.error)
      fetch.data[CONTEXT_W-1:0] = model.host_table[handle];
    fetch.arrival    = cycle;
    fetch.due        = hif_cycle + (delay_of.exists(handle) ? longint'(delay_of[handle]) :
                                        longint'(random_range(delay_min, delay_max)));
    fetch.hif_epoch  = hif_epoch;
    fetch.core_epoch = (!core_rst_n && core_epoch > 0) ? core_epoch - 1 : core_epoch;

    // A fetch abandoned by a hif reset may still leave with the old generation
    if (fetch.core_epoch == core_epoch && fetch.tag[7:3] != generation) begin
      if (generation_moved && fetch.tag[7:3] == generation - 5'd1) begin
        fetch.hif_epoch = hif_epoch - 1;
        fetches.push_back(fetch);
        fetch_count++;
        return;
      end
      fail($sformatf("fetch tag %02h carries generation %0d, expected %0d", fetch.tag, fetch.tag[7:3], generation));
    end

    current = 0;
    foreach (fetches[i])
      if (fetches[i].core_epoch < fetch.core_epoch) begin
        fail($sformatf("fetch of %08h sent while a fetch from before the core reset is in flight", handle));
        break;
      end
    foreach (fetches[i]) begin
      if (fetches[i].hif_epoch != hif_epoch || fetches[i].core_epoch != fetch.core_epoch)
        continue;
      current++;
      if (fetches[i].tag == fetch.tag)
        fail($sformatf("fetch tag %02h reused while in flight", fetch.tag));
      if (fetches[i].handle == handle && !model.was_invalidated(handle, fetches[i].arrival))
        fail($sformatf("second fetch of handle %08h while the first is in flight", handle));
    end
    if (current + 1 > FETCHES)
      fail($sformatf("%0d fetches in flight", current + 1));
    if (current + 1 > outstanding_max)
      outstanding_max = current + 1;

    fetches.push_back(fetch);
    model.on_fetch(handle, cycle);
    last_tag = fetch.tag;
    fetch_count++;
    if (fetches_of.exists(handle))
      fetches_of[handle]++;
    else
      fetches_of[handle] = 1;
  endfunction

  // --------------------------------------------------------------------------
  // One header of a slot
  // --------------------------------------------------------------------------

  function automatic void take_header(logic [HDR_W-1:0] header);
    received++;
    if (received > granted)
      fail($sformatf("header %0d sent with only %0d credits returned since the host reset", received, granted));
    if (auto_return)
      due_returns.push_back(hif_cycle + longint'(random_range(0, return_delay_max)));
    if (header[H_KIND]) begin
      take_fetch(header);
      return;
    end
    model.on_header(header, cycle - 2);
    if (measuring) begin
      if (measured == 0)
        measure_first = cycle;
      measure_last = cycle;
      measured++;
    end
    if (int'(header[H_QUEUE_LSB +: 7]) == watch_queue)
      watch_cycles.push_back(cycle);
  endfunction

  // --------------------------------------------------------------------------
  // Offers on a closed port
  // --------------------------------------------------------------------------

  // Both credit bits and a completion with a tag of the fetches before the
  // reset, sampled at the next edge. None of them may count.
  function automatic void offer_on_closed_port();
    host_credit     <= 2'b11;
    host_cpl_valid  <= 1'b1;
    host_cpl_tag    <= closed_tag;
    host_cpl_status <= CPL_OK;
    host_cpl_data   <= random64();
    closed_offers++;
  endfunction

  // --------------------------------------------------------------------------
  // Host clock
  // --------------------------------------------------------------------------

  always @(hif_rst_n)
    hif_edges.change($realtime);

  always @(core_rst_n) begin
    core_edges.change($realtime);
    core_close_edge = 2;
  end

  always @(posedge hif_clk) begin
    hif_cycle++;
    hif_edges.tick($realtime);
    core_edges.tick($realtime);

    // The valids close one hif_clk edge later when the first core_clk edge
    // after the fall is a hif_clk edge, that is when this edge comes within
    // one core period of the fall.
    if (core_edges.count == 1)
      core_close_edge = $realtime - core_edges.changed_at < core_period_ns + SETUP_WINDOW_NS ? 2 : 1;

    // core reset seen from the host side
    if (!core_rst_n && !core_reset_before) begin
      core_epoch++;
      generation       = '0;
      generation_moved = 1'b0;
    end
    core_reset_before = !core_rst_n;

    // The registers start at random, so the port is judged only once the
    // hif reset has closed it.
    if (!hif_rst_n && hif_edges.past_held(HIF_CLOSE_EDGE + 1))
      judging = 1'b1;

    // port checks
    if (judging) begin
      if (released && host_hdr_valid !== 2'b00) begin
        if (!hif_rst_n && hif_edges.past(HIF_CLOSE_EDGE + 1))
          fail($sformatf("host_hdr_valid high at hif_clk edge %0d after hif_rst_n fell", hif_edges.count));
        if (hif_rst_n && hif_edges.count <= HIF_OPEN_EDGE)
          fail($sformatf("host_hdr_valid high at hif_clk edge %0d after hif_rst_n rose", hif_edges.count));
        if (!core_rst_n && core_edges.past(core_close_edge + 1))
          fail($sformatf("host_hdr_valid high at hif_clk edge %0d after core_rst_n fell (closing edge %0d)",
                         core_edges.count, core_close_edge));
      end
      if (released && $isunknown(host_hdr_valid))
        fail("host_hdr_valid unknown after reset");
      if (host_hdr_valid === 2'b10)
        fail("single header in slot 1");

      // headers, slot 0 first
      if (host_hdr_valid[0] === 1'b1)
        take_header(host_hdr[HDR_W-1:0]);
      if (host_hdr_valid[1] === 1'b1)
        take_header(host_hdr[PAIR_W-1:HDR_W]);
    end

    if (!hif_rst_n) begin
      if (!reset_before) begin
        closed_tag = last_tag;
        hif_epoch++;
        generation++;
        generation_moved = 1'b1;
        granted  = 0;
        received = 0;
        owed     = 0;
        due_returns.delete();
        script.delete();
        first_credit_edge     = 0;
        first_completion_edge = 0;
      end

      // credits and completions are ignored from the second edge of the reset
      if (offer_closed && hif_edges.past(1)) begin
        offer_on_closed_port();
      end else begin
        host_credit    <= 2'b00;
        host_cpl_valid <= 1'b0;
      end
    end else if (offer_closed && hif_edges.count < HIF_OPEN_EDGE) begin

      // and up to the edge at which the port opens
      if (reset_before)
        owed += pool;
      released = 1'b1;
      if (hif_edges.count == HIF_OPEN_EDGE - 1)
        opening_offers++;
      offer_on_closed_port();
    end else begin
      logic [1:0] bits;
      int         count;
      int         ready [$];
      if (reset_before)
        owed += pool;
      released = 1'b1;

      // credits
      bits = 2'b00;
      if (script.size() > 0) begin
        bits = script.pop_front();
        granted += longint'(bits[0]) + longint'(bits[1]);
      end else if (hif_edges.past(credit_edge - 1)) begin
        while (due_returns.size() > 0 && due_returns[0] <= hif_cycle) begin
          void'(due_returns.pop_front());
          owed++;
        end
        count = owed > 2 ? 2 : owed;
        if (count == 2)
          bits = 2'b11;
        else if (count == 1)
          bits = chance(50) ? 2'b01 : 2'b10;
        owed    -= count;
        granted += longint'(count);
      end
      host_credit <= bits;
      if (bits != 2'b00 && first_credit_edge == 0)
        first_credit_edge = hif_edges.count + 1;

      // one completion, picked at random among those due
      ready.delete();
      foreach (fetches[i])
        if (fetches[i].due <= hif_cycle && !held(fetches[i].handle) &&
            !(hold_older.exists(fetches[i].handle) && fetches[i].arrival <= hold_older[fetches[i].handle]) &&
            hif_edges.past(completion_edge - 1))
          ready.push_back(i);
      if (ready.size() > 0) begin
        int     pick;
        fetch_t fetch;
        if (in_order) begin
          pick = ready[0];
          foreach (ready[k])
            if (fetches[ready[k]].due < fetches[pick].due)
              pick = ready[k];
        end else begin
          pick = ready[random_below(ready.size())];
        end
        fetch = fetches[pick];
        fetches.delete(pick);
        host_cpl_valid  <= 1'b1;
        host_cpl_tag    <= fetch.tag;
        host_cpl_status <= fetch.error ? CPL_ERROR : CPL_OK;
        host_cpl_data   <= fetch.data;
        completion_cycle[fetch.handle] = cycle;
        if (first_completion_edge == 0)
          first_completion_edge = hif_edges.count + 1;
        if (fetch.hif_epoch != hif_epoch)
          stale_sent++;
        else if (fetch.error && fetch.core_epoch == core_epoch)
          error_fills++;
        else if (fetch.core_epoch == core_epoch)
          model.on_completion(fetch.handle);
      end else begin
        host_cpl_valid  <= 1'b0;
        host_cpl_tag    <= CPL_TAG_W'(random32());
        host_cpl_status <= CPL_STATUS_W'(random32());
        host_cpl_data   <= random64();
      end
    end
    reset_before = !hif_rst_n;
  end

endmodule
