// ============================================================================
// pasid_host_if.sv: host port registers, credits and completions
// ============================================================================

module pasid_host_if
  import pasid_pkg::*;
(
  input  logic                    scan_en,
  input  logic                    core_clk,
  input  logic                    core_rst,
  input  logic                    hif_clk,
  input  logic                    hif_rst,
  input  logic                    hif_open,
  input  logic                    core_in_reset_hif,
  output logic                    pair_load,
  input  logic [1:0]              pair_valid,
  input  logic [PAIR_W-1:0]       pair_hdr,
  output logic [2:0]              credit_avail,
  input  logic [1:0]              credit_take,
  output logic                    cpl_valid,
  output logic [CPL_TAG_W-1:0]    cpl_tag,
  output logic [CPL_STATUS_W-1:0] cpl_status,
  output logic [ENTRY_W-1:0]      cpl_data,
  output logic                    ev_cpl_dropped,
  output logic [1:0]              host_hdr_valid,
  output logic [PAIR_W-1:0]       host_hdr,
  input  logic [1:0]              host_credit,
  input  logic                    host_cpl_valid,
  input  logic [CPL_TAG_W-1:0]    host_cpl_tag,
  input  logic [CPL_STATUS_W-1:0] host_cpl_status,
  input  logic [ENTRY_W-1:0]      host_cpl_data
);

  localparam int CREDIT_W = 6;
  localparam int FLIGHT_W = 4;

  // --------------------------------------------------------------------------
  // Phase of the hif edge, seen in core
  // --------------------------------------------------------------------------

  // The hif toggle changes on every hif edge. The core register that follows
  // it differs from it only in the core cycle that ends between two hif
  // edges, and pair_load is high in exactly that cycle.
  logic phase_toggle;
  logic phase_seen;

  always_ff @(posedge hif_clk) begin
    if (hif_rst) begin
      phase_toggle <= 1'b0;
    end else begin
      phase_toggle <= !phase_toggle;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      phase_seen <= 1'b0;
      pair_load  <= 1'b0;
    end else begin
      phase_seen <= phase_toggle;
      pair_load  <= phase_toggle == phase_seen;
    end
  end

  // --------------------------------------------------------------------------
  // Host header registers
  // --------------------------------------------------------------------------

  logic [1:0] host_valid;
  logic       host_clk;

  pasid_clock_gate u_host_gate (
    .clk         (hif_clk),
    .enable      (pair_valid != 2'b00 || hif_rst),
    .test_enable (scan_en),
    .gclk        (host_clk)
  );

  always_ff @(posedge host_clk) begin
    if (hif_rst) begin
      host_hdr <= '0;
    end else begin
      host_hdr <= pair_hdr;
    end
  end

  // A pair loaded while the core reset reaches its tree is not sent: the
  // core's port gate, seen here, closes the header valids first.
  always_ff @(posedge hif_clk) begin
    if (hif_rst) begin
      host_valid <= 2'b00;
    end else begin
      host_valid <= pair_valid & {2{!core_in_reset_hif}};
    end
  end

  assign host_hdr_valid = host_valid & {2{hif_open}};

  // --------------------------------------------------------------------------
  // Credits
  // --------------------------------------------------------------------------

  logic [1:0]          credit_in;
  logic [CREDIT_W-1:0] credit_count;
  logic [CREDIT_W:0]   credit_sum;
  logic [CREDIT_W-1:0] credit_next;
  logic                drain;

  // a pair dropped at a core reset spends no credit
  logic [1:0] credit_spent;

  assign credit_spent = core_in_reset_hif ? 2'd0 : credit_take;
  assign credit_sum  = (CREDIT_W+1)'(credit_count) + (CREDIT_W+1)'(credit_in[0]) + (CREDIT_W+1)'(credit_in[1]);
  assign credit_next = credit_sum[CREDIT_W] ? '1 : credit_sum[CREDIT_W-1:0] - CREDIT_W'(credit_spent);

  logic [2:0] credit_held;

  always_ff @(posedge hif_clk) begin
    if (hif_rst) begin
      credit_in    <= 2'b00;
      credit_count <= '0;
      credit_held  <= 3'd0;
    end else begin
      credit_in    <= host_credit & {2{hif_open}};
      credit_count <= credit_next;
      if (drain || core_in_reset_hif) begin
        credit_held <= 3'd0;
      end else if (credit_next > CREDIT_W'(7)) begin
        credit_held <= 3'd7;
      end else begin
        credit_held <= credit_next[2:0];
      end
    end
  end

  // The gate closes the credits on the first hif edge of a reset, before the
  // core edge that could load another pair.
  assign credit_avail = credit_held & {3{hif_open}};

  // --------------------------------------------------------------------------
  // Fetches in flight and completions
  // --------------------------------------------------------------------------

  // After a core reset the tags of the fetches in flight mean nothing to the
  // new core state, so their completions are dropped until none is left, and
  // no header is sent before then.
  logic                cpl_arrive;
  logic                drop_now;
  logic [1:0]          fetch_sent;
  logic [FLIGHT_W-1:0] in_flight;
  logic                cpl_hold;
  logic                drop_hold;
  logic                cpl_clk;

  assign cpl_arrive = host_cpl_valid && hif_open;
  assign drop_now   = drain || core_in_reset_hif;
  assign fetch_sent = host_hdr_valid & {host_hdr[HDR_W+H_KIND], host_hdr[H_KIND]};

  always_ff @(posedge hif_clk) begin
    if (hif_rst) begin
      in_flight <= '0;
      drain     <= 1'b0;
      cpl_hold  <= 1'b0;
      drop_hold <= 1'b0;
    end else begin
      in_flight <= in_flight + FLIGHT_W'(fetch_sent[0]) + FLIGHT_W'(fetch_sent[1])
                 - FLIGHT_W'(cpl_arrive && in_flight != '0);
      drain     <= core_in_reset_hif || (drain && in_flight != '0);
      cpl_hold  <= cpl_arrive && !drop_now;
      drop_hold <= cpl_arrive && drop_now;
    end
  end

  pasid_clock_gate u_cpl_gate (
    .clk         (hif_clk),
    .enable      (host_cpl_valid || hif_rst),
    .test_enable (scan_en),
    .gclk        (cpl_clk)
  );

  always_ff @(posedge cpl_clk) begin
    if (hif_rst) begin
      cpl_tag    <= '0;
      cpl_status <= '0;
      cpl_data   <= '0;
    end else begin
      cpl_tag    <= host_cpl_tag;
      cpl_status <= host_cpl_status;
      cpl_data   <= host_cpl_data;
    end
  end

  // core samples each hif cycle once, on the pair_load phase
  assign cpl_valid      = cpl_hold && pair_load;
  assign ev_cpl_dropped = drop_hold && pair_load;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // Checks start once this unit has been reset: in a two-state run the
  // reset tree starts at a random value, and so does every register here.
  logic checks_on = 1'b0;

  always_ff @(posedge hif_clk) begin
    if (hif_rst) begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge hif_clk) begin
    if (!hif_rst && checks_on) begin
      a_credit_per_header: assert (credit_sum[CREDIT_W] || credit_sum[CREDIT_W-1:0] >= CREDIT_W'(credit_spent));
    end
  end

endmodule
