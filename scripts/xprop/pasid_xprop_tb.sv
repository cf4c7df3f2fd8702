// ============================================================================
// pasid_xprop_tb.sv: unknown control outputs after reset
// ============================================================================

module pasid_xprop_tb;
  timeunit 1ps;
  timeprecision 10fs;

  import pasid_pkg::*;

  localparam int QW = $clog2(64);

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

  logic                    core_clk  = 1'b0;
  logic                    hif_clk   = 1'b0;
  logic                    prq_clk   = 1'b0;
  logic                    reg_clk   = 1'b0;
  logic                    scan_clk  = 1'b0;
  logic                    core_rst_n = 1'b0;
  logic                    hif_rst_n  = 1'b0;
  logic                    prq_rst_n  = 1'b0;
  logic                    reg_rst_n  = 1'b0;
  logic [SCAN_CHAINS-1:0]  scan_out;

  logic                    intake_ready;
  logic [1:0]              host_hdr_valid;
  logic [PAIR_W-1:0]       host_hdr;
  logic                    page_req_valid;
  logic [PRQ_MSG_W-1:0]    page_req_msg;
  logic                    page_rsp_ready;
  logic                    csr_ack;
  logic [CSR_DATA_W-1:0]   csr_rdata;

  // idle levels: nothing offered, every receiver ready, no credit returned
  pasid u_dut (
    .core_clk        (core_clk),
    .hif_clk         (hif_clk),
    .prq_clk         (prq_clk),
    .reg_clk         (reg_clk),
    .scan_clk        (scan_clk),
    .core_rst_n      (core_rst_n),
    .hif_rst_n       (hif_rst_n),
    .prq_rst_n       (prq_rst_n),
    .reg_rst_n       (reg_rst_n),
    .scan_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         ('0),
    .scan_out        (scan_out),
    .intake_valid    (1'b0),
    .intake_ready    (intake_ready),
    .intake_desc     ('0),
    .intake_queue    ('0),
    .host_hdr_valid  (host_hdr_valid),
    .host_hdr        (host_hdr),
    .host_credit     (2'b00),
    .host_cpl_valid  (1'b0),
    .host_cpl_tag    ('0),
    .host_cpl_status ('0),
    .host_cpl_data   ('0),
    .page_req_valid  (page_req_valid),
    .page_req_ready  (1'b1),
    .page_req_msg    (page_req_msg),
    .page_rsp_valid  (1'b0),
    .page_rsp_ready  (page_rsp_ready),
    .page_rsp_msg    ('0),
    .csr_req         (1'b0),
    .csr_write       (1'b0),
    .csr_addr        ('0),
    .csr_wdata       ('0),
    .csr_ack         (csr_ack),
    .csr_rdata       (csr_rdata)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // hif_clk rises on every second rising edge of core_clk, in the same time
  // step, as on the chip (integration notes, section 1)
  initial begin
    forever begin
      #444.45;
      core_clk = 1'b1;
      hif_clk  = !hif_clk;
      #444.45;
      core_clk = 1'b0;
    end
  end
  always #1000   prq_clk  = !prq_clk;
  always #2500   reg_clk  = !reg_clk;
  always #5000   scan_clk = !scan_clk;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // A domain's outputs are watched from the eighth falling edge of its clock
  // after its reset was first asserted, and sampled on every falling edge.
  int core_edges;
  int hif_edges;
  int prq_edges;
  int reg_edges;
  int samples [string];
  int unknown [string];
  string outputs [$] = '{"intake_ready", "host_hdr_valid", "page_req_valid",
                         "page_rsp_ready", "csr_ack", "scan_out"};
  int failures;

  function automatic void sample(string name, logic [SCAN_CHAINS-1:0] value);
    samples[name]++;
    if ($isunknown(value)) begin
      if (unknown[name] < 5) begin
        $display("xprop: %s is %b at %0.2f ps", name, value, $realtime);
      end
      unknown[name]++;
    end
  endfunction

  // Each rising edge of hif_clk must come with a rising edge of core_clk in
  // the same time step. The check is made at the next falling core_clk edge,
  // so the order of the two rising edges within their step does not matter.
  realtime core_rose_at = -1.0;
  realtime hif_rose_at  = -1.0;
  realtime hif_checked  = -1.0;
  int      hif_rises;
  int      hif_apart;

  always @(posedge core_clk) core_rose_at = $realtime;
  always @(posedge hif_clk)  hif_rose_at  = $realtime;

  always @(negedge core_clk) begin
    if (hif_rose_at > hif_checked) begin
      hif_rises++;
      if (hif_rose_at != core_rose_at) begin
        if (hif_apart < 5) begin
          $display("xprop: hif_clk rose at %0.2f ps, core_clk last rose at %0.2f ps", hif_rose_at, core_rose_at);
        end
        hif_apart++;
      end
      hif_checked = hif_rose_at;
    end
  end

  always @(negedge core_clk) begin
    core_edges++;
    if (core_edges > 8) begin
      sample("intake_ready", intake_ready);
      sample("scan_out", scan_out);
    end
  end

  always @(negedge hif_clk) begin
    hif_edges++;
    if (hif_edges > 8) sample("host_hdr_valid", host_hdr_valid);
  end

  always @(negedge prq_clk) begin
    prq_edges++;
    if (prq_edges > 8) begin
      sample("page_req_valid", page_req_valid);
      sample("page_rsp_ready", page_rsp_ready);
    end
  end

  always @(negedge reg_clk) begin
    reg_edges++;
    if (reg_edges > 8) sample("csr_ack", csr_ack);
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  initial begin
    foreach (outputs[i]) begin
      samples[outputs[i]] = 0;
      unknown[outputs[i]] = 0;
    end

    // every reset from time 0, released one domain at a time
    repeat (12) @(posedge reg_clk);
    core_rst_n = 1'b1;
    core_cycles(7);
    hif_rst_n = 1'b1;
    core_cycles(5);
    prq_rst_n = 1'b1;
    core_cycles(11);
    reg_rst_n = 1'b1;
    core_cycles(3000);

    // each reset again alone, with the other domains running
    core_rst_n = 1'b0;
    core_cycles(16);
    core_rst_n = 1'b1;
    core_cycles(600);
    hif_rst_n = 1'b0;
    core_cycles(16);
    hif_rst_n = 1'b1;
    core_cycles(600);
    prq_rst_n = 1'b0;
    core_cycles(20);
    prq_rst_n = 1'b1;
    core_cycles(600);
    reg_rst_n = 1'b0;
    core_cycles(50);
    reg_rst_n = 1'b1;
    core_cycles(600);

    $display("%16s %8s %8s", "output", "samples", "unknown");
    foreach (outputs[i]) begin
      $display("%16s %8d %8d", outputs[i], samples[outputs[i]], unknown[outputs[i]]);
      if (samples[outputs[i]] == 0 || unknown[outputs[i]] != 0) failures++;
    end
    $display("%16s %8d %8d", "hif_clk rises", hif_rises, hif_apart);
    if (hif_rises == 0 || hif_apart != 0) begin
      $display("xprop: %0d of %0d hif_clk rises without a core_clk rise", hif_apart, hif_rises);
      failures++;
    end
    if (failures != 0) begin
      $error("XPROP FAIL: %0d checks failed (control outputs unknown or never sampled, clock phase)", failures);
    end else begin
      $display("XPROP PASS");
    end
    $finish;
  end

endmodule
