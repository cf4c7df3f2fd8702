// ============================================================================
// pasid_tb.sv: self-checking top-level testbench of the pasid block
// ============================================================================

module pasid_tb;
  import pasid_pkg::*;
  import pasid_ref_pkg::*;
  import pasid_tb_stim_pkg::*;

  localparam int QW       = $clog2(QUEUES);
  localparam int WATCHDOG = 200000;

  // Interface 7.1 and 9: credits and completions are taken from the sixth
  // hif_clk edge after hif_rst_n rises, requests from the fifth reg_clk edge
  // after reg_rst_n rises
  localparam int HIF_TAKE_EDGE    = 6;
  localparam int REG_REQUEST_EDGE = 5;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [11:0] R_ID            = 12'h000;
  localparam logic [11:0] R_CONTROL       = 12'h004;
  localparam logic [11:0] R_STATUS        = 12'h008;
  localparam logic [11:0] R_TABLE_BASE_LO = 12'h00C;
  localparam logic [11:0] R_TABLE_BASE_HI = 12'h010;
  localparam logic [11:0] R_ECC_INJECT    = 12'h014;
  localparam logic [11:0] R_ECC_CORRECTED = 12'h018;
  localparam logic [11:0] R_ECC_DETECTED  = 12'h01C;
  localparam logic [11:0] R_ERROR_EVENT   = 12'h020;
  localparam logic [11:0] R_HITS          = 12'h024;
  localparam logic [11:0] R_MISSES        = 12'h028;
  localparam logic [11:0] R_FAULTS        = 12'h02C;
  localparam logic [11:0] R_REPLAYS       = 12'h030;
  localparam logic [11:0] R_RSP_DROPPED   = 12'h034;
  localparam logic [11:0] R_CPL_DROPPED   = 12'h038;
  localparam logic [11:0] R_QUEUE_CONFIG  = 12'h400;
  localparam logic [11:0] R_QUEUE_EMITTED = 12'h800;

  localparam logic [31:0] ID_VALUE        = 32'h5A51_0001;

  // --------------------------------------------------------------------------
  // Clocks, resets and ports
  // --------------------------------------------------------------------------

  logic                    core_clk;
  logic                    hif_clk;
  logic                    prq_clk;
  logic                    reg_clk;
  logic                    scan_clk;
  logic                    core_rst_n;
  logic                    hif_rst_n;
  logic                    prq_rst_n;
  logic                    reg_rst_n;
  logic                    scan_mode;
  logic                    scan_en;
  logic                    reg_port_clk;
  logic                    prq_port_clk;
  logic [SCAN_CHAINS-1:0]  scan_out;

  logic                    intake_valid;
  logic                    intake_ready;
  logic [DESC_W-1:0]       intake_desc;
  logic [QW-1:0]           intake_queue;
  logic [1:0]              host_hdr_valid;
  logic [PAIR_W-1:0]       host_hdr;
  logic [1:0]              host_credit;
  logic                    host_cpl_valid;
  logic [CPL_TAG_W-1:0]    host_cpl_tag;
  logic [CPL_STATUS_W-1:0] host_cpl_status;
  logic [ENTRY_W-1:0]      host_cpl_data;
  logic                    page_req_valid;
  logic                    page_req_ready;
  logic [PRQ_MSG_W-1:0]    page_req_msg;
  logic                    page_rsp_valid;
  logic                    page_rsp_ready;
  logic [PRS_MSG_W-1:0]    page_rsp_msg;
  logic                    csr_req;
  logic                    csr_write;
  logic [CSR_ADDR_W-1:0]   csr_addr;
  logic [CSR_DATA_W-1:0]   csr_wdata;
  logic                    csr_ack;
  logic [CSR_DATA_W-1:0]   csr_rdata;

  longint                  core_cycle;
  real                     period_ns;
  int                      core_high_ps;
  int                      core_low_ps;

  // hif_clk rises on every second rising edge of core_clk, in the same step
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.8889;
    core_high_ps = int'(period_ns * 1000.0) / 2;
    core_low_ps  = int'(period_ns * 1000.0 + 0.5) - core_high_ps;
    core_clk = 1'b0;
    hif_clk  = 1'b0;
    forever begin
      #(core_low_ps * 1ps);
      core_clk = 1'b1;
      hif_clk  = !hif_clk;
      #(core_high_ps * 1ps);
      core_clk = 1'b0;
    end
  end

  initial begin
    prq_clk = 1'b0;
    #(313ps);
    forever #(1000ps) prq_clk = !prq_clk;
  end

  initial begin
    reg_clk = 1'b0;
    #(1171ps);
    forever #(2500ps) reg_clk = !reg_clk;
  end

  initial begin
    scan_clk = 1'b0;
    forever #(5000ps) scan_clk = !scan_clk;
  end

  // the register master and the page responder follow the clock selects
  initial begin
    scan_mode = 1'b0;
    scan_en   = 1'b0;
  end

  assign reg_port_clk = scan_mode ? scan_clk : reg_clk;
  assign prq_port_clk = scan_mode ? scan_clk : prq_clk;

  initial begin
    core_rst_n = 1'b0;
    hif_rst_n  = 1'b0;
    prq_rst_n  = 1'b0;
    reg_rst_n  = 1'b0;
    core_cycle = 0;
  end

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  // --------------------------------------------------------------------------
  // Design and bench components
  // --------------------------------------------------------------------------

  pasid dut (
    .core_clk        (core_clk),
    .hif_clk         (hif_clk),
    .prq_clk         (prq_clk),
    .reg_clk         (reg_clk),
    .scan_clk        (scan_clk),
    .core_rst_n      (core_rst_n),
    .hif_rst_n       (hif_rst_n),
    .prq_rst_n       (prq_rst_n),
    .reg_rst_n       (reg_rst_n),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         ('0),
    .scan_out        (scan_out),
    .intake_valid    (intake_valid),
    .intake_ready    (intake_ready),
    .intake_desc     (intake_desc),
    .intake_queue    (intake_queue),
    .host_hdr_valid  (host_hdr_valid),
    .host_hdr        (host_hdr),
    .host_credit     (host_credit),
    .host_cpl_valid  (host_cpl_valid),
    .host_cpl_tag    (host_cpl_tag),
    .host_cpl_status (host_cpl_status),
    .host_cpl_data   (host_cpl_data),
    .page_req_valid  (page_req_valid),
    .page_req_ready  (page_req_ready),
    .page_req_msg    (page_req_msg),
    .page_rsp_valid  (page_rsp_valid),
    .page_rsp_ready  (page_rsp_ready),
    .page_rsp_msg    (page_rsp_msg),
    .csr_req         (csr_req),
    .csr_write       (csr_write),
    .csr_addr        (csr_addr),
    .csr_wdata       (csr_wdata),
    .csr_ack         (csr_ack),
    .csr_rdata       (csr_rdata)
  );

  pasid_tb_intake #(.QW(QW)) u_intake (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .cycle        (core_cycle),
    .intake_valid (intake_valid),
    .intake_desc  (intake_desc),
    .intake_queue (intake_queue),
    .intake_ready (intake_ready)
  );

  pasid_tb_host u_host (
    .hif_clk         (hif_clk),
    .hif_rst_n       (hif_rst_n),
    .core_rst_n      (core_rst_n),
    .cycle           (core_cycle),
    .host_hdr_valid  (host_hdr_valid),
    .host_hdr        (host_hdr),
    .host_credit     (host_credit),
    .host_cpl_valid  (host_cpl_valid),
    .host_cpl_tag    (host_cpl_tag),
    .host_cpl_status (host_cpl_status),
    .host_cpl_data   (host_cpl_data)
  );

  pasid_tb_page u_page (
    .core_clk       (core_clk),
    .prq_clk        (prq_port_clk),
    .prq_rst_n      (prq_rst_n),
    .core_rst_n     (core_rst_n),
    .cycle          (core_cycle),
    .page_req_valid (page_req_valid),
    .page_req_ready (page_req_ready),
    .page_req_msg   (page_req_msg),
    .page_rsp_valid (page_rsp_valid),
    .page_rsp_ready (page_rsp_ready),
    .page_rsp_msg   (page_rsp_msg)
  );

  pasid_tb_csr u_csr (
    .reg_clk    (reg_port_clk),
    .reg_rst_n  (reg_rst_n),
    .core_rst_n (core_rst_n),
    .csr_req    (csr_req),
    .csr_write  (csr_write),
    .csr_addr   (csr_addr),
    .csr_wdata  (csr_wdata),
    .csr_ack    (csr_ack),
    .csr_rdata  (csr_rdata)
  );

  // --------------------------------------------------------------------------
  // Watchdog
  // --------------------------------------------------------------------------

  always @(posedge core_clk)
    if (core_cycle == longint'(WATCHDOG)) begin
      $display("ERROR %0t: watchdog after %0d core cycles", $time, WATCHDOG);
      $display("BENCH FAIL");
      $finish;
    end

  // --------------------------------------------------------------------------
  // Scan enable
  // --------------------------------------------------------------------------

  // Every run is functional, scan_mode included, so the chains never shift.
  // The false paths of the functional constraints into the scan inputs rest
  // on it.
  always @(scan_en or posedge core_clk)
    if ($realtime > 0.0 && scan_en !== 1'b0)
      fail($sformatf("scan_en is %b in a functional run", scan_en));

  // ==========================================================================
  // Common steps
  // ==========================================================================

  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge core_clk);
  endtask

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  pasid_stimulus stim;

  // The parts that end the fault and reset_prq runs print their figures as
  // measures, so that sign-off's record keeps the figures it had.
  string figure_word = "FIGURE";

  function automatic void send(int queue, logic [31:0] handle, bit timed);
    u_intake.push(queue, stim.allowed_desc(queue, handle), timed);
  endfunction

  function automatic void send_random(int queue, logic [31:0] handle);
    u_intake.push(queue, stim.random_desc(handle), 1'b0);
  endfunction

  // --------------------------------------------------------------------------
  // Reset sequences
  // --------------------------------------------------------------------------

  task automatic wait_init();
    logic [31:0] status;
    int          tries;
    tries = 0;
    do begin
      u_csr.read(R_STATUS, status);
      tries++;
    end while (!status[0] && tries < 100);
    if (!status[0])
      fail("STATUS init done never set after core reset");
    while (intake_ready !== 1'b1 && tries < 2000) begin
      @(posedge core_clk);
      tries++;
    end
  endtask

  task automatic power_on();
    core_rst_n = 1'b0;
    hif_rst_n  = 1'b0;
    prq_rst_n  = 1'b0;
    reg_rst_n  = 1'b0;
    wait_cycles(24);
    #(random_range(0, 3000) * 1ps);
    reg_rst_n = 1'b1;
    #(random_range(0, 3000) * 1ps);
    prq_rst_n = 1'b1;
    #(random_range(0, 3000) * 1ps);
    hif_rst_n = 1'b1;

    // core last, once the others are out of reset in every domain
    wait_cycles(16);
    #(random_range(0, 800) * 1ps);
    core_rst_n = 1'b1;
    wait_init();
  endtask

  // Host table base and the queues that allow privileged requests
  task automatic setup(bit random_base, int privileged_queues);
    logic [63:0] base;
    base = random_base ? {random32(), random32()} : 64'd0;
    base[2:0] = 3'd0;
    u_csr.write(R_TABLE_BASE_LO, base[31:0]);
    u_csr.write(R_TABLE_BASE_HI, base[63:32]);
    model.table_base = base;
    for (int q = 0; q < privileged_queues; q++) begin
      u_csr.write(R_QUEUE_CONFIG + 12'(4 * q), 32'h3);
      model.queue_priv[q] = 1'b1;
    end
  endtask

  // --------------------------------------------------------------------------
  // Waiting for an idle block
  // --------------------------------------------------------------------------

  task automatic wait_sent(int limit);
    int waited;
    waited = 0;
    while (u_intake.waiting() > 0 && waited < limit) begin
      wait_cycles(8);
      waited += 8;
    end
    if (u_intake.waiting() > 0)
      fail($sformatf("intake still holds %0d descriptors after %0d cycles", u_intake.waiting(), limit));
  endtask

  task automatic drain(int limit);
    logic [31:0] status;
    int          waited;
    wait_sent(limit);
    waited = 0;
    while (model.emits_pending() > 0 && waited < limit) begin
      wait_cycles(16);
      waited += 16;
    end
    if (model.emits_pending() > 0) begin
      fail($sformatf("%0d requests never came out", model.emits_pending()));
      foreach (model.requests[s])
        if (model.requests[s].outcome == EXPECT_EMIT) begin
          $display("  missing: queue %0d serial %0d handle %08h", model.requests[s].queue, s,
                   model.requests[s].desc[31:0]);
          break;
        end
    end
    waited = 0;
    do begin
      u_csr.read(R_STATUS, status);
      waited++;
    end while (status[21:2] != 0 && waited < 200);
    if (status[21:2] != 0)
      fail($sformatf("block not idle after drain, STATUS %08h", status));
    wait_cycles(64);
    model.retire_remaining();
  endtask

  // --------------------------------------------------------------------------
  // Register checks
  // --------------------------------------------------------------------------

  task automatic read_reg(logic [11:0] addr, output logic [31:0] data);
    u_csr.read(addr, data);
  endtask

  task automatic expect_reg(logic [11:0] addr, logic [31:0] value);
    u_csr.expect_read(addr, value, 32'hFFFF_FFFF);
  endtask

  task automatic check_errors();
    logic [31:0] event_word;
    int          expected;
    expected = model.error_tally + u_host.error_fills;
    read_reg(R_ERROR_EVENT, event_word);
    if (int'(event_word[30:16]) != (expected > 32767 ? 32767 : expected))
      fail($sformatf("ERROR_EVENT counts %0d errors, expected %0d", event_word[30:16], expected));
    if (event_word[31] != (expected > 0))
      fail($sformatf("ERROR_EVENT valid is %0d with %0d errors", event_word[31], expected));
    if (expected > 0 && !model.error_causes.exists(int'(event_word[10:8])) &&
        !(u_host.error_fills > 0 && event_word[10:8] == CAUSE_FETCH))
      fail($sformatf("ERROR_EVENT first cause %0d is none of the errors expected", event_word[10:8]));
    u_csr.write(R_ERROR_EVENT, 32'h8000_0000);
    expect_reg(R_ERROR_EVENT, 32'h0);
    model.clear_errors();
    u_host.error_fills = 0;
  endtask

  task automatic check_emitted();
    for (int q = 0; q < QUEUES; q++)
      expect_reg(R_QUEUE_EMITTED + 12'(4 * q), 32'(model.emitted[q]));
  endtask

  task automatic clear_counters();
    u_csr.write(R_HITS, 32'h0);
    u_csr.write(R_MISSES, 32'h0);
    u_csr.write(R_FAULTS, 32'h0);
    u_csr.write(R_REPLAYS, 32'h0);
    u_host.clear_counts();
  endtask

  // CONTROL.flush, and the walk to its end
  task automatic flush_table();
    logic [31:0] status;
    int          tries;
    u_csr.write(R_CONTROL, 32'h3);
    tries = 0;
    do begin
      u_csr.read(R_STATUS, status);
      tries++;
    end while (status[1] && tries < 100);
    if (status[1])
      fail("STATUS flush busy still set long after a flush");
  endtask

  task automatic expect_at_least(logic [11:0] addr, int value, string name);
    logic [31:0] data;
    read_reg(addr, data);
    if (int'(data) < value)
      fail($sformatf("%s is %0d, expected at least %0d", name, data, value));
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  logic [31:0] warm [$];

  // Contexts that every test starts from, fetched and cached
  task automatic warm_up(int count);
    for (int i = 0; i < count; i++) begin
      logic [31:0] handle;
      handle = stim.add_context(1'b1);
      warm.push_back(handle);
      send(int'(random_below(QUEUES)), handle, 1'b0);
    end
    drain(20000);
  endtask

  function automatic logic [31:0] any_warm();
    return warm[random_below(warm.size())];
  endfunction

  // --------------------------------------------------------------------------
  // workload: all-hit throughput and hit latency
  // --------------------------------------------------------------------------

  task automatic test_workload();
    localparam int REQUESTS = 4096;
    real         percent;
    logic [31:0] data;
    u_host.pool      = 48;
    u_host.delay_min = 2;
    u_host.delay_max = 10;
    power_on();
    setup(1'b1, 16);
    u_intake.gap_percent = 20;
    warm_up(192);
    expect_reg(R_MISSES, 32'd192);
    foreach (warm[i])
      if (u_host.fetches_of[warm[i]] != 1)
        fail($sformatf("handle %08h fetched %0d times in the warm-up", warm[i], u_host.fetches_of[warm[i]]));
    clear_counters();

    // single hits into an idle pipeline
    u_intake.gap_percent = 0;
    for (int i = 0; i < 16; i++) begin
      send(int'(random_below(QUEUES)), any_warm(), 1'b1);
      wait_cycles(40);
    end
    drain(4000);

    // sustained hits, intake valid every cycle
    u_host.measuring = 1'b1;
    for (int i = 0; i < REQUESTS; i++)
      send(int'(random_below(QUEUES)), any_warm(), 1'b1);
    drain(40000);
    u_host.measuring = 1'b0;
    percent = 100.0 * real'(u_host.measured) / real'(u_host.measure_last - u_host.measure_first + 2);
    $display("FIGURE hit_throughput_pct %0.3f", percent);
    $display("MEASURE hit_requests %0d cycles %0d latency_max %0d", u_host.measured,
             u_host.measure_last - u_host.measure_first + 2, model.latency_max);
    if (u_host.measured != REQUESTS)
      fail($sformatf("throughput window holds %0d requests", u_host.measured));
    if (percent < 99.9)
      fail($sformatf("hit throughput %0.3f%% is below 99.9%%", percent));

    expect_reg(R_HITS, 32'(REQUESTS + 16));
    expect_reg(R_MISSES, 32'd0);
    expect_reg(R_FAULTS, 32'd0);
    expect_reg(R_REPLAYS, 32'd0);
    read_reg(R_ECC_CORRECTED, data);
    if (data != 0)
      fail($sformatf("ECC_CORRECTED is %0d without injection", data));
    check_emitted();
    check_errors();
  endtask

  // --------------------------------------------------------------------------
  // miss: fetch limit, merged misses, slow and reordered completions, errors
  // --------------------------------------------------------------------------

  task automatic test_miss();
    logic [31:0] handles [$];
    logic [31:0] merged;
    logic [31:0] failing;
    logic [31:0] status;
    logic [31:0] data;
    int          waited;
    u_host.delay_min = 4;
    u_host.delay_max = 40;
    power_on();
    setup(1'b1, 8);
    u_intake.gap_percent = 20;
    warm_up(32);
    clear_counters();

    // eight fetches in flight, the rest wait for a free entry
    u_host.hold_all = 1'b1;
    for (int i = 0; i < 12; i++) begin
      logic [31:0] handle;
      handle = stim.add_context(1'b1);
      handles.push_back(handle);
      send(i, handle, 1'b0);
      send(i, any_warm(), 1'b0);
    end
    waited = 0;
    while (u_host.outstanding() < FETCHES && waited < 3000) begin
      wait_cycles(8);
      waited += 8;
    end
    wait_cycles(400);
    if (u_host.outstanding() != FETCHES || u_host.outstanding_max != FETCHES)
      fail($sformatf("%0d fetches in flight with twelve misses waiting (peak %0d)", u_host.outstanding(),
                     u_host.outstanding_max));
    read_reg(R_STATUS, status);
    if (int'(status[21:18]) != FETCHES)
      fail($sformatf("STATUS fetches used %0d, expected 8", status[21:18]));
    u_host.delay_min = 4;
    u_host.delay_max = 60;
    u_host.hold_all  = 1'b0;
    drain(20000);

    // one fetch for a handle missed from several queues
    merged = stim.add_context(1'b1);
    u_host.hold_handle[merged] = 1'b1;
    for (int q = 16; q < 22; q++) begin
      send(q, merged, 1'b0);
      send(q, any_warm(), 1'b0);
      send(q, any_warm(), 1'b0);
    end
    wait_sent(4000);
    wait_cycles(200);
    send(22, merged, 1'b0);
    wait_cycles(300);
    if (!u_host.fetches_of.exists(merged) || u_host.fetches_of[merged] != 1)
      fail("merged misses did not share one fetch");
    u_host.hold_handle.delete(merged);
    drain(20000);
    if (u_host.fetches_of[merged] != 1)
      fail($sformatf("handle of the merged misses fetched %0d times", u_host.fetches_of[merged]));

    // random traffic, slow and reordered completions, permission and validity errors
    for (int i = 0; i < 24; i++) begin
      logic [31:0] handle;
      context_t    entry;
      handle = stim.new_handle(-1);
      entry  = stim.context_of(stim.new_pasid(), 1'b1, 4'(random32()));
      entry.present = !chance(15);
      model.add_context(handle, entry);
      handles.push_back(handle);
    end
    u_host.delay_min = 1;
    u_host.delay_max = 80;
    for (int i = 0; i < 1500; i++) begin
      int queue;
      queue = int'(random_below(QUEUES));
      if (chance(60))
        send(queue, any_warm(), 1'b0);
      else
        send_random(queue, handles[random_below(handles.size())]);
    end
    drain(40000);
    check_errors();

    // error completion: every waiter ends with CAUSE_NOT_VALID
    // The miss of queue 25 comes first in intake order, so its request
    // starts the fetch and names the queue of the CAUSE_FETCH event.
    failing = stim.add_context(1'b1);
    model.fetch_fails[failing] = 1'b1;
    u_host.hold_handle[failing] = 1'b1;
    for (int q = 25; q < 28; q++) begin
      send(q, failing, 1'b0);
      send(q, any_warm(), 1'b0);
      send(q, failing, 1'b0);
    end
    wait_sent(4000);
    wait_cycles(200);
    u_host.hold_handle.delete(failing);
    drain(20000);
    read_reg(R_ERROR_EVENT, data);
    if (data[10:8] != CAUSE_FETCH)
      fail($sformatf("first error after a failed fetch has cause %0d, expected CAUSE_FETCH", data[10:8]));
    if (data[6:0] != 7'd25)
      fail($sformatf("CAUSE_FETCH event names queue %0d, expected 25, the queue that started the fetch",
                     data[6:0]));
    if (u_host.error_fills != 1)
      fail($sformatf("%0d error completions for one failing fetch", u_host.error_fills));
    check_errors();

    // completion for an idle fetch entry
    u_host.forge_completion();
    wait_cycles(100);
    expect_reg(R_CPL_DROPPED, 32'd1);

    drain(4000);
    expect_reg(R_MISSES, 32'(u_host.fetch_count));
    expect_at_least(R_REPLAYS, int'(u_host.fetch_count), "REPLAYS");
    expect_reg(R_FAULTS, 32'd0);
    check_emitted();
    check_errors();

    // more handles of one set fetched at once than the set has ways
    setfill_rounds();

    // flagged misses of a handle in flight or held
    flagged_parts();
    check_emitted();
    check_errors();
  endtask

  // --------------------------------------------------------------------------
  // setfill: more handles of one set fetched at once than the set has ways
  // --------------------------------------------------------------------------

  // Specification 7.1 bounds the fetches of a request's handle from the later
  // of its first lookup and the cycle in which it becomes the oldest of its
  // queue, for a request that waits on a fetch or holds a way, at two. These
  // rounds count from the cycle in which it becomes the oldest, which can
  // also take in fetches before its first lookup that 7.1 leaves unbounded,
  // and fail above two.
  localparam int SETFILL_FETCH_BOUND = 2;

  int setfill_set;
  int setfill_fetches_max = 0;
  int setfill_window_max  = 0;
  longint setfill_wait_max = 0;

  // One round: every queue's head misses on one of the handles, with a list
  // of hits and further misses of the set parked behind it. The completions
  // are held until every fetch is in flight, then come back at the given
  // delays in hif_clk cycles, and later fetches take refetch cycles.
  task automatic setfill_round(string name, int delays [$], int refetch, int long_list, int feed,
                               int miss_percent);
    logic [31:0] handles [$];
    int          lengths [QUEUES];
    int          longest;
    int          waited;
    int          fetches_max;
    int          count;
    count = delays.size();
    for (int i = 0; i < count; i++)
      handles.push_back(stim.add_context_in(setfill_set, stim.new_pasid(), 1'b1));
    u_host.clear_counts();
    model.clear_waits();
    u_host.hold_all = 1'b1;
    foreach (handles[i])
      u_host.delay_of[handles[i]] = refetch;

    // heads first, then the lists behind them
    for (int q = 0; q < QUEUES; q++)
      send(q, handles[q % count], 1'b0);
    longest = 0;
    for (int q = 0; q < QUEUES; q++) begin
      lengths[q] = q == 0 ? long_list : random_range(2, 12);
      if (lengths[q] > longest)
        longest = lengths[q];
    end
    for (int k = 0; k < longest; k++)
      for (int q = 0; q < QUEUES; q++)
        if (k < lengths[q]) begin
          if (chance(miss_percent))
            send(q, handles[random_below(count)], 1'b0);
          else
            send(q, any_warm(), 1'b0);
        end
    wait_sent(8000);
    waited = 0;
    while (u_host.outstanding() < count && waited < 2000) begin
      wait_cycles(8);
      waited += 8;
    end
    wait_cycles(100);
    if (u_host.outstanding() != count || u_host.fetch_count != longint'(count))
      fail($sformatf("setfill %s: %0d fetches in flight for %0d handles of set %0d", name,
                     u_host.outstanding(), count, setfill_set));

    // completions at the pattern's delays, one queue fed from intake
    foreach (handles[i])
      u_host.schedule(handles[i], delays[i]);
    model.note_waiting_heads();
    u_host.hold_all = 1'b0;
    for (int i = 0; i < feed; i++)
      send(0, any_warm(), 1'b0);
    drain(40000);

    fetches_max = 0;
    foreach (handles[i])
      if (u_host.fetches_of[handles[i]] > fetches_max)
        fetches_max = u_host.fetches_of[handles[i]];
    $display("MEASURE setfill %s handles %0d fetches %0d fetches_per_handle_max %0d window_max %0d wait_max %0d",
             name, count, u_host.fetch_count, fetches_max, model.fetch_window_max, model.outcome_wait_max);
    if (fetches_max > setfill_fetches_max)
      setfill_fetches_max = fetches_max;
    if (model.fetch_window_max > setfill_window_max)
      setfill_window_max = model.fetch_window_max;
    if (model.outcome_wait_max > setfill_wait_max)
      setfill_wait_max = model.outcome_wait_max;
    foreach (handles[i])
      u_host.delay_of.delete(handles[i]);
  endtask

  // Eight queues each wait alone on their own handle of the set, fetched in
  // queue order. The first fetch completes last and the others back to back,
  // one hif_clk cycle apart. The head woken by the second fetch's fill then
  // looks up while the next fills write the set, so its lookup is flagged,
  // and it must keep the hold of its way, for which no other head waits,
  // while the last fills look for victims.
  task automatic setfill_single_round(int first);
    logic [31:0] handles [$];
    int          queues  [$];
    int          waited;
    int          fetches_max;
    for (int i = 0; i < 8; i++) begin
      handles.push_back(stim.add_context_in(setfill_set, stim.new_pasid(), 1'b1));
      queues.push_back((first + i) % QUEUES);
    end
    u_host.clear_counts();
    model.clear_waits();
    u_host.hold_all = 1'b1;
    foreach (handles[i]) begin
      u_host.delay_of[handles[i]] = 2;
      send(queues[i], handles[i], 1'b0);
    end
    for (int k = 0; k < 4; k++)
      foreach (queues[i])
        send(queues[i], any_warm(), 1'b0);
    wait_sent(8000);
    waited = 0;
    while (u_host.outstanding() < 8 && waited < 2000) begin
      wait_cycles(8);
      waited += 8;
    end
    wait_cycles(100);
    if (u_host.outstanding() != 8 || u_host.fetch_count != 8)
      fail($sformatf("setfill single_%0d: %0d fetches in flight for 8 handles of set %0d", first,
                     u_host.outstanding(), setfill_set));

    for (int i = 1; i < 8; i++)
      u_host.schedule(handles[i], i);
    u_host.schedule(handles[0], 8);
    model.note_waiting_heads();
    u_host.hold_all = 1'b0;
    drain(40000);

    fetches_max = 0;
    foreach (handles[i])
      if (u_host.fetches_of[handles[i]] > fetches_max)
        fetches_max = u_host.fetches_of[handles[i]];
    $display("MEASURE setfill single_%0d handles 8 fetches %0d fetches_per_handle_max %0d window_max %0d wait_max %0d",
             first, u_host.fetch_count, fetches_max, model.fetch_window_max, model.outcome_wait_max);
    if (fetches_max > setfill_fetches_max)
      setfill_fetches_max = fetches_max;
    if (model.fetch_window_max > setfill_window_max)
      setfill_window_max = model.fetch_window_max;
    if (model.outcome_wait_max > setfill_wait_max)
      setfill_wait_max = model.outcome_wait_max;
    foreach (handles[i])
      u_host.delay_of.delete(handles[i]);
  endtask

  // The rounds run at the end of the miss run, on the contexts it warmed up.
  task automatic setfill_rounds();
    int delays [$];
    u_host.pool      = 48;
    u_host.delay_min = 2;
    u_host.delay_max = 40;
    do
      setfill_set = int'(random_below(256));
    while (stim.set_fill[setfill_set] != 0);
    u_intake.gap_percent = 0;
    u_host.in_order = 1'b1;

    // back to back in fetch order, then the slowest first
    delays = {};
    for (int i = 0; i < 8; i++)
      delays.push_back(1 + i);
    model.check_woken = 1'b1;
    setfill_round("in_order", delays, 2, 8, 0, 15);
    delays = {};
    for (int i = 0; i < 8; i++)
      delays.push_back(8 - i);
    setfill_round("slowest_first", delays, 2, 8, 0, 15);

    // spacing swept over the replay of the earlier fill's waiters
    for (int spacing = 1; spacing <= 8; spacing++) begin
      delays = {};
      for (int i = 0; i < 5 + spacing % 4; i++)
        delays.push_back(1 + spacing * i);
      setfill_round($sformatf("spacing_%0d", spacing), delays, spacing, 8, 0, 15);
    end

    // random latencies and order
    u_host.in_order = 1'b0;
    for (int round = 0; round < 12; round++) begin
      delays = {};
      for (int i = 0; i < 5 + round % 4; i++)
        delays.push_back(random_range(1, 30));
      setfill_round($sformatf("random_%0d", round), delays, random_range(1, 20), 8, 0, 15);
    end
    model.check_woken = 1'b0;
    u_host.in_order = 1'b1;

    // queue 0 woken first with a long list, the other fills right behind it
    delays = {};
    for (int i = 0; i < 8; i++)
      delays.push_back(1 + i);
    setfill_round("long_list", delays, 2, 200, 0, 15);

    // queue 0 fed from intake while the others wait to replay
    setfill_round("fed_queue", delays, 2, 8, 1500, 15);

    // half the lists' requests miss in the set, refetched as fast as the
    // replay engine turns round the waiting queues
    for (int refetch = 4; refetch <= 9; refetch++) begin
      delays = {};
      for (int i = 0; i < 8; i++)
        delays.push_back(1 + refetch * i);
      setfill_round($sformatf("rotation_%0d", refetch), delays, refetch, 12, 0, 50);
    end

    // every queue in turn alone on the handle whose fill comes first
    model.check_woken = 1'b1;
    for (int queue = 0; queue < QUEUES; queue++)
      setfill_single_round((queue + QUEUES - 1) % QUEUES);
    model.check_woken = 1'b0;

    $display("FIGURE setfill_fetches_per_handle_max %0d", setfill_fetches_max);
    $display("FIGURE setfill_request_fetches_max %0d", setfill_window_max);
    $display("FIGURE setfill_outcome_cycles_max %0d", setfill_wait_max);
    if (setfill_window_max > SETFILL_FETCH_BOUND)
      fail($sformatf("a request waited through %0d fetches of its handle, more than %0d", setfill_window_max,
                     SETFILL_FETCH_BOUND));
    check_emitted();
    check_errors();
  endtask

  // --------------------------------------------------------------------------
  // fault: page requests, responses and replay
  // --------------------------------------------------------------------------

  task automatic wait_page_requests(int count, int limit);
    int waited;
    waited = 0;
    while (u_page.requests_seen < count && waited < limit) begin
      wait_cycles(8);
      waited += 8;
    end
    if (u_page.requests_seen < count)
      fail($sformatf("%0d page requests seen, expected %0d", u_page.requests_seen, count));
  endtask

  task automatic test_fault();
    logic [31:0] faulting;
    logic [31:0] sibling;
    logic [31:0] status;
    logic [19:0] pasid;
    int          seen;
    int          set;
    figure_word = "MEASURE";
    u_host.delay_min = 2;
    u_host.delay_max = 20;
    u_page.delay_min = 20;
    u_page.delay_max = 80;
    power_on();
    setup(1'b1, 8);
    u_intake.gap_percent = 25;
    warm_up(24);
    clear_counters();

    // one page request for a PASID used from many queues (R1)
    pasid    = stim.new_pasid();
    faulting = stim.add_context_in(-1, pasid, 1'b0);
    sibling  = stim.add_context_in(-1, pasid, 1'b1);
    u_page.hold_pasid[pasid] = 1'b1;
    send(0, faulting, 1'b0);
    for (int i = 0; i < 400; i++) begin
      int queue;
      queue = int'(random_below(10));
      if (chance(30))
        send(queue, faulting, 1'b0);
      else if (chance(30))
        send(queue, sibling, 1'b0);
      else
        send(queue, any_warm(), 1'b0);
    end
    wait_sent(20000);
    wait_page_requests(1, 4000);
    wait_cycles(300);
    if (u_page.requests_seen != 1)
      fail($sformatf("%0d page requests for one faulting PASID", u_page.requests_seen));
    read_reg(R_STATUS, status);
    if (status[17:12] != 1)
      fail($sformatf("STATUS faults used %0d, expected 1", status[17:12]));
    u_page.hold_pasid.delete(pasid);
    drain(20000);

    // context evicted and fetched again while its fault is pending (S6)
    seen     = u_page.requests_seen;
    set      = int'(random_below(256));
    pasid    = stim.new_pasid();
    faulting = stim.add_context_in(set, pasid, 1'b0);
    u_page.hold_pasid[pasid] = 1'b1;
    send(0, faulting, 1'b0);
    wait_page_requests(seen + 1, 4000);
    for (int i = 0; i < 6; i++)
      send(1 + i % 3, stim.add_context_in(set, stim.new_pasid(), 1'b1), 1'b0);
    wait_sent(4000);
    wait_cycles(400);
    send(4, faulting, 1'b0);
    wait_sent(4000);
    wait_cycles(400);
    if (u_host.fetches_of[faulting] != 2)
      fail($sformatf("evicted context fetched %0d times, expected 2", u_host.fetches_of[faulting]));

    // The head of queue 4, woken by that fill, waits on the fault of its
    // PASID (rule 9) and keeps the hold of its way (Specification, 7.1), so
    // six more contexts of the set leave the context in place and queue 5
    // hits it.
    for (int i = 0; i < 6; i++)
      send(1 + i % 3, stim.add_context_in(set, stim.new_pasid(), 1'b1), 1'b0);
    wait_sent(4000);
    wait_cycles(400);
    send(5, faulting, 1'b0);
    send(5, any_warm(), 1'b0);
    wait_sent(4000);
    wait_cycles(200);
    if (u_host.fetches_of[faulting] != 2 || model.queue_depth(4) != 1 || model.queue_depth(5) != 2)
      fail($sformatf("context held through a wait on its fault was evicted (%0d fetches, queues 4 and 5 hold %0d and %0d)",
                     u_host.fetches_of[faulting], model.queue_depth(4), model.queue_depth(5)));

    // a flush empties the held way, so queue 6 misses and its fetch is in
    // flight at the response
    flush_table();
    u_host.hold_handle[faulting] = 1'b1;
    send(6, faulting, 1'b0);
    send(6, any_warm(), 1'b0);
    wait_sent(4000);
    wait_cycles(200);
    if (u_host.fetches_of[faulting] != 3)
      fail("no fetch of the context in flight at its page response");
    u_host.hold_older[faulting] = core_cycle;
    u_host.hold_handle.delete(faulting);

    // the response wakes queues 0, 4 and 5, which fetch again past the stale fetch
    u_page.hold_pasid.delete(pasid);
    while (u_page.waiting() > 0)
      wait_cycles(8);
    wait_cycles(300);
    if (u_host.fetches_of[faulting] != 4 || model.queue_depth(0) != 0 || model.queue_depth(4) != 0 ||
        model.queue_depth(5) != 0)
      fail($sformatf("waiters of the response still wait behind the stale fetch (%0d fetches)",
                     u_host.fetches_of[faulting]));
    u_host.hold_older.delete(faulting);
    wait_cycles(300);
    send(7, faulting, 1'b0);
    drain(20000);
    if (u_page.requests_seen != seen + 1)
      fail($sformatf("%0d page requests for the evicted context, expected one", u_page.requests_seen - seen));

    // failed responses end the waiting heads with CAUSE_PAGE
    for (int code = 1; code <= 3; code++) begin
      pasid    = stim.new_pasid();
      faulting = stim.add_context_in(-1, pasid, 1'b0);
      u_page.next_code[pasid] = code;
      send(10, faulting, 1'b0);
      for (int i = 0; i < 4; i++)
        send(10, any_warm(), 1'b0);
      send(11, faulting, 1'b0);
      send(12, faulting, 1'b0);
      send(12, any_warm(), 1'b0);
      drain(20000);
      check_errors();
    end

    // unmatched responses: idle, and a wrong PASID for a pending fault
    u_page.inject(int'(random_below(FAULTS)), PASID_UNUSED, 0);
    wait_cycles(200);
    expect_reg(R_RSP_DROPPED, 32'd1);
    seen     = u_page.requests_seen;
    pasid    = stim.new_pasid();
    faulting = stim.add_context_in(-1, pasid, 1'b0);
    u_page.hold_pasid[pasid] = 1'b1;
    send(13, faulting, 1'b0);
    wait_page_requests(seen + 1, 4000);
    u_page.inject(u_page.last_index, pasid ^ 20'h00400, 0);
    wait_cycles(300);
    expect_reg(R_RSP_DROPPED, 32'd2);
    read_reg(R_STATUS, status);
    if (status[17:12] != 1)
      fail("fault freed by a response with the wrong PASID");
    u_page.hold_pasid.delete(pasid);
    drain(20000);

    // all 32 fault entries in use, one head of each queue waiting
    seen = u_page.requests_seen;
    u_page.hold_all = 1'b1;
    for (int q = 0; q < QUEUES; q++) begin
      send(q, stim.add_context(1'b0), 1'b0);
      send(q, any_warm(), 1'b0);
    end
    wait_page_requests(seen + QUEUES, 20000);
    wait_cycles(600);
    if (u_page.requests_seen != seen + QUEUES)
      fail($sformatf("%0d page requests for %0d faulting heads", u_page.requests_seen - seen, QUEUES));
    read_reg(R_STATUS, status);
    if (int'(status[17:12]) != (QUEUES < FAULTS ? QUEUES : FAULTS))
      fail($sformatf("STATUS faults used %0d with every queue faulting", status[17:12]));
    u_page.hold_all = 1'b0;
    drain(20000);

    // Faults of 32 contexts of one set, whose responses are released just
    // after a flush write. They reach the lookup every fourth cycle, and the
    // walk writes a set only in the two slots between them, so the walk
    // writes their set while one of them is in cycle 4 or 5. That response
    // is redone (Specification, 7.3), and every fault must still end. The
    // walk meets the stream for sets 40 to 100, so set 70 leaves room.
    seen = u_page.requests_seen;
    set  = 70;
    u_page.hold_all = 1'b1;
    for (int q = 0; q < QUEUES; q++) begin
      send(q, stim.add_context_in(set, stim.new_pasid(), 1'b0), 1'b0);
      send(q, any_warm(), 1'b0);
    end
    wait_page_requests(seen + QUEUES, 20000);
    wait_cycles(600);
    u_csr.write(R_CONTROL, 32'h3);
    u_page.hold_all = 1'b0;
    drain(20000);
    if (u_page.requests_seen != seen + QUEUES)
      fail($sformatf("%0d page requests for %0d faults answered during a walk", u_page.requests_seen - seen,
                     QUEUES));

    f2_parts();
    held_parts();
    lost_parts(LOST_FAULT_LATE, LOST_FAULT_OFFSET, LOST_FAULT_PARTS);
    walk_parked_parts();
    walk_meet_parts();

    expect_reg(R_FAULTS, 32'(u_page.requests_seen));
    expect_reg(R_RSP_DROPPED, 32'(u_page.forced_accepted));
    check_emitted();
    check_errors();
  endtask

  // --------------------------------------------------------------------------
  // fault: fills in cycles 6 and 7 of a page response (finding F2)
  // --------------------------------------------------------------------------

  // A fill admitted in cycle 6 or 7 of a page response of its context carries
  // the entry from before the response, so it must not be written to the
  // table (Specification, 14.4). Otherwise the woken head hits the stale
  // entry and sends a second page request (Interface, 5). Each part holds a
  // completion until the response has crossed the page port, and then drives
  // it so that it reaches the core in a chosen cycle of the response. The
  // cycles come from the ports alone, through the crossing latencies below.
  //
  // A response taken at a prq_clk edge is offered to admission at the fifth
  // core_clk edge after the first one that follows the transfer: two
  // synchronizer stages, the queue read, its data register and the fault
  // match. A completion sampled at a hif_clk edge reaches the core in the
  // cycle that ends at the next core_clk edge, its pair-load phase. The
  // response is admitted in its cycle 2 unless a fill is offered in the same
  // cycle, and a completion that reaches the core in cycles 2 to 6 has its
  // fill admitted in cycle 6 or 7.
  localparam int RESPONSE_CROSSING   = 5;
  localparam int COMPLETION_CROSSING = 1;
  localparam int F2_WINDOW_FIRST     = 2;
  localparam int F2_WINDOW_LAST      = 6;
  localparam int F2_SETTLE           = 600;

  int f2_parts_run  = 0;
  int f2_reached    = 0;
  int f2_broken     = 0;
  int f2_disagreed  = 0;

  // last rising edges of the clocks, as the simulator places them
  realtime core_rise_at     = 0.0;
  realtime core_period_seen = 1.0;
  longint  core_rise_number = 0;
  longint  hif_rise_number  = 0;
  realtime prq_rise_at      = 0.0;
  realtime prq_period_seen  = 2.0;

  always @(posedge core_clk) begin
    core_period_seen = $realtime - core_rise_at;
    core_rise_at     = $realtime;
    core_rise_number = core_cycle;
  end

  always @(posedge hif_clk)
    hif_rise_number = core_cycle;

  always @(posedge prq_clk) begin
    prq_period_seen = $realtime - prq_rise_at;
    prq_rise_at     = $realtime;
  end

  // Times are compared in whole picoseconds, so that the choice of an edge
  // and the judgement of the transfer at it agree at the window's bound.
  function automatic longint core_phase_ps(realtime at);
    return longint'(at * 1000.0) - longint'(core_rise_at * 1000.0);
  endfunction

  // number of the first core_clk edge after a time not before the last one
  function automatic longint core_edge_after(realtime at);
    return core_rise_number + core_phase_ps(at) / longint'(core_period_seen * 1000.0) + 1;
  endfunction

  // A transfer within the setup window of a core_clk edge, on either side,
  // could be taken by either edge, so no part uses one.
  function automatic bit clear_of_core(realtime at);
    longint period;
    longint phase;
    longint window;
    period = longint'(core_period_seen * 1000.0);
    phase  = core_phase_ps(at) % period;
    window = longint'(SETUP_WINDOW_NS * 1000.0);
    return phase >= window && period - phase >= window;
  endfunction

  // One part. The completion of the watched handle reaches the core in cycle
  // `cycle` of the response. With `other` it is a context that no page request
  // names, whose fill must be written as usual.
  task automatic f2_part(int cycle, bit other, int late);
    logic [31:0] faulting;
    logic [31:0] watched;
    logic [19:0] pasid;
    logic [7:0]  tag;
    int          set;
    int          seen;
    int          sent;
    int          fetches;
    int          waited;
    realtime     transfer;
    bit          response_clear;
    longint      first_edge;
    longint      drive_edge;
    longint      response_edge;
    longint      completion_edge;
    int          measured;
    bit          in_window;
    bit          probe_window;
    string       kind;

    // a context that faults, its page response held
    pasid = stim.new_pasid();
    if (other) begin
      faulting = stim.add_context_in(-1, pasid, 1'b0);
    end else begin
      do
        set = int'(random_below(256));
      while (stim.set_fill[set] != 0);
      faulting = stim.add_context_in(set, pasid, 1'b0);
    end
    u_page.hold_pasid[pasid] = 1'b1;
    seen = u_page.requests_seen;
    send(0, faulting, 1'b0);
    wait_page_requests(seen + 1, 4000);

    // Another queue misses and fetches the watched context, completion held.
    // The faulting context itself is first evicted by six others of its set,
    // so that the host still holds it as not resident when it is fetched.
    if (other) begin
      watched = stim.add_context(1'b1);
    end else begin
      watched = faulting;
      for (int i = 0; i < 6; i++)
        send(1 + i % 3, stim.add_context_in(set, stim.new_pasid(), 1'b1), 1'b0);
      wait_sent(4000);
      wait_cycles(400);
    end
    fetches = u_host.fetches_of.exists(watched) ? u_host.fetches_of[watched] : 0;
    u_host.hold_handle[watched] = 1'b1;
    send(4, watched, 1'b0);
    wait_sent(4000);
    wait_cycles(other ? 400 : 200);
    if (!u_host.fetches_of.exists(watched) || u_host.fetches_of[watched] != fetches + 1) begin
      fail($sformatf("F2 cycle %0d: context %08h not fetched by queue 4", cycle, watched));
      u_host.hold_handle.delete(watched);
      u_page.hold_pasid.delete(pasid);
      drain(20000);
      return;
    end
    tag = u_host.last_tag;
    pasid_window::watch(watched, tag, faulting);

    // The response is picked at the next prq_clk edge and taken at the one
    // after. Its first core_clk edge must have the parity of the cycle, so
    // that the completion can be sampled at a hif_clk edge.
    do begin
      @(negedge prq_clk);
      transfer   = prq_rise_at + 2.0 * prq_period_seen;
      first_edge = core_edge_after(transfer);
    end while (!clear_of_core(transfer) || (first_edge + longint'(cycle) - hif_rise_number) % 2 != 0);
    sent = u_page.responses_sent;
    seen = u_page.requests_seen;
    u_page.hold_pasid.delete(pasid);
    wait (u_page.responses_sent > sent);
    response_edge = core_edge_after(u_page.response_time) + RESPONSE_CROSSING;
    response_clear = clear_of_core(u_page.response_time);

    // completion driven at the hif_clk edge before the one that samples it
    drive_edge = first_edge + longint'(cycle) + 2 * longint'(late);
    u_host.completion_cycle.delete(watched);
    do
      @(negedge core_clk);
    while (core_cycle < drive_edge);
    if (core_cycle != drive_edge)
      fail($sformatf("F2 cycle %0d: completion released after core_clk edge %0d", cycle, drive_edge));
    u_host.hold_handle.delete(watched);
    waited = 0;
    while (!u_host.completion_cycle.exists(watched) && waited < F2_SETTLE) begin
      wait_cycles(1);
      waited++;
    end

    // judgement at the ports, before a later fetch of the context completes
    completion_edge = u_host.completion_cycle.exists(watched) ?
                      u_host.completion_cycle[watched] + 2 + COMPLETION_CROSSING : -1;
    wait_cycles(F2_SETTLE - waited);
    measured  = completion_edge < 0 ? -1 : int'(completion_edge - response_edge) + 2;
    in_window = measured >= F2_WINDOW_FIRST && measured <= F2_WINDOW_LAST;
    kind      = other ? "other context" : "faulting context";
    if (!response_clear)
      fail($sformatf("F2 cycle %0d: page response taken at %0.3f ns, within the setup window of a core_clk edge",
                     cycle, u_page.response_time));
    if (measured != cycle + 2 * late)
      fail($sformatf("F2 cycle %0d: completion reached the core in cycle %0d of the response", cycle, measured));
    $display("F2 part %0d (%0s): response taken at %0.3f ns, offered at core_clk edge %0d; completion at edge %0d, cycle %0d, %0s",
             f2_parts_run, kind, u_page.response_time, response_edge, completion_edge, measured,
             in_window ? "in the window" : "outside the window");
    f2_parts_run++;
    if (in_window && !other)
      f2_reached++;

    // judgement of the probe, in the findings build
    if (pasid_window::probed) begin
      probe_window = pasid_window::fill_taken >= 0 && pasid_window::response_decided >= 0 &&
                     pasid_window::fill_taken >= pasid_window::response_decided - 1 &&
                     pasid_window::fill_taken <= pasid_window::response_decided;
      $display("F2 probe %0d: response offered %0d, taken %0d, decided %0d; completion %0d, fill taken %0d, %0s",
               f2_parts_run - 1, pasid_window::response_offered, pasid_window::response_taken,
               pasid_window::response_decided, pasid_window::completion_taken, pasid_window::fill_taken,
               probe_window ? "in the window" : "outside the window");
      if (probe_window != in_window || pasid_window::response_offered != response_edge ||
          pasid_window::completion_taken != completion_edge) begin
        f2_disagreed++;
        fail($sformatf("F2 part %0d: the ports and the probe disagree", f2_parts_run - 1));
      end
    end

    // no page request once the host holds the context as resident, and a
    // fill of another context is written, so it is fetched once
    if (u_page.requests_seen != seen) begin
      f2_broken++;
      fail($sformatf("finding F2: %0d page requests for context %08h after its page response, with the context resident",
                     u_page.requests_seen - seen, faulting));
    end
    u_host.hold_handle.delete(watched);
    drain(20000);
    if (other && u_host.fetches_of[watched] != 1)
      fail($sformatf("F2 cycle %0d: context %08h, filled in the window of another context's response, fetched %0d times",
                     cycle, watched, u_host.fetches_of[watched]));
  endtask

  // The completion of the faulting context reaches the core in cycles 1 to 7
  // of its response, that of another context in cycles 5 and 6. +cpl_late=N
  // drives every completion N hif_clk edges later.
  task automatic f2_parts();
    int late;
    if (!$value$plusargs("cpl_late=%d", late))
      late = 0;
    for (int cycle = 1; cycle <= 7; cycle++)
      f2_part(cycle, 1'b0, late);
    f2_part(5, 1'b1, late);
    f2_part(6, 1'b1, late);

    if (f2_reached == 0) begin
      $display("FINDING F2 window not reached");
      fail("finding F2: window not reached, no completion of the responding context reached the core in cycles 2 to 6");
    end else if (f2_broken > 0) begin
      $display("FINDING F2 reproduced, %0d parts in the window, %0d with a second page request",
               f2_reached, f2_broken);
    end else begin
      $display("FINDING F2 not reproduced, %0d parts in the window", f2_reached);
    end
    if (pasid_window::probed)
      $display("FINDING F2 probe agrees in %0d of %0d parts", f2_parts_run - f2_disagreed, f2_parts_run);
  endtask

  // --------------------------------------------------------------------------
  // parkfull: 512 parked requests behind one fault (R2)
  // --------------------------------------------------------------------------

  task automatic test_parkfull();
    logic [31:0] faulting;
    logic [31:0] sibling;
    logic [31:0] status;
    logic [19:0] pasid;
    longint      transfers;
    int          waited;
    int          still;
    u_host.delay_min = 2;
    u_host.delay_max = 10;
    power_on();
    setup(1'b1, 8);
    u_intake.gap_percent = 10;
    warm_up(16);
    clear_counters();

    pasid    = stim.new_pasid();
    faulting = stim.add_context_in(-1, pasid, 1'b0);
    sibling  = stim.add_context_in(-1, pasid, 1'b1);
    send(0, sibling, 1'b0);
    drain(4000);
    u_page.hold_pasid[pasid] = 1'b1;
    send(0, faulting, 1'b0);
    wait_page_requests(1, 4000);

    // flood until intake stops
    u_intake.gap_percent = 0;
    for (int i = 0; i < 720; i++) begin
      int queue;
      queue = int'(random_below(16));
      if (chance(60))
        send(queue, sibling, 1'b0);
      else if (chance(60))
        send(queue, faulting, 1'b0);
      else
        send(queue, any_warm(), 1'b0);
    end
    waited = 0;
    still  = 0;
    transfers = u_intake.transfers;
    while (still < 300 && waited < 8000) begin
      wait_cycles(1);
      waited++;
      if (u_intake.transfers == transfers)
        still++;
      else begin
        still = 0;
        transfers = u_intake.transfers;
      end
    end
    if (still < 300)
      fail("intake never stopped with the park buffer filling");
    read_reg(R_STATUS, status);
    if (int'(status[11:2]) != PARK_ENTRIES)
      fail($sformatf("STATUS park entries used %0d, expected 512", status[11:2]));
    wait_cycles(500);
    if (u_intake.transfers != transfers)
      fail("intake took descriptors with the park buffer full");
    if (intake_ready !== 1'b0)
      fail("intake_ready high with the park buffer full");
    $display("MEASURE park_full_after %0d descriptors", transfers);

    // response: the heads miss again and wait in place for the fetch
    u_host.hold_handle[faulting] = 1'b1;
    u_page.hold_pasid.delete(pasid);
    wait_cycles(600);
    u_host.hold_handle.delete(faulting);
    drain(60000);
    expect_reg(R_FAULTS, 32'd1);
    expect_at_least(R_REPLAYS, PARK_ENTRIES, "REPLAYS");
    check_emitted();
    check_errors();
  endtask

  // --------------------------------------------------------------------------
  // replay: replay progress while another queue parks (R3), recovery (S3)
  // --------------------------------------------------------------------------

  // Finding F1: request 0 misses and parks, and requests 1 and 2 of its
  // queue arrive around the fill, so that the stream reads the tail, follows
  // the entry appended to it and reads that while it is again the tail. The
  // completion is taken at a known hif_clk edge, and the two arrivals are
  // swept over every pair of offsets from it up to TAIL_SPAN core cycles.
  localparam int TAIL_QUEUE = 3;
  localparam int TAIL_SPAN  = 8;

  task automatic tail_case(int first, int second);
    logic [31:0] handle;
    longint      taken;
    int          waited;
    handle = stim.add_context(1'b1);
    u_host.hold_handle[handle] = 1'b1;
    send(TAIL_QUEUE, handle, 1'b0);
    waited = 0;
    while (!u_host.fetches_of.exists(handle) && waited < 400) begin
      wait_cycles(1);
      waited++;
    end
    if (!u_host.fetches_of.exists(handle)) begin
      fail($sformatf("no fetch for the parked request of offsets %0d and %0d", first, second));
      return;
    end
    wait_cycles(20);

    // The hold ends half a core cycle after hif edge 0, the completion is
    // driven at hif edge 1 and taken at hif edge 2, four core cycles on. A
    // descriptor pushed at negedge k is taken at core edge 2 + k.
    @(posedge hif_clk);
    @(negedge core_clk);
    u_host.hold_handle.delete(handle);
    taken = core_cycle + 3;
    for (int k = 0; k <= second + 2; k++) begin
      if (k == first + 2 || k == second + 2)
        send(TAIL_QUEUE, handle, 1'b0);
      @(negedge core_clk);
    end
    waited = 0;
    while (model.emits_pending() > 0 && waited < 2000) begin
      wait_cycles(4);
      waited += 4;
    end
    if (model.emits_pending() > 0)
      fail($sformatf("requests of offsets %0d and %0d never came out", first, second));
    if (u_intake.last_transfer - taken != longint'(second))
      fail($sformatf("request 2 taken %0d core cycles after the completion, intended %0d",
                     u_intake.last_transfer - taken, second));
  endtask

  task automatic test_replay();
    logic [31:0] blocked_a;
    logic [31:0] blocked_b;
    logic [31:0] missing;
    logic [19:0] pasid_a;
    logic [19:0] pasid_b;
    longint      span;
    longint      parked_during;
    int          count;
    int          start;
    int          found;
    real         percent;
    u_host.pool      = 48;
    u_host.delay_min = 2;
    u_host.delay_max = 6;
    u_page.delay_min = 10;
    u_page.delay_max = 20;
    power_on();
    setup(1'b1, 8);
    u_intake.gap_percent = 10;
    warm_up(8);
    clear_counters();

    // queue 1 parks 200 behind one fault, queue 0 behind another
    pasid_a   = stim.new_pasid();
    pasid_b   = stim.new_pasid();
    blocked_a = stim.add_context_in(-1, pasid_a, 1'b0);
    blocked_b = stim.add_context_in(-1, pasid_b, 1'b0);
    u_page.hold_pasid[pasid_a] = 1'b1;
    u_page.hold_pasid[pasid_b] = 1'b1;
    send(0, blocked_a, 1'b0);
    send(1, blocked_b, 1'b0);
    wait_page_requests(2, 4000);
    u_intake.gap_percent = 0;
    for (int i = 0; i < 200; i++)
      send(1, any_warm(), 1'b0);
    wait_sent(4000);
    wait_cycles(50);

    // queue 0 parks every cycle while queue 1 replays
    for (int i = 0; i < 260; i++)
      send(0, any_warm(), 1'b0);
    wait_cycles(40);
    u_host.watch_queue = 1;
    u_host.watch_cycles.delete();
    parked_during = u_intake.transfers;
    u_page.hold_pasid.delete(pasid_b);
    count = 0;
    while (u_host.watch_cycles.size() < 201 && count < 8000) begin
      wait_cycles(8);
      count += 8;
    end
    if (u_host.watch_cycles.size() < 201)
      fail($sformatf("queue 1 replayed only %0d of 201", u_host.watch_cycles.size()));
    else begin
      span = u_host.watch_cycles[200] - u_host.watch_cycles[0];
      $display("MEASURE replay_span %0d cycles for 200 replays, %0d intake transfers meanwhile", span,
               u_intake.transfers - parked_during);
      if (span > 2 * 200 + 24)
        fail($sformatf("200 replays took %0d cycles, more than two a replay", span));
    end
    u_host.watch_queue = -1;
    u_page.hold_pasid.delete(pasid_a);
    drain(20000);

    // one miss in a busy queue, then back to one request a cycle (S3)
    missing = stim.add_context(1'b1);
    u_host.delay_min = 30;
    u_host.delay_max = 40;
    u_host.watch_queue = 2;
    u_host.watch_cycles.delete();
    for (int i = 0; i < 400; i++)
      send(2, any_warm(), 1'b0);
    send(2, missing, 1'b0);
    for (int i = 0; i < 3000; i++)
      send(2, any_warm(), 1'b0);
    drain(40000);
    count = u_host.watch_cycles.size();
    if (count != 3401)
      fail($sformatf("queue 2 emitted %0d of 3401", count));
    else begin
      found = -1;
      for (start = 401; start + 256 <= count && found < 0; start++)
        if (u_host.watch_cycles[start + 255] - u_host.watch_cycles[start] + 2 <= 256)
          found = start;
      percent = 100.0 * 1000.0 / real'(u_host.watch_cycles[count - 1] - u_host.watch_cycles[count - 1000] + 2);
      $display("MEASURE s3_recovery %0d cycles, final_rate_pct %0.2f",
               found < 0 ? -1 : u_host.watch_cycles[found] - u_host.watch_cycles[400], percent);
      if (found < 0)
        fail("queue 2 never returned to one request a cycle after its miss");
      if (percent < 99.0)
        fail($sformatf("queue 2 runs at %0.2f%% after its miss", percent));
    end
    u_host.watch_queue = -1;

    // two tail reads in flight (F1)
    u_host.delay_min = 2;
    u_host.delay_max = 4;
    u_intake.gap_percent = 0;
    for (int first = 0; first < TAIL_SPAN; first++)
      for (int second = first + 1; second <= TAIL_SPAN; second++)
        tail_case(first, second);
    drain(4000);
    check_emitted();
    check_errors();
  endtask

  // --------------------------------------------------------------------------
  // credit: starvation, return, both slots, no double counting (R4)
  // --------------------------------------------------------------------------

  task automatic expect_headers(longint expected, string step);
    wait_cycles(300);
    if (u_host.received != expected)
      fail($sformatf("%s: %0d headers, expected %0d", step, u_host.received, expected));
  endtask

  task automatic test_credit();
    longint      base;
    logic [31:0] missing;
    u_host.pool      = 16;
    u_host.delay_min = 2;
    u_host.delay_max = 10;
    power_on();
    setup(1'b1, 8);
    u_intake.gap_percent = 10;
    warm_up(16);
    if (u_host.credits_held() != 16)
      fail($sformatf("block holds %0d credits after the warm-up, expected 16", u_host.credits_held()));

    // starvation: exactly the held credits are used
    u_host.auto_return = 1'b0;
    base = u_host.received;
    for (int i = 0; i < 60; i++)
      send(int'(random_below(QUEUES)), any_warm(), 1'b0);
    expect_headers(base + 16, "starved");

    // single returns on either slot
    for (int i = 0; i < 5; i++) begin
      u_host.script.push_back(2'b01);
      repeat (int'(random_below(6)))
        u_host.script.push_back(2'b00);
    end
    expect_headers(base + 21, "slot 0 returns");
    for (int i = 0; i < 3; i++) begin
      u_host.script.push_back(2'b10);
      u_host.script.push_back(2'b00);
    end
    expect_headers(base + 24, "slot 1 returns");

    // both slots in one hif cycle, four cycles running
    repeat (4)
      u_host.script.push_back(2'b11);
    expect_headers(base + 32, "both slots");

    // a return held for several hif cycles counts once a cycle
    repeat (6)
      u_host.script.push_back(2'b01);
    expect_headers(base + 38, "held return");
    repeat (3)
      u_host.script.push_back(2'b11);
    repeat (10)
      u_host.script.push_back(2'b10);
    expect_headers(base + 54, "mixed returns");
    u_host.grant(6);
    expect_headers(base + 60, "last returns");
    drain(4000);

    // a miss with no credit: the fetch waits too
    missing = stim.add_context(1'b1);
    base = u_host.received;
    send(7, missing, 1'b0);
    send(7, any_warm(), 1'b0);
    expect_headers(base, "fetch without credit");
    u_host.grant(1);
    expect_headers(base + 1, "fetch with one credit");
    u_host.grant(2);
    expect_headers(base + 3, "requests after the fetch");

    // random returns, bursts on both slots
    u_host.auto_return      = 1'b1;
    u_host.return_delay_max = 20;
    u_host.grant(16 - u_host.credits_held());
    u_intake.gap_percent = 0;
    for (int i = 0; i < 1500; i++)
      send(int'(random_below(QUEUES)), any_warm(), 1'b0);
    drain(20000);
    wait_cycles(200);
    if (u_host.credits_held() != 16)
      fail($sformatf("block holds %0d credits at the end, expected 16", u_host.credits_held()));

    // Returns past 63 in hand, which Interface 9 rules out, to check the
    // saturation that Interface 2.2 gives: 76 returned, 63 headers leave.
    u_host.auto_return = 1'b0;
    repeat (30)
      u_host.script.push_back(2'b11);
    wait_cycles(120);
    base = u_host.received;
    for (int i = 0; i < 70; i++)
      send(int'(random_below(QUEUES)), any_warm(), 1'b0);
    expect_headers(base + 63, "saturated count");

    // the block holds none of the 13 left over
    u_host.granted -= 13;
    u_host.auto_return = 1'b1;
    u_host.grant(16);
    drain(4000);
    wait_cycles(200);
    if (u_host.credits_held() != 16)
      fail($sformatf("block holds %0d credits after the saturation, expected 16", u_host.credits_held()));
    check_emitted();
    check_errors();
  endtask

  // --------------------------------------------------------------------------
  // reset_core: core reset alone in mid-traffic
  // --------------------------------------------------------------------------

  task automatic traffic_mix(int count, logic [31:0] slow [$]);
    for (int i = 0; i < count; i++) begin
      int queue;
      queue = 8 + int'(random_below(QUEUES - 8));
      if (chance(70))
        send(queue, any_warm(), 1'b0);
      else if (chance(60))
        send(queue, stim.add_context(1'b1), 1'b0);
      else
        send(queue, slow[random_below(slow.size())], 1'b0);
    end
  endtask

  // The descriptor held on the port is taken at the edge that intake opens.
  task automatic expect_intake_opening();
    $display("MEASURE intake_open_edge %0d", u_intake.open_edge);
    if (u_intake.open_edge == 0 || !u_intake.open_transfer)
      fail($sformatf("no intake transfer at the edge that intake opened after the core reset (edge %0d)",
                     u_intake.open_edge));
  endtask

  // The response held on the page port is taken at the edge that it opens.
  task automatic expect_page_opening();
    if (u_page.opening || !u_page.open_transfer)
      fail("no page response taken at the edge that the page port opened after the reset");
  endtask

  // One core reset with a write to QUEUE_CONFIG[queue] in flight, falling at
  // the given reg_clk edge after csr_req rises, or after csr_ack rises when
  // held is set. A write acknowledged before the release was made before
  // the reset and is lost with it. A later one is made on the reset values.
  task automatic ack_case(int queue, int offset, bit held, output bit after_release);
    realtime     released_at;
    logic [31:0] expected;
    u_csr.hold_cycles = held ? 10 : 0;
    fork
      u_csr.write(R_QUEUE_CONFIG + 12'(4 * queue), 32'h3);
    join_none
    if (held)
      @(posedge csr_ack);
    else
      @(posedge csr_req);
    repeat (offset)
      @(posedge reg_clk);
    #(random_range(0, 4900) * 1ps);
    core_rst_n = 1'b0;
    model.core_reset();
    wait_cycles(12);
    model.forget_lost();

    // an access on each closed port for the edge that it opens
    for (int i = 0; i < 40; i++)
      send(8 + int'(random_below(QUEUES - 8)), any_warm(), 1'b0);
    u_page.inject(int'(random_below(FAULTS)), PASID_UNUSED, 0);
    wait_cycles(held ? random_range(60, 90) : random_range(20, 60));
    #(random_range(0, 800) * 1ps);
    core_rst_n  = 1'b1;
    released_at = $realtime;
    wait (u_csr.completed == u_csr.issued);
    after_release     = u_csr.ack_rose_at > released_at;
    u_csr.hold_cycles = 0;
    wait_init();
    expect_intake_opening();
    expect_page_opening();

    expected = after_release ? 32'h3 : 32'h1;
    $display("MEASURE ack_case offset %0d held %0d acknowledged %0s the release", offset, held,
             after_release ? "after" : "before");
    u_csr.expect_read(R_QUEUE_CONFIG + 12'(4 * queue), expected, 32'h3);
    u_csr.write(R_QUEUE_CONFIG + 12'(4 * queue), 32'h1);
    drain(20000);
    check_emitted();
    check_errors();
  endtask

  task automatic test_reset_core();
    logic [31:0] slow [$];
    logic [31:0] data;
    longint      base;
    int          held;
    int          forced;
    int          after_release;
    u_host.delay_min = 10;
    u_host.delay_max = 60;
    u_page.delay_min = 40;
    u_page.delay_max = 120;
    power_on();
    setup(1'b0, 0);
    u_intake.gap_percent = 20;
    warm_up(16);
    for (int i = 0; i < 4; i++)
      slow.push_back(stim.add_context(1'b0));
    traffic_mix(3000, slow);
    wait_cycles(1500);
    u_intake.gap_percent = 0;

    // register write whose request rises with the reset
    fork
      u_csr.write(R_QUEUE_CONFIG + 12'(4 * 5), 32'h3);
    join_none
    @(posedge csr_req);
    core_rst_n = 1'b0;
    model.core_reset();
    u_host.hold_all = 1'b1;
    wait_cycles(12);
    model.forget_lost();
    forced = u_page.forced_accepted;
    u_page.inject(int'(random_below(FAULTS)), PASID_UNUSED, 0);
    wait_cycles(random_range(20, 60));
    #(random_range(0, 800) * 1ps);
    core_rst_n = 1'b1;
    wait_cycles(400);
    u_host.hold_all = 1'b0;
    wait_init();
    expect_intake_opening();
    expect_page_opening();
    if (u_page.forced_accepted != forced + 1)
      fail("page response offered during the first core reset not taken after it");
    u_csr.expect_read(R_QUEUE_CONFIG + 12'(4 * 5), 32'h3, 32'h3);
    model.queue_priv[5] = 1'b1;
    u_csr.write(R_QUEUE_CONFIG + 12'(4 * 5), 32'h1);
    model.queue_priv[5] = 1'b0;
    u_csr.expect_read(R_QUEUE_CONFIG + 12'(4 * 5), 32'h1, 32'h3);

    // traffic carries on from the first cycle intake is open
    drain(60000);
    read_reg(R_ID, data);
    if (data != ID_VALUE)
      fail("ID wrong after core reset");
    check_emitted();
    check_errors();

    // second reset in a stream of hits, headers leaving every cycle
    warm.delete();
    warm_up(16);
    u_intake.gap_percent = 0;
    for (int i = 0; i < 1000; i++)
      send(8 + int'(random_below(QUEUES - 8)), any_warm(), 1'b0);
    wait_cycles(random_range(200, 400));

    // falls in the core cycle that ends on a hif_clk edge
    @(negedge hif_clk);
    #(random_range(0, 400) * 1ps);
    core_rst_n = 1'b0;
    model.core_reset();
    wait_cycles(12);
    model.forget_lost();

    // a response offered while the page port is closed, taken once it opens
    forced = u_page.forced_accepted;
    u_page.inject(int'(random_below(FAULTS)), PASID_UNUSED, 0);
    wait_cycles(random_range(20, 60));
    #(random_range(0, 800) * 1ps);
    core_rst_n = 1'b1;
    wait_init();
    expect_intake_opening();
    expect_page_opening();
    drain(20000);
    if (u_page.forced_accepted != forced + 1)
      fail("page response offered during the core reset not taken after it");
    expect_reg(R_RSP_DROPPED, 32'd1);
    check_emitted();
    check_errors();

    // the pair dropped at the reset spent no credit
    u_host.auto_return = 1'b0;
    held = u_host.credits_held();
    base = u_host.received;
    for (int i = 0; i < held + 4; i++)
      send(8 + int'(random_below(QUEUES - 8)), any_warm(), 1'b0);
    expect_headers(base + longint'(held), "credits kept over the core reset");
    u_host.auto_return = 1'b1;
    u_host.grant(4);
    drain(4000);
    check_emitted();
    check_errors();

    // Core resets around a register write. The acknowledge needs about five
    // reg_clk edges, so these offsets let it rise before the reset, at its
    // first three edges or after the release.
    after_release = 0;
    for (int offset = 0; offset < 7; offset++) begin
      bit late;
      ack_case(int'(random_below(8)), offset, 1'b0, late);
      after_release += int'(late);
    end
    for (int offset = 0; offset < 3; offset += 2) begin
      bit late;
      ack_case(int'(random_below(8)), offset, 1'b1, late);
      if (late)
        fail("held acknowledge not seen before the release");
    end
    $display("MEASURE csr_ack rose in core reset %0d, held in core reset %0d, after the release %0d",
             u_csr.acks_in_core_reset, u_csr.acks_held_in_core_reset, after_release);
    if (u_csr.acks_in_core_reset == 0)
      fail("no acknowledge rose during a core reset");
    if (u_csr.acks_held_in_core_reset < 2)
      fail($sformatf("%0d acknowledges held high into a core reset, expected at least 2",
                     u_csr.acks_held_in_core_reset));
    if (after_release == 0)
      fail("no access held over a core reset and acknowledged after it");
  endtask

  // --------------------------------------------------------------------------
  // reset_hif: hif reset alone, fetches aborted, stale completions (S1)
  // --------------------------------------------------------------------------

  task automatic test_reset_hif();
    logic [31:0] slow [$];
    longint      base;
    int          held;
    int          offers;
    int          waited;
    u_host.pool           = 24;
    u_host.delay_min      = 20;
    u_host.delay_max      = 90;
    power_on();
    setup(1'b1, 8);
    u_host.credit_edge     = HIF_TAKE_EDGE;
    u_host.completion_edge = HIF_TAKE_EDGE;
    u_intake.gap_percent = 15;
    warm_up(16);
    slow.push_back(any_warm());
    clear_counters();

    for (int pulse = 0; pulse < 2; pulse++) begin
      traffic_mix(1500, slow);
      wait_cycles(1200);
      if (u_host.outstanding() == 0)
        $display("NOTE no fetch in flight at hif reset %0d", pulse);

      // The reset falls in a stream of headers, clear of the setup window
      // of the next hif_clk edge, so that the pair taken at its first edge
      // meets the port gate.
      waited = 0;
      do begin
        @(posedge hif_clk);
        waited++;
      end while (host_hdr_valid === 2'b00 && waited < 4000);
      if (host_hdr_valid === 2'b00)
        fail($sformatf("no header leaving when hif reset %0d falls", pulse));
      #(random_range(1, 1670) * 1ps);
      hif_rst_n = 1'b0;
      offers = u_host.opening_offers;
      u_host.offer_closed = 1'b1;
      wait_cycles(random_range(20, 60));

      // a stale completion is due at the first edge that takes one
      u_host.forge_completion();
      @(posedge hif_clk);
      #(random_range(1, 1670) * 1ps);
      hif_rst_n = 1'b1;
      wait_cycles(20);
      u_host.offer_closed = 1'b0;
      $display("MEASURE hif_open credit_edge %0d completion_edge %0d", u_host.first_credit_edge,
               u_host.first_completion_edge);
      if (u_host.first_credit_edge != HIF_TAKE_EDGE + int'(u_host.hif_edges.late) ||
          u_host.first_completion_edge != HIF_TAKE_EDGE + int'(u_host.hif_edges.late))
        fail($sformatf("first credit at hif_clk edge %0d and completion at edge %0d after the hif reset",
                       u_host.first_credit_edge, u_host.first_completion_edge));
      if (u_host.opening_offers != offers + 1)
        fail("no credit and completion offered at the edge that the host port opens");
    end
    drain(60000);
    $display("MEASURE stale_completions %0d offered_while_closed %0d", u_host.stale_sent, u_host.closed_offers);
    expect_reg(R_CPL_DROPPED, 32'(u_host.stale_sent));

    // the credits taken in the first cycle after the reset all count, and
    // none offered while the port was closed
    u_host.auto_return = 1'b0;
    held = u_host.credits_held();
    base = u_host.received;
    for (int i = 0; i < held + 4; i++)
      send(int'(random_below(QUEUES)), any_warm(), 1'b0);
    expect_headers(base + longint'(held), "credits after hif reset");
    u_host.auto_return = 1'b1;
    u_host.grant(4);
    drain(4000);
    abort_sweep();
    expect_reg(R_CPL_DROPPED, 32'(u_host.stale_sent));
    check_emitted();
    check_errors();
  endtask

  // Misses of one handle from queues 1 to 16, one a cycle, decided around
  // the core cycle in which a hif reset aborts the fetch that they join. The
  // miss decided in that cycle must look up again (Specification, 5). The
  // fetch sits in entry 1 and entry 0 is free at the abort, so the fetch
  // sent after the reset takes another entry than the aborted one.
  task automatic abort_sweep();
    logic [31:0] first;
    logic [31:0] handle;
    longint      start;
    int          waited;
    first  = stim.add_context(1'b1);
    handle = stim.add_context(1'b1);
    u_intake.gap_percent = 0;
    u_host.hold_handle[first]  = 1'b1;
    u_host.hold_handle[handle] = 1'b1;
    send(20, first, 1'b0);
    wait_cycles(40);
    send(0, handle, 1'b0);
    waited = 0;
    while (!u_host.fetches_of.exists(handle) && waited < 2000) begin
      wait_cycles(8);
      waited += 8;
    end
    if (!u_host.fetches_of.exists(handle))
      fail("no fetch of the swept handle before the hif reset");
    u_host.hold_handle.delete(first);
    wait_cycles(200);

    // The abort meets the misses of queues 1 to 16 for waits of 2 to 16
    // cycles here, so 9 leaves room on both sides.
    start = u_intake.transfers;
    for (int q = 1; q <= 16; q++)
      send(q, handle, 1'b0);
    while (u_intake.transfers == start)
      @(posedge core_clk);
    wait_cycles(9);

    // reset 100 ps after a hif_clk edge
    @(posedge hif_clk);
    #(100ps);
    hif_rst_n = 1'b0;
    wait_cycles(30);
    @(posedge hif_clk);
    #(100ps);
    hif_rst_n = 1'b1;
    u_host.hold_handle.delete(handle);
    drain(20000);
    if (u_host.fetches_of[handle] != 2)
      fail($sformatf("swept handle fetched %0d times, expected once before and once after the hif reset",
                     u_host.fetches_of[handle]));
  endtask

  // --------------------------------------------------------------------------
  // reset_prq: prq reset alone, pending faults raised again
  // --------------------------------------------------------------------------

  task automatic test_reset_prq();
    logic [31:0] slow [$];
    int          waited;
    figure_word = "MEASURE";
    u_page.delay_min      = 100;
    u_page.delay_max      = 300;
    u_page.noise_in_reset = 1'b1;
    power_on();
    setup(1'b1, 8);
    u_intake.gap_percent = 20;
    warm_up(16);
    clear_counters();

    for (int pulse = 0; pulse < 2; pulse++) begin

      // hits, with misses on contexts that are not resident yet
      for (int i = 0; i < 6; i++)
        slow.push_back(stim.add_context(1'b0));
      for (int i = 0; i < 1000; i++) begin
        int queue;
        int pick;
        queue = int'(random_below(QUEUES));
        pick  = slow.size() - 6 + int'(random_below(6));
        if (chance(75))
          send(queue, any_warm(), 1'b0);
        else
          send(queue, slow[pick], 1'b0);
      end
      waited = 0;
      while (u_page.waiting() < 2 && waited < 8000) begin
        wait_cycles(8);
        waited += 8;
      end
      wait_cycles(random_range(0, 200));

      // The reset falls while a page request waits on the port, clear of
      // the setup window of the next prq_clk edge, so that the request is
      // still offered at its first edge.
      for (int i = 0; i < 3; i++) begin
        slow.push_back(stim.add_context(1'b0));
        send(int'(random_below(QUEUES)), slow[$], 1'b0);
      end
      u_page.hold_requests = 1'b1;
      waited = 0;
      do begin
        @(posedge prq_clk);
        waited++;
      end while (page_req_valid !== 1'b1 && waited < 8000);
      if (page_req_valid !== 1'b1)
        fail($sformatf("no page request waiting on the port when prq reset %0d falls", pulse));
      #(random_range(1, 1890) * 1ps);
      prq_rst_n = 1'b0;
      @(posedge prq_clk);
      u_page.hold_requests = 1'b0;
      wait_cycles(random_range(24, 80));
      #(random_range(0, 1900) * 1ps);
      prq_rst_n = 1'b1;
      wait_cycles(600);
      expect_page_opening();
    end
    drain(80000);
    expect_reg(R_RSP_DROPPED, 32'(u_page.forced_accepted));
    if (u_page.forced_accepted != 3)
      fail($sformatf("%0d responses offered in reset were taken after it, expected 3", u_page.forced_accepted));
    check_emitted();
    check_errors();
    faultfull_part(1'b0);
  endtask

  // --------------------------------------------------------------------------
  // reset_reg: reg reset alone during register traffic (R5)
  // --------------------------------------------------------------------------

  task automatic test_reset_reg();
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] config_word [QUEUES];
    bit          done;
    int          latency;
    int          resets_before_ack;
    resets_before_ack = 0;
    power_on();
    setup(1'b1, 8);
    u_intake.gap_percent = 20;
    warm_up(16);
    for (int q = 0; q < QUEUES; q++)
      config_word[q] = q < 8 ? 32'h3 : 32'h1;
    for (int i = 0; i < 2500; i++)
      send(int'(random_below(QUEUES - 8)), any_warm(), 1'b0);

    for (int pulse = 0; pulse < 4; pulse++) begin
      int queue;
      queue = QUEUES - 8 + int'(random_below(8));

      // a write cut by the reg reset
      fork
        begin
          logic [31:0] unused;
          u_csr.access(1'b1, R_QUEUE_CONFIG + 12'(4 * queue), 32'h2, unused, done);
        end
      join_none
      @(posedge csr_req);
      if (pulse < 2) begin
        #(1ps);
      end else begin
        repeat (random_range(1, 4))
          @(posedge reg_clk);
        #(random_range(0, 4000) * 1ps);
      end
      reg_rst_n = 1'b0;
      repeat (random_range(8, 14))
        @(posedge reg_clk);
      #(random_range(0, 4000) * 1ps);
      reg_rst_n = 1'b1;
      wait (u_csr.completed == u_csr.issued);

      // First access after the reset, then no late repeat of the cut one.
      // The first two requests rise while the port is still closed, the
      // last two at the first edge that takes a request.
      if (pulse >= 2)
        u_csr.request_edge = REG_REQUEST_EDGE;
      u_csr.read(R_QUEUE_CONFIG + 12'(4 * queue), data);
      u_csr.request_edge = 2;
      if (done)
        config_word[queue] = 32'h2;
      else if (data[1:0] == 2'h2)
        config_word[queue] = 32'h2;
      if (data[1:0] != config_word[queue][1:0])
        fail($sformatf("queue %0d config reads %0h after the reg reset, expected %0h", queue, data[1:0],
                       config_word[queue][1:0]));
      value = 32'(random_range(0, 3));
      u_csr.write(R_QUEUE_CONFIG + 12'(4 * queue), value);
      config_word[queue] = value;
      repeat (40)
        @(posedge reg_clk);
      u_csr.expect_read(R_QUEUE_CONFIG + 12'(4 * queue), value, 32'h3);
      u_csr.expect_read(R_TABLE_BASE_LO, model.table_base[31:0], 32'hFFFF_FFFF);
      u_csr.expect_read(R_TABLE_BASE_HI, model.table_base[63:32], 32'hFFFF_FFFF);
      wait_cycles(random_range(100, 600));
    end

    // one reset at every reg_clk cycle of a write, from its request to the
    // fall of an acknowledge held for three cycles
    u_csr.read(R_ID, data);
    latency = u_csr.ack_edges;
    for (int offset = 0; offset <= latency + 3; offset++) begin
      int queue;
      int expected_edges;
      queue          = QUEUES - 8 + int'(random_below(8));
      value          = config_word[queue] ^ 32'h2;
      expected_edges = u_csr.ack_edges;
      u_csr.hold_cycles = 3;
      fork
        begin
          logic [31:0] unused;
          u_csr.access(1'b1, R_QUEUE_CONFIG + 12'(4 * queue), value, unused, done);
        end
      join_none
      @(posedge csr_req);
      repeat (offset)
        @(posedge reg_clk);
      #(random_range(300, 4700) * 1ps);
      reg_rst_n = 1'b0;
      if (offset == expected_edges - 2)
        resets_before_ack++;
      repeat (random_range(8, 10))
        @(posedge reg_clk);
      #(random_range(300, 4700) * 1ps);
      reg_rst_n = 1'b1;
      wait (u_csr.completed == u_csr.issued);
      u_csr.hold_cycles = 0;

      // The cut write either took effect once or was dropped, and a write
      // acknowledged before the reset took effect.
      if (offset % 2 == 1)
        u_csr.request_edge = REG_REQUEST_EDGE;
      u_csr.read(R_QUEUE_CONFIG + 12'(4 * queue), data);
      u_csr.request_edge = 2;
      $display("MEASURE reg_reset_case offset %0d acknowledge edge %0d acknowledged %0d written %0d", offset,
               expected_edges, done, data[1:0] == value[1:0]);
      if (done || data[1:0] == value[1:0])
        config_word[queue] = value;
      if (data[1:0] != config_word[queue][1:0])
        fail($sformatf("queue %0d config reads %0h after the reg reset at offset %0d, expected %0h", queue,
                       data[1:0], offset, config_word[queue][1:0]));
      config_word[queue] = config_word[queue] ^ 32'h1;
      u_csr.write(R_QUEUE_CONFIG + 12'(4 * queue), config_word[queue]);
    end
    $display("MEASURE reg_resets_in_ack %0d before_ack %0d", u_csr.resets_in_ack, resets_before_ack);
    if (u_csr.resets_in_ack < 3)
      fail($sformatf("only %0d reg resets fell while csr_ack was high", u_csr.resets_in_ack));
    if (resets_before_ack == 0)
      fail("no reg reset fell in the cycle before an acknowledge");

    for (int q = 0; q < QUEUES; q++)
      u_csr.expect_read(R_QUEUE_CONFIG + 12'(4 * q), config_word[q], 32'h3);
    drain(40000);
    read_reg(R_ID, data);
    if (data != ID_VALUE)
      fail("ID wrong after reg reset");
    check_emitted();
    check_errors();
  endtask

  // --------------------------------------------------------------------------
  // ecc: injected tag and data errors
  // --------------------------------------------------------------------------

  task automatic ecc_case(bit [1:0] tag_bits, bit [1:0] data_bits, int later, output int fetches);
    logic [31:0] handle;
    logic [31:0] data;
    handle = stim.add_context(1'b1);
    u_csr.write(R_ECC_INJECT, {23'd0, 1'b1, 4'd0, data_bits, tag_bits});
    send(int'(random_below(QUEUES)), handle, 1'b0);
    drain(4000);
    read_reg(R_ECC_INJECT, data);
    if (data[8])
      fail("ECC_INJECT arm bit still set after the fill");
    for (int i = 0; i < later; i++) begin
      send(int'(random_below(QUEUES)), handle, 1'b0);
      drain(2000);
    end
    fetches = u_host.fetches_of[handle];
  endtask

  task automatic test_ecc();
    int          fetches;
    power_on();
    setup(1'b1, 8);
    clear_counters();

    // one check bit of the tag: corrected on every lookup of the set
    ecc_case(2'd1, 2'd0, 5, fetches);
    expect_reg(R_ECC_CORRECTED, 32'd6);
    expect_reg(R_ECC_DETECTED, 32'd0);
    if (fetches != 1)
      fail($sformatf("corrected tag error caused %0d fetches", fetches));
    u_csr.write(R_ECC_CORRECTED, 32'h0);
    expect_reg(R_ECC_CORRECTED, 32'd0);

    // one check bit of the data word
    ecc_case(2'd0, 2'd1, 5, fetches);
    expect_reg(R_ECC_CORRECTED, 32'd6);
    expect_reg(R_ECC_DETECTED, 32'd0);
    if (fetches != 1)
      fail($sformatf("corrected data error caused %0d fetches", fetches));
    u_csr.write(R_ECC_CORRECTED, 32'h0);

    // two bits of the data word: a miss, one fetch more, then clean
    ecc_case(2'd0, 2'd2, 5, fetches);
    expect_reg(R_ECC_DETECTED, 32'd1);
    expect_reg(R_ECC_CORRECTED, 32'd0);
    if (fetches != 2)
      fail($sformatf("detected data error caused %0d fetches, expected 2", fetches));
    u_csr.write(R_ECC_DETECTED, 32'h0);
    expect_reg(R_ECC_DETECTED, 32'd0);

    // two bits of the tag: the way counts as invalid and is filled again, so
    // the lookup and the second fill each read the bad word once
    ecc_case(2'd2, 2'd0, 5, fetches);
    expect_reg(R_ECC_DETECTED, 32'd2);
    expect_reg(R_ECC_CORRECTED, 32'd0);
    if (fetches != 2)
      fail($sformatf("detected tag error caused %0d fetches, expected 2", fetches));
    u_csr.write(R_ECC_DETECTED, 32'h0);

    // both words at once, one count per table read
    u_csr.write(R_ECC_DETECTED, 32'h0);
    ecc_case(2'd1, 2'd1, 3, fetches);
    expect_reg(R_ECC_CORRECTED, 32'd4);
    expect_reg(R_ECC_DETECTED, 32'd0);

    // three acts as two
    u_csr.write(R_ECC_CORRECTED, 32'h0);
    ecc_case(2'd0, 2'd3, 2, fetches);
    expect_reg(R_ECC_DETECTED, 32'd1);
    if (fetches != 2)
      fail($sformatf("data inject of three bits caused %0d fetches, expected 2", fetches));

    // the arm bit waits for a fill, and a flush leaves no error behind
    u_csr.write(R_ECC_INJECT, 32'h0000_0105);
    wait_cycles(200);
    expect_reg(R_ECC_INJECT, 32'h0000_0105);
    u_csr.write(R_ECC_INJECT, 32'h0);
    expect_reg(R_ECC_INJECT, 32'h0);
    expect_reg(R_MISSES, 32'(u_host.fetch_count));
    check_emitted();
    check_errors();
  endtask

  // --------------------------------------------------------------------------
  // csr: reset values, access types, queue configuration
  // --------------------------------------------------------------------------

  task automatic test_csr();
    logic [31:0] data;
    logic [31:0] values [QUEUES];
    logic [31:0] handle;
    logic [31:0] reader;
    logic [31:0] missing;
    logic [31:0] absent;
    logic [31:0] status;
    logic [19:0] pasid;
    logic [11:0] unmapped [6];
    longint      transfers;
    int          hits;
    power_on();

    // reset values
    expect_reg(R_ID, ID_VALUE);
    expect_reg(R_CONTROL, 32'h1);
    expect_reg(R_STATUS, 32'h1);
    expect_reg(R_TABLE_BASE_LO, 32'h0);
    expect_reg(R_TABLE_BASE_HI, 32'h0);
    expect_reg(R_ECC_INJECT, 32'h0);
    for (logic [11:0] a = R_ECC_CORRECTED; a <= R_CPL_DROPPED; a += 4)
      expect_reg(a, 32'h0);
    for (int q = 0; q < QUEUES; q++) begin
      expect_reg(R_QUEUE_CONFIG + 12'(4 * q), 32'h1);
      expect_reg(R_QUEUE_EMITTED + 12'(4 * q), 32'h0);
    end
    unmapped = '{12'h03C, 12'h100, 12'h3FC, 12'h400 + 12'(4 * QUEUES), 12'h800 + 12'(4 * QUEUES), 12'hFFC};
    foreach (unmapped[i]) begin
      u_csr.write(unmapped[i], 32'hFFFF_FFFF);
      expect_reg(unmapped[i], 32'h0);
    end

    // read-only registers ignore writes
    u_csr.write(R_ID, 32'h0);
    expect_reg(R_ID, ID_VALUE);
    u_csr.write(R_STATUS, 32'hFFFF_FFFF);
    expect_reg(R_STATUS, 32'h1);

    // read-write fields
    u_csr.write(R_TABLE_BASE_LO, 32'hFFFF_FFFF);
    expect_reg(R_TABLE_BASE_LO, 32'hFFFF_FFF8);
    u_csr.write(R_TABLE_BASE_HI, 32'hFFFF_FFFF);
    expect_reg(R_TABLE_BASE_HI, 32'hFFFF_FFFF);
    u_csr.write(R_ECC_INJECT, 32'hFFFF_FEFF);
    expect_reg(R_ECC_INJECT, 32'h0000_000F);
    u_csr.write(R_ECC_INJECT, 32'h0);
    for (int q = 0; q < QUEUES; q++) begin
      values[q] = random32();
      u_csr.write(R_QUEUE_CONFIG + 12'(4 * q), values[q]);
    end
    for (int q = 0; q < QUEUES; q++)
      expect_reg(R_QUEUE_CONFIG + 12'(4 * q), values[q] & 32'h3);
    for (int q = 0; q < QUEUES; q++)
      u_csr.write(R_QUEUE_CONFIG + 12'(4 * q), 32'h1);
    setup(1'b1, 8);

    // counters count and clear on write
    handle = stim.add_context(1'b1);
    for (int i = 0; i < 6; i++) begin
      send(3, handle, i > 0);
      drain(4000);
    end
    expect_reg(R_MISSES, 32'd1);
    expect_reg(R_HITS, 32'd6);
    expect_reg(R_REPLAYS, 32'd1);
    expect_reg(R_QUEUE_EMITTED + 12'(4 * 3), 32'd6);
    u_csr.write(R_HITS, 32'h1234);
    expect_reg(R_HITS, 32'h0);
    u_csr.write(R_MISSES, 32'h0);
    expect_reg(R_MISSES, 32'h0);
    u_csr.write(R_REPLAYS, 32'h0);
    expect_reg(R_REPLAYS, 32'h0);
    u_csr.write(R_QUEUE_EMITTED + 12'(4 * 3), 32'h0);
    expect_reg(R_QUEUE_EMITTED + 12'(4 * 3), 32'h0);
    model.emitted[3] = 0;

    // one fault, counted at each step
    pasid   = stim.new_pasid();
    missing = stim.add_context_in(-1, pasid, 1'b0);
    u_page.hold_pasid[pasid] = 1'b1;
    send(4, missing, 1'b0);
    wait_page_requests(1, 4000);
    wait_cycles(100);
    read_reg(R_STATUS, status);
    if (status[11:2] != 1 || status[17:12] != 1 || status[21:18] != 0)
      fail($sformatf("STATUS %08h with one parked request waiting on a fault", status));
    u_page.hold_pasid.delete(pasid);
    drain(4000);
    expect_reg(R_FAULTS, 32'd1);
    expect_reg(R_MISSES, 32'd2);
    expect_reg(R_HITS, 32'd2);
    expect_reg(R_REPLAYS, 32'd3);
    u_csr.write(R_FAULTS, 32'h0);
    expect_reg(R_FAULTS, 32'h0);

    // a disabled queue ends its requests with CAUSE_DISABLED
    u_csr.write(R_QUEUE_CONFIG + 12'(4 * 5), 32'h0);
    model.queue_enable[5] = 1'b0;
    for (int i = 0; i < 3; i++)
      send(5, handle, 1'b0);
    drain(4000);
    expect_reg(R_ERROR_EVENT, {1'b1, 15'd3, 5'd0, CAUSE_DISABLED, 1'b0, 7'd5});
    check_errors();
    u_csr.write(R_QUEUE_CONFIG + 12'(4 * 5), 32'h1);
    model.queue_enable[5] = 1'b1;

    // privileged requests need the queue's permission and the context's
    u_intake.push(12, stim.make_desc(handle, 1'b0, 1'b0, 1'b1), 1'b0);
    drain(4000);
    expect_reg(R_ERROR_EVENT, {1'b1, 15'd1, 5'd0, CAUSE_PERMISSION, 1'b0, 7'd12});
    check_errors();
    u_intake.push(6, stim.make_desc(handle, 1'b1, 1'b1, 1'b1), 1'b1);
    drain(4000);
    expect_reg(R_ERROR_EVENT, 32'h0);

    // context permissions
    reader = stim.new_handle(-1);
    model.add_context(reader, stim.context_of(stim.new_pasid(), 1'b1, 4'b0001));
    absent = stim.new_handle(-1);
    model.add_context(absent, stim.context_of(stim.new_pasid(), 1'b1, 4'hF));
    model.host_table[absent].present = 1'b0;
    u_intake.push(6, stim.make_desc(reader, 1'b0, 1'b0, 1'b0), 1'b0);
    u_intake.push(6, stim.make_desc(reader, 1'b1, 1'b0, 1'b0), 1'b0);
    u_intake.push(6, stim.make_desc(reader, 1'b0, 1'b1, 1'b0), 1'b0);
    u_intake.push(6, stim.make_desc(reader, 1'b0, 1'b0, 1'b1), 1'b0);
    u_intake.push(6, stim.make_desc(absent, 1'b0, 1'b0, 1'b0), 1'b0);
    u_intake.push(6, stim.make_desc(reader, 1'b0, 1'b0, 1'b0), 1'b0);
    drain(4000);
    read_reg(R_ERROR_EVENT, data);
    if (data[10:8] != CAUSE_PERMISSION || data[6:0] != 7'd6)
      fail($sformatf("ERROR_EVENT %08h, expected a permission error of queue 6 first", data));
    u_csr.write(R_ERROR_EVENT, 32'h0000_0000);
    read_reg(R_ERROR_EVENT, data);
    if (!data[31])
      fail("ERROR_EVENT cleared by a write without bit 31");
    check_errors();

    // intake closed by CONTROL enable
    u_csr.write(R_CONTROL, 32'h0);
    wait_cycles(20);
    transfers = u_intake.transfers;
    send(7, handle, 1'b0);
    wait_cycles(300);
    if (u_intake.transfers != transfers || intake_ready !== 1'b0)
      fail("intake open with CONTROL enable clear");
    expect_reg(R_CONTROL, 32'h0);
    u_csr.write(R_CONTROL, 32'h1);
    drain(4000);

    // flush: every context is fetched again
    u_csr.write(R_CONTROL, 32'h3);
    read_reg(R_STATUS, status);
    if (!status[1])
      fail("STATUS flush busy not set right after a flush write");
    expect_reg(R_CONTROL, 32'h1);
    wait_cycles(400);
    expect_reg(R_STATUS, 32'h1);
    hits = u_host.fetches_of[handle];
    send(8, handle, 1'b0);
    drain(4000);
    if (u_host.fetches_of[handle] != hits + 1)
      fail("context not fetched again after a flush");

    check_emitted();
    check_errors();
    scan_capture();
  endtask

  // --------------------------------------------------------------------------
  // Scan capture: scan_mode 1, scan_en 0, every domain on scan_clk
  // --------------------------------------------------------------------------

  // The select is switched while scan_clk is low, so every domain clock can
  // only fall at the switch. The block is idle, and the register and page
  // ports must still work with the reg, core and prq domains on scan_clk.
  task automatic scan_capture();
    logic [31:0] value;
    logic [31:0] dropped;
    int          earlier;
    int          waited;
    @(negedge scan_clk);
    #(1ns);
    scan_mode = 1'b1;
    earlier = failures();
    expect_reg(R_ID, ID_VALUE);
    if (failures() != earlier)
      return;
    value = random32();
    u_csr.write(R_TABLE_BASE_HI, value);
    model.table_base[63:32] = value;
    expect_reg(R_TABLE_BASE_HI, value);
    expect_reg(R_TABLE_BASE_LO, model.table_base[31:0]);
    u_csr.expect_read(R_QUEUE_CONFIG + 12'(4 * 5), 32'h1, 32'h3);

    // an unmatched page response crosses from prq to core and is counted
    read_reg(R_RSP_DROPPED, dropped);
    u_page.inject(int'(random_below(FAULTS)), PASID_UNUSED, 0);
    waited = 0;
    while (u_page.waiting() > 0 && waited < 100) begin
      @(posedge scan_clk);
      waited++;
    end
    repeat (40)
      @(posedge scan_clk);
    expect_reg(R_RSP_DROPPED, dropped + 32'd1);
  endtask

  // ==========================================================================
  // Bound of one fetch with a third queue, outside the sign-off runs
  // ==========================================================================

  // Specification 7.1. The head of queue 0 misses, and its fill wakes it
  // while queue 1 waits on a page request for another context of the same
  // PASID, so its lookup hits and waits on that fault (rule 9) and keeps the
  // hold of its way. Queue 2 then fetches further contexts of the head's
  // set, one after another, and the page response is held until they have
  // come out. No other queue uses the head's handle and no event of 7.1
  // touches it (hif reset, response of the handle, flush, uncorrectable
  // word), so every fetch of the handle from the head's intake to its header
  // is one that the head waits on, and the bound allows one. Part n has
  // queue 2 fetch n contexts of the set, 0 to 6.
  localparam int BOUND3_FETCH_BOUND = 1;
  localparam int BOUND3_FILLS       = 6;
  localparam int BOUND3_SETTLE      = 300;
  localparam int BOUND3_LIMIT       = 20000;

  int bound3_fetches_max = 0;
  int bound3_reached     = 0;

  // core cycle at which a queue has no request left, once intake has taken
  // every descriptor
  task automatic bound3_wait_out(int queue, output longint out_cycle);
    int waited;
    waited = 0;
    while ((u_intake.waiting() > 0 || model.queue_depth(queue) > 0) && waited < BOUND3_LIMIT) begin
      wait_cycles(1);
      waited++;
    end
    out_cycle = core_cycle;
    if (model.queue_depth(queue) > 0)
      fail($sformatf("bound3: queue %0d still holds %0d requests after %0d cycles", queue,
                     model.queue_depth(queue), BOUND3_LIMIT));
  endtask

  task automatic bound3_part(int fills);
    logic [31:0] head_handle;
    logic [31:0] faulting;
    logic [31:0] filler;
    logic [31:0] hits_before;
    logic [31:0] hits_after;
    logic [31:0] status;
    logic [19:0] pasid;
    int          set;
    int          other_set;
    int          seen;
    int          sent;
    int          waited;
    int          fetches;
    bit          waiting;
    longint      request_cycle;
    longint      completion_cycle;
    longint      out_cycle;
    longint      response_cycle;
    longint      times [$];
    string       line;

    // the head's context alone in its set, a second context of its PASID
    // not resident in another set
    do
      set = int'(random_below(256));
    while (stim.set_fill[set] != 0);
    do
      other_set = int'(random_below(256));
    while (other_set == set || stim.set_fill[other_set] != 0);
    pasid       = stim.new_pasid();
    head_handle = stim.add_context_in(set, pasid, 1'b1);
    faulting    = stim.add_context_in(other_set, pasid, 1'b0);

    // queue 1 raises the fault, its response held
    u_page.hold_pasid[pasid] = 1'b1;
    seen = u_page.requests_seen;
    send(1, faulting, 1'b0);
    waited = 0;
    while (u_page.requests_seen == seen && waited < BOUND3_LIMIT) begin
      wait_cycles(1);
      waited++;
    end
    request_cycle = core_cycle;
    if (u_page.requests_seen != seen + 1)
      fail($sformatf("bound3 part %0d: %0d page requests for the context of queue 1", fills,
                     u_page.requests_seen - seen));

    // queue 0 misses, its completion held until the fault is pending
    u_host.watch_queue = 0;
    u_host.watch_cycles.delete();
    u_host.hold_handle[head_handle] = 1'b1;
    send(0, head_handle, 1'b0);
    waited = 0;
    while (!u_host.fetches_of.exists(head_handle) && waited < BOUND3_LIMIT) begin
      wait_cycles(1);
      waited++;
    end
    if (!u_host.fetches_of.exists(head_handle))
      fail($sformatf("bound3 part %0d: no fetch of the head's handle", fills));
    wait_cycles(100);
    read_reg(R_HITS, hits_before);
    u_host.completion_cycle.delete(head_handle);
    u_host.hold_handle.delete(head_handle);
    waited = 0;
    while (!u_host.completion_cycle.exists(head_handle) && waited < BOUND3_LIMIT) begin
      wait_cycles(1);
      waited++;
    end
    completion_cycle = u_host.completion_cycle.exists(head_handle) ? u_host.completion_cycle[head_handle] : -1;
    wait_cycles(BOUND3_SETTLE);
    read_reg(R_HITS, hits_after);
    read_reg(R_STATUS, status);

    // One hit, no header and no second fetch: the head hit its context and
    // waits, and with a present, allowed and resident context only the
    // fault of its PASID makes it wait.
    fetches = u_host.fetches_of.exists(head_handle) ? u_host.fetches_of[head_handle] : 0;
    waiting = hits_after - hits_before == 1 && fetches == 1 && u_host.watch_cycles.size() == 0 &&
              model.queue_depth(0) == 1 && status[17:12] == 1;
    $display("BOUND3 part %0d: page request of queue 1 (PASID %05h, handle %08h) at core cycle %0d, response held",
             fills, pasid, faulting, request_cycle);
    $display("BOUND3 part %0d: fetch of queue 0 (handle %08h, set %0d) at %0d, completion at %0d",
             fills, head_handle, set, model.fetch_times.exists(head_handle) ? model.fetch_times[head_handle][0] : -1,
             completion_cycle);
    $display("BOUND3 part %0d: %0d cycles later HITS +%0d, %0d headers of queue 0, %0d fetches of its handle, %0d fault pending: %0s",
             fills, BOUND3_SETTLE, hits_after - hits_before, u_host.watch_cycles.size(), fetches, status[17:12],
             waiting ? "head waits on the fault of queue 1 (rule 9)" : "head not waiting on the fault");
    if (!waiting)
      fail($sformatf("bound3 part %0d: the head of queue 0 did not hit and wait on the fault of its PASID", fills));

    // queue 2 fetches contexts of the head's set, each out before the next
    for (int i = 0; i < fills; i++) begin
      filler = stim.add_context_in(set, stim.new_pasid(), 1'b1);
      send(2, filler, 1'b0);
      bound3_wait_out(2, out_cycle);
      $display("BOUND3 part %0d: queue 2 context %0d of set %0d (handle %08h) fetched at %0d, completion at %0d, header by %0d",
               fills, i + 1, set, filler,
               model.fetch_times.exists(filler) ? model.fetch_times[filler][$] : -1,
               u_host.completion_cycle.exists(filler) ? u_host.completion_cycle[filler] : -1, out_cycle);
    end
    wait_cycles(100);
    if (model.queue_depth(0) != 1 || u_host.watch_cycles.size() != 0) begin
      fail($sformatf("bound3 part %0d: the head of queue 0 left before its fault's response", fills));
      waiting = 1'b0;
    end
    if (waiting && fills >= WAYS)
      bound3_reached++;

    // page response, then the head to its header
    sent = u_page.responses_sent;
    u_page.hold_pasid.delete(pasid);
    waited = 0;
    while (u_page.responses_sent == sent && waited < BOUND3_LIMIT) begin
      wait_cycles(1);
      waited++;
    end
    if (u_page.responses_sent == sent)
      fail($sformatf("bound3 part %0d: page response never taken", fills));
    response_cycle = u_page.response_cycle;
    bound3_wait_out(0, out_cycle);
    fetches = u_host.fetches_of.exists(head_handle) ? u_host.fetches_of[head_handle] : 0;
    if (model.fetch_times.exists(head_handle))
      times = model.fetch_times[head_handle];
    line = "";
    foreach (times[i])
      line = {line, $sformatf(" %0d", times[i])};
    $display("BOUND3 part %0d: page response at %0d, header of queue 0 at %0d, fetches of its handle at%0s",
             fills, response_cycle, u_host.watch_cycles.size() > 0 ? u_host.watch_cycles[0] : -1, line);
    $display("MEASURE bound3 fills %0d fetches %0d", fills, fetches);
    if (fetches > bound3_fetches_max)
      bound3_fetches_max = fetches;
    u_host.watch_queue = -1;
    drain(BOUND3_LIMIT);
  endtask

  task automatic test_bound3();
    u_host.delay_min = 2;
    u_host.delay_max = 12;
    u_page.delay_min = 20;
    u_page.delay_max = 80;
    power_on();
    setup(1'b1, 8);
    for (int fills = 0; fills <= BOUND3_FILLS; fills++)
      bound3_part(fills);

    $display("FIGURE bound3_fetches_max %0d", bound3_fetches_max);
    $display("FIGURE bound3_parts_reached %0d", bound3_reached);
    if (bound3_reached == 0)
      fail("bound3: no part filled the head's set past its ways while the head waited on the fault");
    if (bound3_fetches_max > BOUND3_FETCH_BOUND)
      fail($sformatf("bound of one fetch broken: the head waited through %0d fetches of its handle, more than %0d",
                     bound3_fetches_max, BOUND3_FETCH_BOUND));
    check_emitted();
    check_errors();
  endtask

  // ==========================================================================
  // Fills of a set held through fault waits
  // ==========================================================================

  // Specification 7.1. Queues 8 to 11 each raise a page request for a
  // context of a PASID of their own, and the responses are held. The heads
  // of queues 12 to 15 then miss on four handles of one empty set, one of
  // each PASID, and the fills wake them. Each head hits, waits on the fault
  // of its PASID (rule 9) and keeps the hold of its way, so every way of the
  // set is held. Queue 16 then misses on a fifth handle of the set, whose
  // fill finds the set held and goes back to its fetch entry, and queue 17
  // on a context of another set, whose fill must go ahead of it. Queue 16
  // waits as long as the responses are held, and hits of that other context
  // from queues 18 to 21 flow at one a cycle meanwhile. The response of queue 8 then
  // wakes the head of queue 12, whose hold ends when it leaves, and the fifth
  // handle's fill must take that way. After the other responses every head
  // leaves, and each handle of the set is fetched once. In the first part
  // the four heads are woken one at a time, in the second their fills come
  // back together.
  localparam int  HELD_SETTLE   = 300;
  localparam int  HELD_LIMIT    = 4000;
  localparam int  HELD_HITS     = 256;
  localparam real HELD_HIT_RATE = 95.0;

  int  held_parts_run       = 0;
  int  held_fill_cycles_max = 0;
  real held_hit_rate_min    = 100.0;

  task automatic held_wait_fetch(logic [31:0] handle);
    int waited;
    waited = 0;
    while (!u_host.fetches_of.exists(handle) && waited < HELD_LIMIT) begin
      wait_cycles(1);
      waited++;
    end
    if (!u_host.fetches_of.exists(handle))
      fail($sformatf("held set part %0d: no fetch of handle %08h", held_parts_run, handle));
  endtask

  task automatic held_wait_out(int queue, output bit out);
    int waited;
    waited = 0;
    while ((u_intake.waiting() > 0 || model.queue_depth(queue) > 0) && waited < HELD_LIMIT) begin
      wait_cycles(1);
      waited++;
    end
    out = model.queue_depth(queue) == 0;
  endtask

  task automatic held_part(bit together, int extra, int entry);
    logic [31:0] blocker  [$];
    logic [31:0] held     [WAYS];
    logic [31:0] faulting [WAYS];
    logic [19:0] pasid    [WAYS];
    logic [19:0] failing  [$];
    logic [31:0] fifth;
    logic [31:0] elsewhere;
    logic [31:0] status;
    int          set;
    int          seen;
    int          sent;
    int          waiting;
    int          fill_cycles;
    bit          out;
    int          gap;
    real         rate;
    string       counts;

    do
      set = int'(random_below(256));
    while (stim.set_fill[set] != 0);
    for (int i = 0; i < WAYS; i++) begin
      int other_set;
      do
        other_set = int'(random_below(256));
      while (other_set == set || stim.set_fill[other_set] >= WAYS);
      pasid[i]    = stim.new_pasid();
      held[i]     = stim.add_context_in(set, pasid[i], 1'b1);
      faulting[i] = stim.add_context_in(other_set, pasid[i], 1'b0);
    end
    fifth     = stim.add_context_in(set, stim.new_pasid(), 1'b1);
    elsewhere = stim.add_context(1'b1);

    // four faults pending, the first failing in the parts with failing responses
    seen = u_page.requests_seen;
    if (extra > 0)
      u_page.next_code[pasid[0]] = 1;
    for (int i = 0; i < WAYS; i++) begin
      u_page.hold_pasid[pasid[i]] = 1'b1;
      send(8 + i, faulting[i], 1'b0);
    end
    wait_page_requests(seen + WAYS, HELD_LIMIT);

    // Fetch entries are taken lowest first. Blocking fetches of queues 27
    // to 30, their completions held, keep entries so that the fifth handle's
    // fetch takes entry `entry`: ahead of the four holders' fetches when it
    // is 4 or more, else four of them and then all but the lowest `entry`
    // let go once the holders have theirs.
    for (int i = 0; i < (entry < WAYS ? WAYS : entry - WAYS); i++) begin
      blocker.push_back(stim.add_context(1'b1));
      u_host.hold_handle[blocker[i]] = 1'b1;
      send(27 + i, blocker[i], 1'b0);
      held_wait_fetch(blocker[i]);
    end

    // four heads woken on the set, each waiting on its PASID's fault
    for (int i = 0; i < WAYS; i++) begin
      if (together)
        u_host.hold_handle[held[i]] = 1'b1;
      send(12 + i, held[i], 1'b0);
      held_wait_fetch(held[i]);
      if (!together)
        wait_cycles(HELD_SETTLE);
    end
    if (together) begin
      wait_cycles(100);
      for (int i = 0; i < WAYS; i++)
        u_host.hold_handle.delete(held[i]);
      wait_cycles(HELD_SETTLE);
    end
    read_reg(R_STATUS, status);
    waiting = 0;
    for (int i = 0; i < WAYS; i++)
      if (model.queue_depth(12 + i) == 1 && u_host.fetches_of.exists(held[i]) && u_host.fetches_of[held[i]] == 1)
        waiting++;
    if (waiting != WAYS || status[17:12] != WAYS)
      fail($sformatf("held set part %0d: %0d of the four heads wait, %0d faults pending", held_parts_run, waiting,
                     status[17:12]));

    if (entry < WAYS) begin
      for (int i = entry; i < WAYS; i++)
        u_host.hold_handle.delete(blocker[i]);
      for (int i = entry; i < WAYS; i++)
        held_wait_out(27 + i, out);
    end

    // the fifth handle's fill waits, another set's fill goes ahead of it
    send(16, fifth, 1'b0);
    held_wait_fetch(fifth);
    foreach (blocker[i])
      u_host.hold_handle.delete(blocker[i]);
    foreach (blocker[i])
      held_wait_out(27 + i, out);
    wait_cycles(HELD_SETTLE);
    send(17, elsewhere, 1'b0);
    held_wait_out(17, out);
    if (!out)
      fail($sformatf("held set part %0d: a fill of another set waits behind the fill of held set %0d",
                     held_parts_run, set));
    wait_cycles(HELD_SETTLE);
    if (model.queue_depth(16) != 1 || u_host.fetches_of[fifth] != 1)
      fail($sformatf("held set part %0d: the fifth handle's request left or fetched again (%0d fetches) while every way of set %0d was held",
                     held_parts_run, u_host.fetches_of[fifth], set));

    // The waiting fill is offered again only after a way may have freed, so
    // hits of other sets flow at one a cycle meanwhile.
    gap = u_intake.gap_percent;
    u_intake.gap_percent = 0;
    u_host.measured      = 0;
    u_host.measuring     = 1'b1;
    for (int i = 0; i < HELD_HITS; i++)
      send(18 + i % 4, elsewhere, 1'b0);
    for (int q = 18; q < 22; q++)
      held_wait_out(q, out);
    u_host.measuring     = 1'b0;
    u_intake.gap_percent = gap;
    rate = 100.0 * real'(u_host.measured) / real'(u_host.measure_last - u_host.measure_first + 2);
    if (u_host.measured != HELD_HITS || rate < HELD_HIT_RATE)
      fail($sformatf("held set part %0d: %0d hits of another set at %0.1f%% of the core cycles while the fill of set %0d waited",
                     held_parts_run, u_host.measured, rate, set));
    if (rate < held_hit_rate_min)
      held_hit_rate_min = rate;

    // Failing page requests of other queues, whose responses follow the
    // first one and go ahead of the waiting fill. Each delays the fill's
    // next offer by four cycles, so that with four or five of them the hold
    // of queue 12 ends before the fill is taken again, and the last of them
    // decides while it is in the lookup. The first response fails too, so
    // that every head it wakes ends with cause PAGE and no later fill or
    // hold frees a way. The fill must still be offered again once it has
    // gone back.
    seen = u_page.requests_seen;
    for (int i = 0; i < extra; i++) begin
      failing.push_back(stim.new_pasid());
      u_page.hold_pasid[failing[i]] = 1'b1;
      u_page.next_code[failing[i]]  = 1;
      send(22 + i, stim.add_context_in(-1, failing[i], 1'b0), 1'b0);
    end
    wait_page_requests(seen + extra, HELD_LIMIT);
    wait_cycles(HELD_SETTLE);

    // one response frees a way, the failing ones right behind it
    sent = u_page.responses_sent;
    u_page.hold_pasid.delete(pasid[0]);
    while (u_page.responses_sent == sent)
      wait_cycles(1);
    foreach (failing[i])
      u_page.hold_pasid.delete(failing[i]);
    held_wait_out(16, out);
    if (!out) begin
      fail($sformatf("held set part %0d: the fill of the fifth handle stopped, its request waits %0d cycles after a response",
                     held_parts_run, HELD_LIMIT));
      fill_cycles = -1;
    end else begin
      fill_cycles = int'(core_cycle - u_page.response_cycle);
      if (fill_cycles > held_fill_cycles_max)
        held_fill_cycles_max = fill_cycles;
    end

    // the other responses, then every head out
    for (int i = 1; i < WAYS; i++)
      u_page.hold_pasid.delete(pasid[i]);
    drain(20000);
    counts = "";
    for (int i = 0; i < WAYS; i++) begin
      int fetches;
      fetches = u_host.fetches_of.exists(held[i]) ? u_host.fetches_of[held[i]] : 0;
      counts  = {counts, $sformatf(" %0d", fetches)};
      if (fetches != 1)
        fail($sformatf("held set part %0d: handle %08h of queue %0d fetched %0d times", held_parts_run, held[i], 12 + i,
                       fetches));
    end
    if (u_host.fetches_of[fifth] != 1)
      fail($sformatf("held set part %0d: the fifth handle fetched %0d times", held_parts_run, u_host.fetches_of[fifth]));
    $display("MEASURE held set part %0d %0s, %0d failing responses, fifth fetch in entry %0d, set %0d fifth request out %0d cycles after the response, fetches of the four handles%0s",
             held_parts_run, together ? "together" : "one at a time", extra, entry, set, fill_cycles, counts);
    held_parts_run++;
  endtask

  task automatic held_parts();
    held_part(1'b0, 0, WAYS);
    held_part(1'b1, 0, WAYS);
    for (int entry = 0; entry < FETCHES; entry++)
      held_part(1'b0, 4, entry);
  endtask

  task automatic test_held4();
    u_host.delay_min = 2;
    u_host.delay_max = 12;
    u_page.delay_min = 20;
    u_page.delay_max = 80;
    power_on();
    setup(1'b1, 8);
    held_parts();
    $display("FIGURE held4_fill_cycles_max %0d", held_fill_cycles_max);
    $display("FIGURE held4_hit_rate_min_pct %0.1f", held_hit_rate_min);
    check_emitted();
    check_errors();
  endtask

  // ==========================================================================
  // Flagged misses that join a fetch or a hold
  // ==========================================================================

  // Specification 7.1 and 4.2, rule 4. In each part the head of queue 22
  // misses on a handle of an empty set, and queue 31 sends a request of the
  // same handle at a swept offset around two fills of that set: one of
  // another handle, waited on by queue 21, and two hif_clk cycles later the
  // handle's own. At some offsets the lookup of queue 31 misses and is
  // flagged by one of these table writes, so it must join the fetch in
  // flight or the hold of the filled way. Queues 23 to 30 wait on a fetch in
  // another set that completes right after, each with eight hits behind, so
  // that the replay engine reaches queue 31 only after queue 22 has left and
  // five more fills of the set have taken every way that is not held.
  // Whatever the offset, the request of queue 31 must then find its
  // context, and the handle is fetched exactly once.
  localparam int FLAGGED_OFFSETS = 16;
  localparam int FLAGGED_CHURN   = 5;
  localparam int FLAGGED_LIMIT   = 4000;

  int flagged_fetches_max = 0;
  int flagged_parts_over  = 0;

  task automatic flagged_part(int offset);
    logic [31:0] handle;
    logic [31:0] first;
    logic [31:0] other;
    logic [31:0] churn [FLAGGED_CHURN];
    logic [31:0] all [$];
    longint      start;
    int          set;
    int          other_set;
    int          waited;
    int          fetches;

    do
      set = int'(random_below(256));
    while (stim.set_fill[set] != 0);
    do
      other_set = int'(random_below(256));
    while (other_set == set || stim.set_fill[other_set] != 0);
    handle = stim.add_context_in(set, stim.new_pasid(), 1'b1);
    first  = stim.add_context_in(set, stim.new_pasid(), 1'b1);
    other  = stim.add_context_in(other_set, stim.new_pasid(), 1'b1);
    all    = {handle, first, other};
    for (int k = 0; k < FLAGGED_CHURN; k++) begin
      churn[k] = stim.add_context_in(set, stim.new_pasid(), 1'b1);
      all.push_back(churn[k]);
    end

    // every miss in flight, completions held
    foreach (all[i])
      u_host.hold_handle[all[i]] = 1'b1;
    send(22, handle, 1'b0);
    send(21, first, 1'b0);
    for (int q = 23; q <= 30; q++) begin
      send(q, other, 1'b0);
      for (int k = 0; k < 8; k++)
        send(q, any_warm(), 1'b0);
    end
    for (int k = 0; k < FLAGGED_CHURN; k++)
      send(16 + k, churn[k], 1'b0);
    wait_sent(4000);
    waited = 0;
    while (u_host.outstanding() < all.size() && waited < FLAGGED_LIMIT) begin
      wait_cycles(1);
      waited++;
    end
    if (u_host.outstanding() != all.size())
      fail($sformatf("flagged offset %0d: %0d fetches in flight, expected %0d", offset, u_host.outstanding(), all.size()));
    wait_cycles(50);

    // completions two hif_clk cycles apart, queue 31 at the offset
    @(posedge hif_clk);
    @(negedge core_clk);
    start = u_host.hif_cycle;
    u_host.release_at[first]  = start + 1;
    u_host.release_at[handle] = start + 3;
    u_host.release_at[other]  = start + 5;
    for (int k = 0; k < FLAGGED_CHURN; k++)
      u_host.release_at[churn[k]] = start + 15 + 2 * k;
    repeat (offset)
      @(negedge core_clk);
    send(31, handle, 1'b0);

    waited = 0;
    while ((u_intake.waiting() > 0 || model.queue_depth(31) > 0) && waited < FLAGGED_LIMIT) begin
      wait_cycles(1);
      waited++;
    end
    drain(20000);
    foreach (all[i]) begin
      u_host.hold_handle.delete(all[i]);
      u_host.release_at.delete(all[i]);
    end
    fetches = u_host.fetches_of.exists(handle) ? u_host.fetches_of[handle] : 0;
    $display("MEASURE flagged offset %0d set %0d fetches of the handle %0d", offset, set, fetches);
    if (fetches > flagged_fetches_max)
      flagged_fetches_max = fetches;
    if (fetches != 1) begin
      flagged_parts_over++;
      fail($sformatf("flagged offset %0d: handle %08h fetched %0d times, the request of queue 31 lost its context",
                     offset, handle, fetches));
    end
  endtask

  // Queue 0 replays last, so that the replay engine turns from queue 1
  // upwards and reaches queue 31 last.
  task automatic flagged_parts();
    send(0, stim.add_context(1'b1), 1'b0);
    drain(4000);
    for (int offset = 0; offset < FLAGGED_OFFSETS; offset++)
      flagged_part(offset);
  endtask

  task automatic test_flagged();
    u_host.delay_min = 2;
    u_host.delay_max = 12;
    power_on();
    setup(1'b1, 8);
    warm_up(32);
    flagged_parts();
    $display("FIGURE flagged_fetches_max %0d", flagged_fetches_max);
    check_emitted();
    check_errors();
  endtask

  // ==========================================================================
  // Held way that loses its handle (review row B.27)
  // ==========================================================================

  // Specification 7.1. The head of queue 2 misses on handle h of an empty
  // set, and its fill wakes it while queue 1 waits on a page request for
  // another context of the same PASID, so it hits, waits on that fault
  // (rule 9) and keeps the hold of way 0. The way then loses h, by a flush
  // or by a double error written into its stored tag word. Queue 9 fetches
  // another handle of the set and queue 8 fetches h again, its fill two
  // hif_clk cycles behind, and queue 10 sends h at a swept offset around these
  // fills, so that at some offsets its lookup misses and is flagged by the
  // fill of h (rule 4) while both entries of h are held. It then hits and
  // waits on the fault with whatever hold it took. Every request of h from
  // queue 8 on is privileged on a queue without that permission or is
  // queue 10's, so the woken heads of queues 8 and 16 to 18 end in an error
  // at once, and fills of four other handles of the set come between them.
  // A hold of an entry whose way no longer has h keeps nothing, and the
  // others then fetch h one after another while queue 10 waits.
  localparam int LOST_OFFSETS = 9;
  localparam int LOST_PASSERS = 3;
  localparam int LOST_CHURN   = 4;
  localparam int LOST_MARGIN  = 64;
  localparam int LOST_LIMIT   = 4000;
  localparam int LOST_BOUND   = 2;
  localparam int LOST_FAULT_OFFSET = 5;
  localparam int LOST_FAULT_LATE   = 12;
  localparam int LOST_FAULT_PARTS  = 3;

  localparam int LOST_RESPONSE = 0;
  localparam int LOST_FLUSH    = 1;
  localparam int LOST_ECC      = 2;

  string  lost_names [3] = '{"response", "flush", "ecc"};
  int     lost_fetches_max [3] = '{0, 0, 0};
  int     lost_reached [3] = '{0, 0, 0};
  int     lost_over [3] = '{0, 0, 0};
  int     lost_flagged [3] = '{0, 0, 0};
  longint lost_events [$];

  // tag word as the specification lays it out: five Hamming bits over the
  // positions that are not powers of two, then the overall parity
  function automatic logic [31:0] lost_tag_code(logic [25:0] data);
    logic [4:0] check;
    int         count;
    check = '0;
    count = 0;
    for (int position = 3; position < 32; position++)
      if ((position & (position - 1)) != 0) begin
        for (int j = 0; j < 5; j++)
          if (((position >> j) & 1) != 0)
            check[j] ^= data[count];
        count++;
      end
    return {^{data, check}, check, data};
  endfunction

  // Flip two data bits of the stored word. The syndrome is then nonzero with
  // even overall parity, which the decoder takes as uncorrectable. The tag
  // SRAM models make the flip (pasid_tb_poke.sv).
  task automatic lost_uncorrectable(logic [31:0] handle, int set, output bit done);
    done = 1'b0;
    @(negedge core_clk);
    tag_poke_set  = set;
    tag_poke_tag  = handle[31:8];
    tag_poke_flip = 32'h0000_0003;
    tag_poke_hits = 0;
    tag_poke_way  = -1;
    tag_poke_request++;
    #0.01;
    if (tag_poke_hits != 1 || tag_poke_word != lost_tag_code(tag_poke_word[25:0])) begin
      $display("LOST ecc: %0d stored words of set %0d held handle %08h, not one valid code word",
               tag_poke_hits, set, handle);
      return;
    end
    lost_events.push_back(core_cycle);
    $display("LOST ecc: tag word of way %0d, set %0d, %08h written as %08h, %0d bits from that code word",
             tag_poke_way, set, tag_poke_word, tag_poke_word ^ tag_poke_flip, $countones(tag_poke_flip));
    done = tag_poke_way == 0;
  endtask

  task automatic lost_wait_out(int queue, output bit out);
    int waited;
    waited = 0;
    while ((u_intake.waiting() > 0 || model.queue_depth(queue) > 0) && waited < LOST_LIMIT) begin
      wait_cycles(1);
      waited++;
    end
    out = model.queue_depth(queue) == 0;
  endtask

  // A request that ends in an error shows only in the count of ERROR_EVENT
  task automatic lost_wait_error(int previous, output bit out);
    logic [31:0] word;
    int          waited;
    waited = 0;
    do begin
      read_reg(R_ERROR_EVENT, word);
      waited += 32;
    end while (int'(word[30:16]) <= previous && waited < LOST_LIMIT);
    out = int'(word[30:16]) == previous + 1;
  endtask

  task automatic lost_error_count(output int count);
    logic [31:0] word;
    read_reg(R_ERROR_EVENT, word);
    count = int'(word[30:16]);
  endtask

  task automatic lost_wait_fetch(logic [31:0] handle, int count);
    int waited;
    waited = 0;
    while ((!u_host.fetches_of.exists(handle) || u_host.fetches_of[handle] < count) && waited < LOST_LIMIT) begin
      wait_cycles(1);
      waited++;
    end
  endtask

  task automatic lost_part(int form, int offset);
    logic [31:0]  handle;
    logic [31:0]  faulting;
    logic [31:0]  first;
    logic [31:0]  churn [$];
    logic [31:0]  status;
    logic [19:0]  pasid;
    int unsigned  serial;
    longint       opened;
    longint       start;
    int           set;
    int           other_set;
    int           seen;
    int           gap;
    int           errors;
    bit           out;
    bit           waits;
    bit           emptied;
    string        name;

    name = $sformatf("lost %s offset %0d", lost_names[form], offset);
    do
      set = int'(random_below(256));
    while (stim.set_fill[set] != 0);
    do
      other_set = int'(random_below(256));
    while (other_set == set || stim.set_fill[other_set] != 0);
    pasid    = stim.new_pasid();
    handle   = stim.add_context_in(set, pasid, 1'b1);
    faulting = stim.add_context_in(other_set, pasid, 1'b0);
    first    = stim.add_context_in(set, stim.new_pasid(), 1'b1);
    for (int k = 0; k < LOST_CHURN * (LOST_PASSERS + 1); k++)
      churn.push_back(stim.add_context_in(set, stim.new_pasid(), 1'b1));
    lost_events.delete();

    // queue 1 raises the fault, its response held
    u_page.hold_pasid[pasid] = 1'b1;
    seen = u_page.requests_seen;
    send(1, faulting, 1'b0);
    wait_page_requests(seen + 1, LOST_LIMIT);

    // the head of queue 2 holds way 0 through the wait on that fault
    send(2, handle, 1'b0);
    lost_wait_fetch(handle, 1);
    wait_cycles(200);
    read_reg(R_STATUS, status);
    waits = model.queue_depth(2) == 1 && u_host.fetches_of[handle] == 1 && status[17:12] == 1;
    if (!waits)
      fail($sformatf("%s: the head of queue 2 does not wait on the fault of its PASID", name));

    // the way loses the handle
    emptied = 1'b1;
    if (form == LOST_FLUSH) begin
      lost_events.push_back(core_cycle);
      flush_table();
      lost_events.push_back(core_cycle);
    end else begin
      lost_uncorrectable(handle, set, emptied);
      if (!emptied)
        fail($sformatf("%s: handle %08h not found valid in way 0 of set %0d", name, handle, set));
    end
    wait_cycles(100);

    // another handle of the set and h fetched, completions held
    u_host.hold_handle[first]  = 1'b1;
    u_host.hold_handle[handle] = 1'b1;
    send(9, first, 1'b0);
    lost_error_count(errors);
    u_intake.push(8, stim.make_desc(handle, 1'b0, 1'b0, 1'b1), 1'b0);
    lost_wait_fetch(first, 1);
    lost_wait_fetch(handle, 2);
    if (u_host.fetches_of[handle] != 2)
      fail($sformatf("%s: no second fetch of handle %08h after its way lost it", name, handle));
    wait_cycles(50);

    // fills two hif_clk cycles apart, queue 10 at the offset
    gap = u_intake.gap_percent;
    u_intake.gap_percent = 0;
    @(posedge hif_clk);
    @(negedge core_clk);
    start = u_host.hif_cycle;
    u_host.release_at[first]  = start + 1;
    u_host.release_at[handle] = start + 3;
    repeat (offset)
      @(negedge core_clk);
    u_host.watch_queue = 10;
    u_host.watch_cycles.delete();
    send(10, handle, 1'b0);
    while (u_intake.waiting() > 0)
      wait_cycles(1);
    u_intake.gap_percent = gap;
    serial = model.order[10][0];
    opened = model.requests[serial].intake_cycle;
    lost_wait_out(9, out);
    lost_wait_error(errors, out);
    if (!out)
      fail($sformatf("%s: the privileged request of queue 8 did not end in an error", name));
    u_host.hold_handle.delete(first);
    u_host.hold_handle.delete(handle);
    u_host.release_at.delete(first);
    u_host.release_at.delete(handle);
    wait_cycles(200);

    lost_tail(form, name, handle, churn, pasid, 2, waits && emptied, opened);
  endtask

  // The response form. Queue 30 raises the fault on h itself and six fills
  // evict h, so that the head of queue 20 fetches it again, is woken by the
  // fill and holds its way through the wait on that fault. Queues 8 and 9
  // have heads of the PASID that wait on the fault too, queue 8 with a
  // privileged request of h behind and queue 9 with a list of
  // LOST_RESPONSE_HITS hits. The response fails, because the model takes no
  // page request of a PASID after a successful response and a second fault
  // of the PASID follows, and it empties the held way. The heads that
  // it wakes end with cause PAGE, and the replay engine, turned to start at
  // queue 0, takes them in order. Queue 8 then misses on h, queue 9 replays
  // its list, and queue 10, whose head waited on a fetch of another set,
  // looks h up before queue 20 replays. The fills of another handle of the
  // set and of h are released as queue 9's list nears its end, `late`
  // headers before it, so that at some settings the lookup of queue 10 is
  // flagged by the fill of h while the old entry of queue 20 and the new one
  // of queue 8 are both held. Queue 15 meanwhile raises a second fault of
  // the PASID, on which queue 10 then waits after it hits h.
  localparam int LOST_RESPONSE_HITS  = 100;
  localparam int LOST_RESPONSE_LATES = 15;

  function automatic int lost_other_set(int set);
    int chosen;
    do
      chosen = int'(random_below(256));
    while (chosen == set || stim.set_fill[chosen] >= WAYS);
    return chosen;
  endfunction

  task automatic lost_response_part(int late);
    logic [31:0] handle;
    logic [31:0] second;
    logic [31:0] first;
    logic [31:0] turn;
    logic [31:0] ahead;
    logic [31:0] heads [2];
    logic [31:0] churn [$];
    logic [31:0] status;
    logic [19:0] pasid;
    longint      opened;
    longint      start;
    int          set;
    int          seen;
    int          sent;
    int          emitted;
    int          waited;
    bit          out;
    bit          ready;
    string       name;

    name = $sformatf("lost response late %0d", late);
    do
      set = int'(random_below(256));
    while (stim.set_fill[set] != 0);
    pasid  = stim.new_pasid();
    handle = stim.add_context_in(set, pasid, 1'b0);
    second = stim.add_context_in(lost_other_set(set), pasid, 1'b0);
    for (int i = 0; i < 2; i++)
      heads[i] = stim.add_context_in(lost_other_set(set), pasid, 1'b1);
    first = stim.add_context_in(set, stim.new_pasid(), 1'b1);
    turn  = stim.add_context_in(lost_other_set(set), stim.new_pasid(), 1'b1);
    ahead = stim.add_context_in(lost_other_set(set), stim.new_pasid(), 1'b1);
    for (int k = 0; k < 6 + LOST_CHURN * (LOST_PASSERS + 1); k++)
      churn.push_back(stim.add_context_in(set, stim.new_pasid(), 1'b1));
    lost_events.delete();

    // the fault on h, then h evicted by six fills of its set
    u_page.hold_pasid[pasid] = 1'b1;
    u_page.next_code[pasid]  = 1;
    seen = u_page.requests_seen;
    send(30, handle, 1'b0);
    wait_page_requests(seen + 1, LOST_LIMIT);
    for (int k = 0; k < 6; k++) begin
      send(11 + k % 4, churn.pop_front(), 1'b0);
      lost_wait_out(11 + k % 4, out);
    end

    // the head of queue 20 holds the new way of h through the fault wait
    send(20, handle, 1'b0);
    lost_wait_fetch(handle, 2);
    wait_cycles(200);
    ready = model.queue_depth(20) == 1 && u_host.fetches_of[handle] == 2;

    // heads waiting on the fault, and fetches held for queues 10, 12 and 15
    send(8, heads[0], 1'b0);
    u_intake.push(8, stim.make_desc(handle, 1'b0, 1'b0, 1'b1), 1'b0);
    send(9, heads[1], 1'b0);
    for (int i = 0; i < LOST_RESPONSE_HITS; i++)
      send(9, any_warm(), 1'b0);
    u_host.hold_handle[ahead]  = 1'b1;
    u_host.hold_handle[first]  = 1'b1;
    u_host.hold_handle[second] = 1'b1;
    send(10, ahead, 1'b0);
    send(10, handle, 1'b0);
    send(12, first, 1'b0);
    send(15, second, 1'b0);
    wait_sent(LOST_LIMIT);
    lost_wait_fetch(ahead, 1);
    lost_wait_fetch(first, 1);
    lost_wait_fetch(second, 1);
    wait_cycles(300);
    read_reg(R_STATUS, status);
    ready = ready && model.queue_depth(8) == 2 && model.queue_depth(9) == LOST_RESPONSE_HITS + 1 &&
            model.queue_depth(10) == 2 && status[17:12] == 1;
    if (!ready)
      fail($sformatf("%s: the heads do not wait as placed (queues 20, 8, 9, 10 hold %0d %0d %0d %0d, %0d faults)",
                     name, model.queue_depth(20), model.queue_depth(8), model.queue_depth(9), model.queue_depth(10),
                     status[17:12]));

    // queue 31 replays last, so the engine starts at queue 0 after the response
    send(31, turn, 1'b0);
    lost_wait_out(31, out);
    wait_cycles(50);

    // the failed response of h, the PASID held again for the second fault
    u_host.hold_handle[handle] = 1'b1;
    u_host.watch_queue = 10;
    u_host.watch_cycles.delete();
    emitted = model.emitted[9];
    sent    = u_page.responses_sent;
    u_page.hold_pasid.delete(pasid);
    while (u_page.responses_sent == sent)
      wait_cycles(1);
    u_page.hold_pasid[pasid] = 1'b1;
    lost_events.push_back(u_page.response_cycle);

    // The host entry of h is made resident, so that later hits of h wait on
    // the second fault instead of raising one.
    model.set_resident(handle);
    wait_cycles(40);
    u_host.hold_handle.delete(ahead);
    u_host.hold_handle.delete(second);

    // both fills released `late` headers before queue 9's list ends
    waited = 0;
    while (model.emitted[9] < emitted + LOST_RESPONSE_HITS - late && waited < LOST_LIMIT) begin
      wait_cycles(1);
      waited++;
    end
    @(negedge core_clk);
    start = u_host.hif_cycle;
    u_host.release_at[first]  = start + 1;
    u_host.release_at[handle] = start + 2;
    waited = 0;
    while (u_host.watch_cycles.size() == 0 && waited < LOST_LIMIT) begin
      wait_cycles(1);
      waited++;
    end
    opened = u_host.watch_cycles.size() > 0 ? u_host.watch_cycles[0] : core_cycle;
    lost_wait_out(12, out);
    u_host.hold_handle.delete(first);
    u_host.hold_handle.delete(handle);
    u_host.release_at.delete(first);
    u_host.release_at.delete(handle);
    wait_cycles(300);
    read_reg(R_STATUS, status);
    ready = ready && model.queue_depth(10) == 1 && status[17:12] == 1 && u_host.fetches_of[handle] == 3;
    if (!ready)
      fail($sformatf("%s: queue 10 does not wait on the second fault (%0d requests, %0d faults, %0d fetches of h)",
                     name, model.queue_depth(10), status[17:12], u_host.fetches_of[handle]));
    lost_tail(LOST_RESPONSE, name, handle, churn, pasid, 10, ready, opened);
  endtask

  // Fills of the set, then a privileged request of h from another queue,
  // and the response that wakes the judged head of queue 10. The window of
  // its request runs from opened to its header.
  task automatic lost_tail(int form, string name, logic [31:0] handle, logic [31:0] churn [$], logic [19:0] pasid,
                           int holder_queue, bit ready, longint opened);
    longint times [$];
    longint closed;
    int     fetches;
    int     events;
    int     churned;
    int     passed;
    int     errors;
    int     depth;
    int     holder;
    bit     out;
    bit     waits;
    string  line;

    churned = 0;
    passed  = 0;
    for (int round = 0; round <= LOST_PASSERS; round++) begin
      for (int k = 0; k < LOST_CHURN; k++) begin
        send(11 + k, churn[round * LOST_CHURN + k], 1'b0);
        lost_wait_out(11 + k, out);
        if (out)
          churned++;
      end
      if (round < LOST_PASSERS) begin
        lost_error_count(errors);
        u_intake.push(16 + round, stim.make_desc(handle, 1'b0, 1'b0, 1'b1), 1'b0);
        lost_wait_error(errors, out);
        if (out)
          passed++;
      end
    end
    wait_cycles(100);
    depth  = model.queue_depth(10);
    holder = model.queue_depth(holder_queue);
    waits  = ready && depth == 1 && holder == 1 && churned == LOST_CHURN * (LOST_PASSERS + 1) &&
             passed == LOST_PASSERS;

    // the response wakes the head of queue 10
    u_page.hold_pasid.delete(pasid);
    lost_wait_out(10, out);
    closed = u_host.watch_cycles.size() > 0 ? u_host.watch_cycles[$] : core_cycle;
    u_host.watch_queue = -1;
    drain(20000);

    // the bound of Specification 7.1 over the window of queue 10's request
    fetches = 0;
    line    = "";
    if (model.fetch_times.exists(handle))
      times = model.fetch_times[handle];
    foreach (times[i])
      if (times[i] >= opened && times[i] <= closed) begin
        fetches++;
        line = {line, $sformatf(" %0d", times[i])};
      end
    // An event made by the bench counts from LOST_MARGIN core cycles before
    // the window opens, since it acts inside the block some cycles after the
    // port.
    events = 0;
    foreach (lost_events[i])
      if (lost_events[i] >= opened - LOST_MARGIN && lost_events[i] <= closed)
        events++;
    $display("MEASURE %s: window %0d to %0d, fetches of h%0s, %0d in the window against %0d, events %0d, queue 10 waited through %0d fills and %0d requests of h: %0s",
             name, opened, closed, line, fetches, LOST_BOUND + events, events, churned, passed,
             waits ? "reached" : "not reached");
    if (pasid_window::probed)
      $display("PROBE %s: queue 10 lookups of h %0d, flagged %0d, hold taken of entry %0d (way lost %0d), kept on a flagged hit %0d",
               name, pasid_window::lost_lookups, pasid_window::lost_flagged, pasid_window::lost_entry,
               pasid_window::lost_entry_lost, pasid_window::lost_kept);
    if (pasid_window::probed && pasid_window::lost_entry >= 0)
      lost_flagged[form]++;
    if (waits)
      lost_reached[form]++;
    else
      fail($sformatf("%s: sequence not reached (requests in queues 10 and %0d %0d and %0d, fills %0d, requests of h out %0d)",
                     name, holder_queue, depth, holder, churned, passed));
    if (fetches > lost_fetches_max[form])
      lost_fetches_max[form] = fetches;
    if (fetches > LOST_BOUND + events) begin
      lost_over[form]++;
      fail($sformatf("%s: %0d fetches of handle %08h from queue 10's request becoming the oldest to its header, more than %0d with %0d events",
                     name, fetches, handle, LOST_BOUND + events, events));
    end
  endtask

  // The fault run takes `count` settings of each form from first_late and
  // first_offset on, where the lookup is flagged at every seed tried, to
  // keep within its time.
  // The ECC form needs the bit flips that only the findings build binds
  // into the tag SRAM model, because sign-off builds the bench with nothing
  // inside the design. The fault run leaves that form out, and the lost run
  // fails without it.
  task automatic lost_parts(int first_late, int first_offset, int count);
    int    offsets;
    int    first;
    int    last;
    int    forms;
    string label;
    if (!$value$plusargs("lost_offsets=%d", offsets))
      offsets = LOST_OFFSETS;
    label = figure_word;
    forms = LOST_ECC;
    if (!tag_poke_bound) begin
      if (count == 0)
        fail("lost ecc: the tag SRAM model has no bit flip bound in, which the findings build adds");
      forms = LOST_FLUSH;
    end
    for (int form = LOST_RESPONSE; form <= forms; form++) begin
      first = form == LOST_RESPONSE ? first_late : first_offset;
      last  = form == LOST_RESPONSE ? LOST_RESPONSE_LATES : offsets;
      if (count > 0 && first + count < last)
        last = first + count;
      for (int offset = first; offset < last; offset++) begin
        pasid_window::lost_watch(10);
        if (form == LOST_RESPONSE)
          lost_response_part(offset);
        else
          lost_part(form, offset);
      end
      $display("%s lost_%s_fetches_max %0d", label, lost_names[form], lost_fetches_max[form]);
      $display("%s lost_%s_parts_reached %0d", label, lost_names[form], lost_reached[form]);
      $display("%s lost_%s_parts_over %0d", label, lost_names[form], lost_over[form]);
      if (pasid_window::probed)
        $display("%s lost_%s_parts_flagged %0d", label, lost_names[form], lost_flagged[form]);
      if (lost_reached[form] == 0)
        fail($sformatf("lost %s: no part reached the sequence", lost_names[form]));
    end
  endtask

  task automatic test_lost();
    u_host.delay_min = 2;
    u_host.delay_max = 12;
    u_page.delay_min = 20;
    u_page.delay_max = 80;
    power_on();
    setup(1'b1, 8);
    warm_up(24);
    lost_parts(0, 0, 0);
    check_emitted();
    check_errors();
  endtask

  // ==========================================================================
  // Wait for a free fault entry at 32 queues
  // ==========================================================================

  // Specification 6.1 and 6.3. The privileged head of queue 0 faults, and
  // its page response reaches the core while eight fills are offered, which
  // admission takes ahead of it. A prq reset then frees every other fault
  // entry and wakes the head, which ends with CAUSE_PERMISSION because
  // QUEUE_CONFIG[0].privileged was cleared while it waited. Its entry stays
  // taken until the response decides. The eight filled heads (queues 1 to
  // 8) and 23 requests of queues 9 to 31, whose contexts are cached as not
  // resident, then allocate the other 31 entries, and the next request of
  // queue 0 finds none free only if all of them do so before that decision.
  // Entries are taken lowest first, so a page request sent after the reset
  // and before the first one that reuses the held index names an entry
  // taken while that index was still held. The fills hold the response
  // back for about 30 core cycles only, so faultfull, which judges the
  // wait, fails, and reset_prq runs the part without that judgement.
  localparam int FAULTFULL_STOCK  = FETCHES;
  localparam int FAULTFULL_CACHED = QUEUES - 1 - FETCHES;
  localparam int FAULTFULL_LIMIT  = 40000;

  bit          faultfull_watching = 1'b0;
  int          faultfull_indices [$];
  logic [19:0] faultfull_pasids [$];
  int unsigned faultfull_serials [$];

  always @(posedge prq_clk)
    if (faultfull_watching && prq_rst_n && core_rst_n && page_req_valid === 1'b1 && page_req_ready === 1'b1) begin
      faultfull_indices.push_back(int'(page_req_msg[80:76]));
      faultfull_pasids.push_back(page_req_msg[71:52]);
      faultfull_serials.push_back(page_req_msg[31:0]);
    end

  task automatic faultfull_wait_requests(int count, string step);
    int waited;
    waited = 0;
    while (u_page.requests_seen < count && waited < FAULTFULL_LIMIT) begin
      wait_cycles(1);
      waited++;
    end
    if (u_page.requests_seen < count)
      fail($sformatf("faultfull: %0d page requests by %s, expected %0d", u_page.requests_seen, step, count));
  endtask

  // Queue 0 must allow privileged requests and queues 9 to 31 must not.
  // With judge set, the part fails unless the ports show the wait.
  task automatic faultfull_part(bit judge);
    logic [31:0]  cached [$];
    logic [31:0]  stock [$];
    logic [31:0]  head_handle;
    logic [31:0]  next_handle;
    logic [31:0]  faults_counted;
    logic [19:0]  head_pasid;
    int unsigned  head_serial;
    int unsigned  next_serial;
    int           held_index;
    int           requests_before;
    int           taken;
    int           reuse_at;
    int           sent;
    int           waited;
    bit           pasid_seen [logic [19:0]];

    u_host.delay_min      = 1;
    u_host.delay_max      = 1;
    u_page.delay_min      = 2;
    u_page.delay_max      = 6;
    u_page.ready_percent  = 100;
    u_page.noise_in_reset = 1'b0;
    u_intake.gap_percent  = 0;

    // contexts of queues 9 to 31 cached as not resident: each is fetched for
    // a privileged request of a queue without the permission, which ends
    // with CAUSE_PERMISSION (rule 8) ahead of the fault rule
    for (int i = 0; i < FAULTFULL_CACHED; i++) begin
      cached.push_back(stim.add_context(1'b0));
      u_intake.push(FAULTFULL_STOCK + 1 + i, stim.make_desc(cached[i], 1'b0, 1'b0, 1'b1), 1'b0);
    end
    drain(FAULTFULL_LIMIT);
    clear_counters();
    check_errors();

    // the privileged head of queue 0 faults, its response held
    head_handle = stim.add_context(1'b0);
    head_pasid  = model.host_table[head_handle].pasid;
    u_page.hold_pasid[head_pasid] = 1'b1;
    requests_before = u_page.requests_seen;
    u_intake.push(0, stim.make_desc(head_handle, 1'b0, 1'b0, 1'b1), 1'b0);
    faultfull_wait_requests(requests_before + 1, "the head of queue 0");
    held_index  = u_page.last_index;
    head_serial = model.order[0][0];

    // the next request of queue 0, on a context of a PASID of its own
    next_handle = stim.add_context(1'b0);
    u_intake.push(0, stim.make_desc(next_handle, 1'b0, 1'b0, 1'b0), 1'b0);
    wait_sent(FAULTFULL_LIMIT);
    next_serial = model.order[0][1];

    // The head is judged again only after the write is acknowledged, so it
    // must end with CAUSE_PERMISSION.
    u_csr.write(R_QUEUE_CONFIG, 32'h1);
    model.queue_priv[0] = 1'b0;
    model.requests[head_serial].outcome = EXPECT_ERROR;
    model.requests[head_serial].cause   = CAUSE_PERMISSION;

    // eight fetches of queues 1 to 8, completions held
    for (int i = 0; i < FAULTFULL_STOCK; i++) begin
      stock.push_back(stim.add_context(1'b0));
      u_host.hold_handle[stock[i]] = 1'b1;
      u_intake.push(1 + i, stim.make_desc(stock[i], 1'b0, 1'b0, 1'b0), 1'b0);
    end
    waited = 0;
    while (u_host.outstanding() < FAULTFULL_STOCK && waited < FAULTFULL_LIMIT) begin
      wait_cycles(1);
      waited++;
    end
    if (u_host.outstanding() < FAULTFULL_STOCK)
      fail($sformatf("faultfull: %0d fetches in flight, expected %0d", u_host.outstanding(), FAULTFULL_STOCK));
    wait_cycles(50);

    // fills and response together, the reset three prq_clk edges after the
    // port has taken the response, and the requests of queues 9 to 31 just
    // after the abort
    sent = u_page.responses_sent;
    foreach (stock[i])
      u_host.hold_handle.delete(stock[i]);
    u_page.hold_pasid.delete(head_pasid);
    waited = 0;
    while (u_page.responses_sent == sent && waited < FAULTFULL_LIMIT) begin
      @(posedge prq_clk);
      waited++;
    end
    if (u_page.responses_sent == sent)
      fail("faultfull: page response of queue 0 never taken");
    u_page.hold_all = 1'b1;
    repeat (3)
      @(posedge prq_clk);
    #(500ps);
    faultfull_indices.delete();
    faultfull_pasids.delete();
    faultfull_serials.delete();
    faultfull_watching = 1'b1;
    prq_rst_n = 1'b0;
    wait_cycles(10);
    foreach (cached[i])
      u_intake.push(FAULTFULL_STOCK + 1 + i, stim.make_desc(cached[i], 1'b0, 1'b0, 1'b0), 1'b0);
    wait_cycles(20);
    #(700ps);
    prq_rst_n = 1'b1;
    wait_cycles(1000);

    // page requests after the reset, up to the first that reuses the held
    // index
    reuse_at = -1;
    foreach (faultfull_indices[i])
      if (faultfull_indices[i] == held_index) begin
        reuse_at = i;
        break;
      end
    taken = 1 + (reuse_at < 0 ? faultfull_indices.size() : reuse_at);
    $display("FAULTFULL: head of queue 0 (serial %0d) faulted on index %0d, %0d page requests after the reset",
             head_serial, held_index, faultfull_indices.size());
    $display("FAULTFULL: index %0d first reused by page request %0d after the reset (serial %0d, next request of queue 0 is %0d)",
             held_index, reuse_at + 1, reuse_at < 0 ? 0 : faultfull_serials[reuse_at], next_serial);
    $display("%s faultfull_entries_taken %0d", figure_word, taken);
    if (judge && !(taken == FAULTS && reuse_at >= 0 && faultfull_serials[reuse_at] == next_serial))
      fail($sformatf("faultfull: FAULT_FULL wait not reached, %0d of %0d fault entries taken before the held one was reused",
                     taken, FAULTS));

    // responses, then every request out, with one page request per PASID
    // after the reset
    u_page.hold_all = 1'b0;
    drain(FAULTFULL_LIMIT);
    faultfull_watching = 1'b0;
    foreach (faultfull_pasids[i]) begin
      if (pasid_seen.exists(faultfull_pasids[i]))
        fail($sformatf("faultfull: second page request for PASID %05h after the reset", faultfull_pasids[i]));
      pasid_seen[faultfull_pasids[i]] = 1'b1;
    end
    if (faultfull_pasids.size() != FAULTS)
      fail($sformatf("faultfull: %0d page requests after the reset, expected %0d", faultfull_pasids.size(), FAULTS));
    read_reg(R_FAULTS, faults_counted);
    if (int'(faults_counted) != u_page.requests_seen - requests_before)
      fail($sformatf("faultfull: FAULTS counts %0d, %0d page requests seen", faults_counted,
                     u_page.requests_seen - requests_before));
    check_emitted();
    check_errors();
  endtask

  task automatic test_faultfull();
    power_on();
    setup(1'b1, 1);
    faultfull_part(1'b1);
  endtask

  // ==========================================================================
  // Fills of a held set around a flush walk
  // ==========================================================================

  // Specification 7.1 and 7.4. In each part queues 8 to 11 hold a fault of a
  // PASID of their own, and the heads of queues 12 to 15 hold every way of
  // one set through waits on those faults, as in the held set parts. The
  // responses stay held while CONTROL.flush is written and the walk runs.
  //
  // The block takes csr_req at the reg_clk rising edge after it rises, and
  // the write takes effect in the core cycle that ends at the fourth core_clk
  // edge after the first one that follows that edge (two synchronizer
  // stages, the access start and the CONTROL register). The ports bound that
  // cycle only by csr_ack, so the parts sweep their timing around this
  // estimate, and the findings build checks it against a probe. A fill whose
  // completion reaches the core in a cycle ending at edge n is taken at edge
  // n + 1 and leaves cycle 6 at edge n + 5.
  localparam int WALK_CROSSING   = 4;
  localparam int WALK_FILL_BACK  = 5;
  localparam int WALK_SLOTS      = 256;
  localparam int WALK_FILL_SLOTS = 2;
  localparam int WALK_FILL_LIMIT = 32;
  localparam int WALK_WAIT       = 800;

  int walk_parts_run       = 0;
  int walk_parked_count    = 0;
  int walk_fill_cycles_max = -1;
  int walk_meet_count      = 0;
  int walk_disagreed       = 0;

  // Four faults pending and four heads holding every way of a set
  task automatic walk_hold_set(int set, output logic [19:0] pasid [WAYS]);
    logic [31:0] held     [WAYS];
    logic [31:0] faulting [WAYS];
    logic [31:0] status;
    int          seen;
    int          waiting;

    for (int i = 0; i < WAYS; i++) begin
      int other_set;
      do
        other_set = int'(random_below(256));
      while (other_set == set || stim.set_fill[other_set] >= WAYS);
      pasid[i]    = stim.new_pasid();
      held[i]     = stim.add_context_in(set, pasid[i], 1'b1);
      faulting[i] = stim.add_context_in(other_set, pasid[i], 1'b0);
    end

    seen = u_page.requests_seen;
    for (int i = 0; i < WAYS; i++) begin
      u_page.hold_pasid[pasid[i]] = 1'b1;
      send(8 + i, faulting[i], 1'b0);
    end
    wait_page_requests(seen + WAYS, HELD_LIMIT);

    for (int i = 0; i < WAYS; i++) begin
      u_host.hold_handle[held[i]] = 1'b1;
      send(12 + i, held[i], 1'b0);
      held_wait_fetch(held[i]);
    end
    wait_cycles(100);
    for (int i = 0; i < WAYS; i++)
      u_host.hold_handle.delete(held[i]);
    wait_cycles(HELD_SETTLE);

    read_reg(R_STATUS, status);
    waiting = 0;
    for (int i = 0; i < WAYS; i++)
      if (model.queue_depth(12 + i) == 1 && u_host.fetches_of[held[i]] == 1)
        waiting++;
    if (waiting != WAYS || status[17:12] != WAYS)
      fail($sformatf("walk part %0d: %0d of the four heads hold set %0d, %0d faults pending", walk_parts_run, waiting,
                     set, status[17:12]));
  endtask

  // An empty set that the walk reaches late
  function automatic int walk_set_pick();
    int set;
    do
      set = 128 + int'(random_below(128));
    while (stim.set_fill[set] != 0);
    return set;
  endfunction

  // Starts the write of CONTROL.flush two reg_clk cycles after a falling
  // edge, so that the parts can place stimulus ahead of csr_req. The edge is
  // one whose request the block takes clear of a core_clk edge and, with a
  // parity of 0 or more, whose first core_clk edge after that is that many
  // edges off a hif_clk edge. csr_req rises at the next falling edge after
  // the write starts. Returns the edge that ends the estimated flush cycle.
  localparam int WALK_LEAD_PS = 10000;

  int walk_write_done = 0;

  task automatic walk_flush_start(int parity, output longint flush_edge);
    realtime taken;
    longint  first;
    if (u_csr.busy || u_csr.pending.size() > 0)
      fail("walk part: register port busy at the flush write");
    do begin
      @(negedge reg_clk);
      taken = $realtime + 7500ps + WALK_LEAD_PS * 1ps;
      first = core_edge_after(taken);
    end while (!clear_of_core(taken) || (parity >= 0 && (first - hif_rise_number + longint'(parity)) % 2 != 0));
    flush_edge = first + WALK_CROSSING;
    walk_write_done = u_csr.issued + 1;
    fork
      begin
        #(WALK_LEAD_PS * 1ps);
        u_csr.write(R_CONTROL, 32'h3);
      end
    join_none
  endtask

  task automatic walk_ack_edge(output longint ack_at);
    @(posedge csr_ack);
    ack_at = core_cycle;
  endtask

  task automatic walk_wait_out(int queue, longint limit_edge);
    while (model.queue_depth(queue) > 0 && core_cycle < limit_edge)
      wait_cycles(1);
  endtask

  task automatic walk_release(logic [19:0] pasid [WAYS]);
    for (int i = 0; i < WAYS; i++)
      u_page.hold_pasid.delete(pasid[i]);
    drain(20000);
  endtask

  // --------------------------------------------------------------------------
  // Fill parked during a walk
  // --------------------------------------------------------------------------

  // The request of queue 16 for a fifth handle of the held set is taken at
  // intake `offset` core cycles after the first core_clk edge that sees the
  // flush request. At offsets -3 to 2 its lookup is admitted before the walk
  // and decides after the flush, so its fetch is not made stale. Its fill
  // then comes while the walk is far from the set, finds every way valid and
  // held, and goes back to its fetch entry. The walk then empties the set,
  // and its end is an event (Specification, 7.1), so the fill must be
  // offered again and written while every response is held. From the ports
  // such a part is one whose handle is fetched once and whose completion
  // reaches the core before the walk can reach the set. Its request must
  // come out within WALK_FILL_LIMIT core cycles of the latest end of the
  // walk, 259 cycles after csr_ack of the flush write: one cycle to start,
  // 256 slots, and the two slots of the fill.
  task automatic walk_parked_part(int offset);
    logic [19:0] pasid [WAYS];
    logic [31:0] fifth;
    int          set;
    longint      flush_edge;
    longint      ack_edge;
    longint      intake_edge;
    longint      walk_end;
    longint      completion_edge;
    longint      header_edge;
    int          parked_before;
    int          fill_cycles;
    int          gap;
    bit          reached;
    bit          probe_reached;

    gap   = u_intake.gap_percent;
    u_intake.gap_percent = 0;
    set   = walk_set_pick();
    walk_hold_set(set, pasid);
    fifth = stim.add_context_in(set, stim.new_pasid(), 1'b1);
    u_host.completion_cycle.delete(fifth);
    u_host.watch_cycles.delete();
    u_host.watch_queue = 16;
    parked_before = pasid_window::parked_in_walk;

    walk_flush_start(-1, flush_edge);
    fork
      walk_ack_edge(ack_edge);
    join_none
    intake_edge = flush_edge - WALK_CROSSING + longint'(offset);
    do
      @(negedge core_clk);
    while (core_cycle < intake_edge - 1);
    send(16, fifth, 1'b0);
    wait_cycles(3);
    if (u_intake.last_transfer != intake_edge)
      fail($sformatf("walk part %0d: request taken at edge %0d, planned %0d", walk_parts_run,
                     u_intake.last_transfer, intake_edge));
    wait (u_csr.completed >= walk_write_done);

    // judged at the latest end of the walk, responses still held
    walk_end = ack_edge + WALK_SLOTS + WALK_FILL_SLOTS + 1;
    walk_wait_out(16, walk_end + WALK_WAIT);
    completion_edge = u_host.completion_cycle.exists(fifth) ? u_host.completion_cycle[fifth] + 3 : -1;
    header_edge     = u_host.watch_cycles.size() > 0 ? u_host.watch_cycles[0] : -1;
    reached = u_host.fetches_of.exists(fifth) && u_host.fetches_of[fifth] == 1 && completion_edge >= 0 &&
              completion_edge + WALK_FILL_BACK < flush_edge - WALK_CROSSING + longint'(set);
    fill_cycles = header_edge < 0 ? -1 :
                  int'(header_edge - (flush_edge + WALK_SLOTS + WALK_FILL_SLOTS + 1));
    $display("MEASURE walk parked part %0d offset %0d set %0d: flush at edge %0d, ack %0d, completion %0d, header %0d, %0d fetches, %0s",
             walk_parts_run, offset, set, flush_edge, ack_edge, completion_edge, header_edge,
             u_host.fetches_of.exists(fifth) ? u_host.fetches_of[fifth] : 0,
             reached ? "parked during the walk" : "not parked during the walk");
    if (header_edge < 0)
      fail($sformatf("walk part %0d: the request of queue 16 still waits %0d cycles after the walk, every response held",
                     walk_parts_run, WALK_WAIT));
    if (reached) begin
      walk_parked_count++;
      if (header_edge > walk_end + WALK_FILL_LIMIT)
        fail($sformatf("walk part %0d: fill parked during the walk, request out %0d cycles after the latest end of the walk, more than %0d",
                       walk_parts_run, header_edge - walk_end, WALK_FILL_LIMIT));
      if (fill_cycles > walk_fill_cycles_max)
        walk_fill_cycles_max = fill_cycles;
    end

    // the probe, in the findings build
    if (pasid_window::probed) begin
      probe_reached = pasid_window::parked_in_walk > parked_before;
      $display("MEASURE walk probe %0d: flush at %0d, fill back at %0d, walk ends at %0d, %0s", walk_parts_run,
               pasid_window::flush_cycle, pasid_window::put_back_cycle, pasid_window::walk_end_cycle,
               probe_reached ? "parked during the walk" : "not parked during the walk");
      if (probe_reached != reached || pasid_window::flush_cycle != flush_edge) begin
        walk_disagreed++;
        fail($sformatf("walk part %0d: the ports and the probe disagree", walk_parts_run));
      end
    end

    u_host.watch_queue = -1;
    u_intake.gap_percent = gap;
    walk_release(pasid);
    if (reached && u_host.fetches_of[fifth] != 1)
      fail($sformatf("walk part %0d: handle %08h parked during the walk fetched %0d times", walk_parts_run, fifth,
                     u_host.fetches_of[fifth]));
    walk_parts_run++;
  endtask

  task automatic walk_parked_parts();
    for (int offset = -5; offset <= 4; offset++)
      walk_parked_part(offset);
    $display("%s walk_parked_parts %0d", figure_word, walk_parked_count);
    $display("%s walk_fill_cycles_max %0d", figure_word, walk_fill_cycles_max);
    if (walk_parked_count == 0)
      fail("walk parts: no fill parked during a walk");
  endtask

  // --------------------------------------------------------------------------
  // Flush in the cycle of a put-back
  // --------------------------------------------------------------------------

  // The request of queue 16 for a fifth handle of the held set misses, and
  // its completion is held. The host entry is then changed to a new PASID,
  // and the completion is driven so that its fill, which finds the set held,
  // goes back to its fetch entry `offset` cycles after the estimated flush
  // cycle. At offset 0 the flush meets the put-back. The fill carries the
  // entry read before the flush, so it must not be written after it
  // (Specification, 7.4): the request must fetch again and come out with
  // the new context. Queue 17 sends the handle after csr_ack, and must see
  // the new context too (Interface, 5).
  task automatic walk_meet_part(int offset);
    logic [19:0] pasid [WAYS];
    logic [31:0] fifth;
    int          set;
    int          put_backs;
    longint      flush_edge;
    longint      ack_edge;
    longint      drive_edge;
    longint      completion_edge;
    bit          meets;
    bit          probe_meets;

    set   = walk_set_pick();
    walk_hold_set(set, pasid);
    fifth = stim.add_context_in(set, stim.new_pasid(), 1'b1);
    u_host.hold_handle[fifth] = 1'b1;
    send(16, fifth, 1'b0);
    held_wait_fetch(fifth);
    model.host_table[fifth].pasid = stim.new_pasid();
    u_host.completion_cycle.delete(fifth);
    wait_cycles(100);
    put_backs = pasid_window::put_back_in_flush;

    walk_flush_start(offset < 0 ? -offset : offset, flush_edge);
    fork
      walk_ack_edge(ack_edge);
    join_none

    // completion driven at the hif_clk edge before the one that samples it
    drive_edge = flush_edge + longint'(offset) - WALK_FILL_BACK - 3;
    do
      @(negedge core_clk);
    while (core_cycle < drive_edge);
    if (core_cycle != drive_edge)
      fail($sformatf("walk meet part %0d: completion released after core_clk edge %0d", walk_parts_run, drive_edge));
    u_host.hold_handle.delete(fifth);
    wait (u_csr.completed >= walk_write_done);
    send(17, fifth, 1'b0);

    completion_edge = u_host.completion_cycle.exists(fifth) ? u_host.completion_cycle[fifth] + 3 : -1;
    meets = completion_edge >= 0 && completion_edge + WALK_FILL_BACK == flush_edge;
    if (completion_edge + WALK_FILL_BACK != flush_edge + longint'(offset))
      fail($sformatf("walk meet part %0d: completion reached the core at edge %0d, planned %0d", walk_parts_run,
                     completion_edge, flush_edge + longint'(offset) - WALK_FILL_BACK));
    if (meets)
      walk_meet_count++;

    // both requests out with the new context, responses still held
    walk_wait_out(16, ack_edge + WALK_SLOTS + WALK_WAIT);
    walk_wait_out(17, ack_edge + WALK_SLOTS + WALK_WAIT);
    $display("MEASURE walk meet part %0d offset %0d set %0d: flush at edge %0d, completion %0d, %0d fetches, %0s",
             walk_parts_run, offset, set, flush_edge, completion_edge, u_host.fetches_of[fifth],
             meets ? "put back in the flush cycle" : "put back in another cycle");
    if (model.queue_depth(16) > 0 || model.queue_depth(17) > 0)
      fail($sformatf("walk meet part %0d: requests of queues 16 and 17 still wait after the walk, every response held",
                     walk_parts_run));
    if (u_host.fetches_of[fifth] != 2)
      fail($sformatf("walk meet part %0d: handle %08h fetched %0d times, expected once before the flush and once after it",
                     walk_parts_run, fifth, u_host.fetches_of[fifth]));

    if (pasid_window::probed) begin
      probe_meets = pasid_window::put_back_in_flush > put_backs;
      $display("MEASURE walk probe %0d: flush at %0d, fill back at %0d, %0s", walk_parts_run,
               pasid_window::flush_cycle, pasid_window::put_back_cycle,
               probe_meets ? "put back in the flush cycle" : "put back in another cycle");
      if (probe_meets != meets || pasid_window::flush_cycle != flush_edge) begin
        walk_disagreed++;
        fail($sformatf("walk meet part %0d: the ports and the probe disagree", walk_parts_run));
      end
    end

    walk_release(pasid);
    walk_parts_run++;
  endtask

  task automatic walk_meet_parts();
    for (int offset = -2; offset <= 2; offset++)
      walk_meet_part(offset);
    $display("%s walk_meet_parts %0d", figure_word, walk_meet_count);
    if (walk_meet_count == 0)
      fail("walk parts: no fill went back in the cycle of the flush");
  endtask

  task automatic walk_start();
    u_host.delay_min = 2;
    u_host.delay_max = 12;
    u_page.delay_min = 20;
    u_page.delay_max = 80;
    power_on();
    setup(1'b1, 8);
  endtask

  task automatic walk_end_checks();
    if (pasid_window::probed)
      $display("MEASURE walk probe agrees in %0d of %0d parts", walk_parts_run - walk_disagreed, walk_parts_run);
    check_emitted();
    check_errors();
  endtask

  task automatic test_walk_parked();
    walk_start();
    walk_parked_parts();
    walk_end_checks();
  endtask

  task automatic test_walk_meet();
    walk_start();
    walk_meet_parts();
    walk_end_checks();
  endtask

  // ==========================================================================
  // Fill written in the flush cycle
  // ==========================================================================

  // Specification 7.1 and 7.4. Queue 1 holds a fault of a PASID, and the
  // head of queue 2 misses on a handle h of that PASID in an empty set that
  // the walk reaches late. Its completion is driven so that the fill leaves
  // cycle 6, its tag write, `offset` cycles after the estimated flush cycle.
  // At offset 0 the fill writes the table in the flush cycle and decides in
  // the next, when the flush is low, so its entry is held without the lost
  // mark although the walk then empties its way. The sequence of review row
  // B.27 needs the woken head to hit h and wait on the fault before the way
  // is emptied, and a part reaches it when, after the latest end of the
  // walk, h has been fetched once and queue 2 still waits with one fault
  // pending. Such a part then goes on as the flush parts of the lost run,
  // with queue 10 at offset WALK_LOST_FIRST.
  localparam int WALK_LOST_SETTLE = 200;
  localparam int WALK_LOST_FIRST  = 5;

  int walk_lost_meets   = 0;
  int walk_lost_reached = 0;

  task automatic walk_lost_part(int offset, int judged_offset);
    logic [31:0] handle;
    logic [31:0] faulting;
    logic [31:0] first;
    logic [31:0] churn [$];
    logic [31:0] status;
    logic [19:0] pasid;
    int unsigned serial;
    longint      times [$];
    longint      flush_edge;
    longint      ack_edge;
    longint      drive_edge;
    longint      completion_edge;
    longint      walk_end;
    longint      opened;
    longint      start;
    int          set;
    int          other_set;
    int          seen;
    int          gap;
    int          errors;
    int          fetches;
    bit          meets;
    bit          holds;
    bit          out;
    string       line;
    string       name;

    name = $sformatf("walk lost offset %0d", offset);
    set  = walk_set_pick();
    do
      other_set = int'(random_below(256));
    while (other_set == set || stim.set_fill[other_set] >= WAYS);
    pasid    = stim.new_pasid();
    handle   = stim.add_context_in(set, pasid, 1'b1);
    faulting = stim.add_context_in(other_set, pasid, 1'b0);
    first    = stim.add_context_in(set, stim.new_pasid(), 1'b1);
    for (int k = 0; k < LOST_CHURN * (LOST_PASSERS + 1); k++)
      churn.push_back(stim.add_context_in(set, stim.new_pasid(), 1'b1));
    lost_events.delete();

    // queue 1 raises the fault, its response held
    u_page.hold_pasid[pasid] = 1'b1;
    seen = u_page.requests_seen;
    send(1, faulting, 1'b0);
    wait_page_requests(seen + 1, LOST_LIMIT);

    // the head of queue 2 misses on h, its completion held
    u_host.hold_handle[handle] = 1'b1;
    send(2, handle, 1'b0);
    lost_wait_fetch(handle, 1);
    u_host.completion_cycle.delete(handle);
    wait_cycles(100);
    pasid_window::release_queue       = 2;
    pasid_window::release_after_flush = -1;
    pasid_window::release_lost        = -1;
    pasid_window::holder_judged       = -1;
    pasid_window::holder_missed       = -1;
    pasid_window::holder_entry_lost   = -1;

    // flush, and the completion driven so that the fill meets it
    lost_events.push_back(core_cycle);
    walk_flush_start(offset < 0 ? -offset : offset, flush_edge);
    fork
      walk_ack_edge(ack_edge);
    join_none
    drive_edge = flush_edge + longint'(offset) - WALK_FILL_BACK - 3;
    do
      @(negedge core_clk);
    while (core_cycle < drive_edge);
    if (core_cycle != drive_edge)
      fail($sformatf("%s: completion released after core_clk edge %0d", name, drive_edge));
    u_host.hold_handle.delete(handle);
    wait (u_csr.completed >= walk_write_done);
    lost_events.push_back(core_cycle);
    completion_edge = u_host.completion_cycle.exists(handle) ? u_host.completion_cycle[handle] + 3 : -1;
    if (completion_edge + WALK_FILL_BACK != flush_edge + longint'(offset))
      fail($sformatf("%s: completion reached the core at edge %0d, planned %0d", name, completion_edge,
                     flush_edge + longint'(offset) - WALK_FILL_BACK));
    meets = completion_edge >= 0 && completion_edge + WALK_FILL_BACK == flush_edge;
    if (meets)
      walk_lost_meets++;

    // judged after the latest end of the walk, the response still held
    walk_end = ack_edge + WALK_SLOTS + WALK_FILL_SLOTS + 1;
    while (core_cycle < walk_end + WALK_LOST_SETTLE)
      wait_cycles(1);
    read_reg(R_STATUS, status);
    fetches = u_host.fetches_of[handle];
    holds   = model.queue_depth(2) == 1 && fetches == 1 && status[17:12] == 1;
    line    = "";
    if (model.fetch_times.exists(handle))
      times = model.fetch_times[handle];
    foreach (times[i])
      line = {line, $sformatf(" %0d", times[i])};
    $display("MEASURE %s: flush at edge %0d, completion %0d, walk over by %0d, fetches of h at%0s, queue 2 holds %0d, %0d faults, %0s",
             name, flush_edge, completion_edge, walk_end, line, model.queue_depth(2), status[17:12],
             !meets ? "fill outside the flush cycle" :
             holds ? "head holds the emptied way" : "head fetched h again after the walk");
    if (pasid_window::probed)
      $display("PROBE %s: flush at %0d, entry released at %0d with lost %0d, queue 2 judged first at %0d, miss %0d, its entry lost %0d",
               name, pasid_window::flush_cycle, pasid_window::release_after_flush, pasid_window::release_lost,
               pasid_window::holder_judged, pasid_window::holder_missed, pasid_window::holder_entry_lost);
    pasid_window::release_queue = -1;

    if (!(meets && holds)) begin
      if (meets)
        fail($sformatf("%s: sequence not reached, the head of queue 2 fetched h %0d times by the end of the walk",
                       name, fetches));
      u_page.hold_pasid.delete(pasid);
      drain(20000);
      return;
    end
    walk_lost_reached++;

    // another handle of the set and h fetched, completions held
    u_host.hold_handle[first]  = 1'b1;
    u_host.hold_handle[handle] = 1'b1;
    send(9, first, 1'b0);
    lost_error_count(errors);
    u_intake.push(8, stim.make_desc(handle, 1'b0, 1'b0, 1'b1), 1'b0);
    lost_wait_fetch(first, 1);
    lost_wait_fetch(handle, 2);
    wait_cycles(50);

    // fills two hif_clk cycles apart, queue 10 at the judged offset
    gap = u_intake.gap_percent;
    u_intake.gap_percent = 0;
    @(posedge hif_clk);
    @(negedge core_clk);
    start = u_host.hif_cycle;
    u_host.release_at[first]  = start + 1;
    u_host.release_at[handle] = start + 3;
    repeat (judged_offset)
      @(negedge core_clk);
    u_host.watch_queue = 10;
    u_host.watch_cycles.delete();
    send(10, handle, 1'b0);
    while (u_intake.waiting() > 0)
      wait_cycles(1);
    u_intake.gap_percent = gap;
    serial = model.order[10][0];
    opened = model.requests[serial].intake_cycle;
    lost_wait_out(9, out);
    lost_wait_error(errors, out);
    if (!out)
      fail($sformatf("%s: the privileged request of queue 8 did not end in an error", name));
    u_host.hold_handle.delete(first);
    u_host.hold_handle.delete(handle);
    u_host.release_at.delete(first);
    u_host.release_at.delete(handle);
    wait_cycles(200);

    lost_tail(LOST_FLUSH, name, handle, churn, pasid, 2, 1'b1, opened);
  endtask

  // The flush offsets -2 to 2 around the fill's tag write
  task automatic walk_lost_parts(int first_offset, int count);
    for (int offset = first_offset; offset < first_offset + count; offset++)
      walk_lost_part(offset, WALK_LOST_FIRST);
    $display("%s walk_lost_meets %0d", figure_word, walk_lost_meets);
    $display("%s walk_lost_parts_reached %0d", figure_word, walk_lost_reached);
    if (walk_lost_meets == 0)
      fail("walk lost: no fill wrote its tag in the flush cycle");
    if (walk_lost_reached == 0)
      fail("walk lost: no part reached the sequence of review row B.27");
  endtask

  task automatic test_walk_lost();
    walk_start();
    warm_up(24);
    walk_lost_parts(-2, 5);
    walk_end_checks();
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    string test;
    int    seed;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_seed(seed);
    model      = new();
    stim       = new();
    $display("test %s seed %0d core period %0.4f ns", test, seed, period_ns);
    u_host.core_period_ns = period_ns;

    case (test)
      "workload":   test_workload();
      "miss":       test_miss();
      "fault":      test_fault();
      "parkfull":   test_parkfull();
      "replay":     test_replay();
      "credit":     test_credit();
      "reset_core": test_reset_core();
      "reset_hif":  test_reset_hif();
      "reset_prq":  test_reset_prq();
      "reset_reg":  test_reset_reg();
      "ecc":        test_ecc();
      "csr":        test_csr();
      "bound3":     test_bound3();
      "held4":      test_held4();
      "flagged":    test_flagged();
      "lost":       test_lost();
      "faultfull":  test_faultfull();
      "walk_parked": test_walk_parked();
      "walk_meet":  test_walk_meet();
      "walk_lost":  test_walk_lost();
      default:      fail($sformatf("unknown test %s", test));
    endcase

    $display("done at core cycle %0d, %0d headers checked", core_cycle, model.headers);
    if (failures() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
