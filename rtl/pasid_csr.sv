// ============================================================================
// pasid_csr.sv: register port handshake and register file
// ============================================================================

module pasid_csr
  import pasid_pkg::*;
#(
  parameter int QUEUES = 64,
  localparam int QW    = $clog2(QUEUES)
) (
  input  logic                  scan_en,
  input  logic                  reg_clk,
  input  logic                  reg_rst,
  input  logic                  reg_open,
  input  logic                  core_in_reset_reg,
  input  logic                  core_clk,
  input  logic                  core_rst,
  input  logic                  reg_in_reset_core,
  input  logic                  csr_req,
  input  logic                  csr_write,
  // byte address bits [1:0] are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [CSR_ADDR_W-1:0] csr_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [CSR_DATA_W-1:0] csr_wdata,
  output logic                  csr_ack,
  output logic [CSR_DATA_W-1:0] csr_rdata,
  output logic                  cfg_enable,
  output logic [ENTRY_W-1:0]    cfg_table_base,
  output logic [QUEUES-1:0]     cfg_queue_enable,
  output logic [QUEUES-1:0]     cfg_queue_priv,
  output logic                  cfg_flush,
  output logic                  cfg_inject_arm,
  output logic [1:0]            cfg_inject_tag_bits,
  output logic [1:0]            cfg_inject_data_bits,
  input  logic                  inject_done,
  input  logic                  init_done,
  input  logic                  flush_busy,
  input  logic                  ev_hit,
  input  logic                  ev_miss,
  input  logic                  ev_fault,
  input  logic                  ev_replay,
  input  logic                  ev_ecc_corrected,
  input  logic                  ev_ecc_detected,
  input  logic                  ev_rsp_dropped,
  input  logic                  ev_cpl_dropped,
  input  logic                  ev_error,
  input  logic [2:0]            ev_error_cause,
  input  logic [QW-1:0]         ev_error_queue,
  input  logic                  ev_emit,
  input  logic [QW-1:0]         ev_emit_queue,
  input  logic [PARK_W:0]       park_used,
  input  logic [FAULT_W:0]      faults_used,
  input  logic [FETCH_W:0]      fetches_used
);

  localparam logic [31:0] ID_VALUE = 32'h5A51_0001;
  localparam int          COUNTERS = 8;

  // --------------------------------------------------------------------------
  // Register port, reg domain
  // --------------------------------------------------------------------------

  // The host holds write, address and data while csr_req is high, so core
  // samples them directly once the synchronized request has risen. After a
  // reset of either side the request is raised again only once the other
  // half has fallen, so an access is neither lost nor repeated.
  logic                  host_req;
  logic                  request;
  logic                  done;
  logic                  ack_reg;
  logic                  ack_core;
  logic [CSR_DATA_W-1:0] rdata_core;

  assign host_req = csr_req && reg_open;

  pasid_sync #(.RESET(1'b1)) u_ack_sync (
    .clk (reg_clk),
    .rst (reg_rst),
    .d   (ack_core),
    .q   (ack_reg)
  );

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      request   <= 1'b0;
      done      <= 1'b0;
      csr_rdata <= '0;
    end else begin
      request <= host_req && !core_in_reset_reg && (request || (!ack_reg && !done));
      done    <= host_req && (done || (request && ack_reg && !core_in_reset_reg));
      if (request && ack_reg && !done) begin
        csr_rdata <= rdata_core;
      end
    end
  end

  assign csr_ack = done && reg_open;

  // --------------------------------------------------------------------------
  // Access, core domain
  // --------------------------------------------------------------------------

  logic                  request_core;
  logic                  request_seen;
  logic                  start;
  logic                  busy;
  logic                  hold_write;
  logic [CSR_ADDR_W-1:2] hold_addr;
  logic [CSR_DATA_W-1:0] hold_wdata;

  pasid_sync #(.RESET(1'b1)) u_request_sync (
    .clk (core_clk),
    .rst (core_rst),
    .d   (request),
    .q   (request_core)
  );

  assign start = request_core && !request_seen && !ack_core && !busy && !reg_in_reset_core;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      request_seen <= 1'b1;
      busy         <= 1'b0;
      ack_core     <= 1'b0;
    end else begin
      request_seen <= request_core;
      busy         <= start;
      ack_core     <= !reg_in_reset_core && (busy || (ack_core && request_core));
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      hold_write <= 1'b0;
      hold_addr  <= '0;
      hold_wdata <= '0;
    end else if (start) begin
      hold_write <= csr_write;
      hold_addr  <= csr_addr[CSR_ADDR_W-1:2];
      hold_wdata <= csr_wdata;
    end
  end

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------

  logic       global_space;
  logic [3:0] global_index;
  logic [7:0] queue_index;
  logic       queue_space;
  logic       config_space;
  logic       emitted_space;
  logic       write_strobe;

  assign global_space  = hold_addr[11:6] == '0;
  assign global_index  = hold_addr[5:2];
  assign queue_index   = hold_addr[9:2];
  assign queue_space   = queue_index < 8'(QUEUES);
  assign config_space  = queue_space && hold_addr[11:10] == 2'b01;
  assign emitted_space = queue_space && hold_addr[11:10] == 2'b10;
  assign write_strobe  = busy && hold_write;

  function automatic logic global_write(input logic [3:0] index);
    return write_strobe && global_space && global_index == index;
  endfunction

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      cfg_enable           <= 1'b1;
      cfg_flush            <= 1'b0;
      cfg_table_base       <= '0;
      cfg_inject_arm       <= 1'b0;
      cfg_inject_tag_bits  <= 2'd0;
      cfg_inject_data_bits <= 2'd0;
    end else begin
      cfg_flush <= global_write(4'd1) && hold_wdata[1];
      if (global_write(4'd1)) begin
        cfg_enable <= hold_wdata[0];
      end
      if (global_write(4'd3)) begin
        cfg_table_base[31:3] <= hold_wdata[31:3];
      end
      if (global_write(4'd4)) begin
        cfg_table_base[63:32] <= hold_wdata;
      end
      if (global_write(4'd5)) begin
        cfg_inject_tag_bits  <= hold_wdata[1:0];
        cfg_inject_data_bits <= hold_wdata[3:2];
        cfg_inject_arm       <= hold_wdata[8];
      end else if (inject_done) begin
        cfg_inject_arm <= 1'b0;
      end
    end
  end

  for (genvar q = 0; q < QUEUES; q++) begin : g_config
    always_ff @(posedge core_clk) begin
      if (core_rst) begin
        cfg_queue_enable[q] <= 1'b1;
        cfg_queue_priv[q]   <= 1'b0;
      end else if (write_strobe && config_space && queue_index == 8'(q)) begin
        cfg_queue_enable[q] <= hold_wdata[0];
        cfg_queue_priv[q]   <= hold_wdata[1];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Event counters
  // --------------------------------------------------------------------------

  logic [COUNTERS-1:0] counter_event;
  logic [COUNTERS-1:0] counter_clear;
  logic [31:0]         counter [COUNTERS];

  assign counter_event = {ev_cpl_dropped, ev_rsp_dropped, ev_replay, ev_fault,
                          ev_miss, ev_hit, ev_ecc_detected, ev_ecc_corrected};
  assign counter_clear = {global_write(4'd14), global_write(4'd13), global_write(4'd12),
                          global_write(4'd11), global_write(4'd10), global_write(4'd9),
                          global_write(4'd7), global_write(4'd6)};

  // Counters stop at all ones. An event in the cycle of a clear is kept,
  // so the counter then reads 1.
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    always_ff @(posedge core_clk) begin
      if (core_rst) begin
        counter[i] <= '0;
      end else if (counter_clear[i]) begin
        counter[i] <= 32'(counter_event[i]);
      end else if (counter_event[i] && counter[i] != '1) begin
        counter[i] <= counter[i] + 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Error event
  // --------------------------------------------------------------------------

  logic        error_valid;
  logic [6:0]  error_queue;
  logic [2:0]  error_cause;
  logic [14:0] error_count;
  logic        error_clear;
  logic        error_keep;

  assign error_clear = global_write(4'd8) && hold_wdata[31];
  assign error_keep  = error_valid && !error_clear;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      error_valid <= 1'b0;
      error_queue <= '0;
      error_cause <= '0;
      error_count <= '0;
    end else begin
      error_valid <= error_keep || ev_error;
      if (ev_error && !error_keep) begin
        error_queue <= 7'(ev_error_queue);
        error_cause <= ev_error_cause;
      end else if (error_clear) begin
        error_queue <= '0;
        error_cause <= '0;
      end
      if (error_clear) begin
        error_count <= 15'(ev_error);
      end else if (ev_error && error_count != '1) begin
        error_count <= error_count + 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Emitted headers per queue
  // --------------------------------------------------------------------------

  // At most one header is emitted in a cycle, so the queues share one
  // incrementer and each counter has its own clock gate.
  logic [31:0] emitted [QUEUES];
  logic [31:0] emitted_now;
  logic [31:0] emitted_next;

  assign emitted_now  = emitted[ev_emit_queue];
  assign emitted_next = emitted_now + 32'(emitted_now != '1);

  for (genvar q = 0; q < QUEUES; q++) begin : g_emitted
    logic        hit;
    logic        clear;
    logic        gclk;
    logic [31:0] count;

    assign hit   = ev_emit && ev_emit_queue == QW'(q);
    assign clear = write_strobe && emitted_space && queue_index == 8'(q);

    pasid_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (hit || clear || core_rst),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk) begin
      if (core_rst) begin
        count <= '0;
      end else if (clear) begin
        count <= 32'(hit);
      end else begin
        count <= emitted_next;
      end
    end

    assign emitted[q] = count;
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic [31:0] global_data;
  logic [31:0] status;

  assign status = {10'd0, fetches_used, faults_used, park_used, flush_busy, init_done};

  always_comb begin
    case (global_index)
      4'd0:    global_data = ID_VALUE;
      4'd1:    global_data = {31'd0, cfg_enable};
      4'd2:    global_data = status;
      4'd3:    global_data = {cfg_table_base[31:3], 3'd0};
      4'd4:    global_data = cfg_table_base[63:32];
      4'd5:    global_data = {23'd0, cfg_inject_arm, 4'd0, cfg_inject_data_bits, cfg_inject_tag_bits};
      4'd6:    global_data = counter[0];
      4'd7:    global_data = counter[1];
      4'd8:    global_data = {error_valid, error_count, 5'd0, error_cause, 1'b0, error_queue};
      4'd9:    global_data = counter[2];
      4'd10:   global_data = counter[3];
      4'd11:   global_data = counter[4];
      4'd12:   global_data = counter[5];
      4'd13:   global_data = counter[6];
      4'd14:   global_data = counter[7];
      default: global_data = '0;
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      rdata_core <= '0;
    end else if (busy) begin
      if (global_space) begin
        rdata_core <= global_data;
      end else if (config_space) begin
        rdata_core <= {30'd0, cfg_queue_priv[queue_index[QW-1:0]], cfg_queue_enable[queue_index[QW-1:0]]};
      end else if (emitted_space) begin
        rdata_core <= emitted[queue_index[QW-1:0]];
      end else begin
        rdata_core <= '0;
      end
    end
  end

endmodule
