// ============================================================================
// pasid_prq_cdc.sv: page-request crossing between core and prq
// ============================================================================

module pasid_prq_cdc
  import pasid_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_rst,
  input  logic                 prq_clk,
  input  logic                 prq_rst,
  input  logic                 prq_open,
  input  logic                 core_in_reset_prq,
  input  logic                 prq_in_reset_core,
  input  logic                 req_valid,
  output logic                 req_ready,
  input  logic [PRQ_MSG_W-1:0] req_msg,
  output logic                 rsp_valid,
  input  logic                 rsp_ready,
  output logic [PRS_MSG_W-1:0] rsp_msg,
  output logic                 page_req_valid,
  input  logic                 page_req_ready,
  output logic [PRQ_MSG_W-1:0] page_req_msg,
  input  logic                 page_rsp_valid,
  output logic                 page_rsp_ready,
  input  logic [PRS_MSG_W-1:0] page_rsp_msg
);

  // --------------------------------------------------------------------------
  // Restart handshake
  // --------------------------------------------------------------------------

  // core raises link_request only after it has seen link_ack low, and prq
  // raises link_ack only after it has seen link_request low since its own
  // last ack. Either reset drops one half, so both sides hold their pointers
  // at zero until the handshake has completed again. The synchronizers reset
  // to one so that a reset side never takes a stale low or high for a new one.
  logic link_request;
  logic link_ack;
  logic ack_core;
  logic request_prq;
  logic armed;
  logic core_run;

  pasid_sync #(.RESET(1'b1)) u_ack_sync (
    .clk (core_clk),
    .rst (core_rst),
    .d   (link_ack),
    .q   (ack_core)
  );

  always_ff @(posedge core_clk) begin
    if (core_rst || prq_in_reset_core) begin
      link_request <= 1'b0;
      core_run     <= 1'b0;
    end else begin
      link_request <= link_request || !ack_core;
      core_run     <= link_request && ack_core;
    end
  end

  pasid_sync #(.RESET(1'b1)) u_request_sync (
    .clk (prq_clk),
    .rst (prq_rst),
    .d   (link_request),
    .q   (request_prq)
  );

  always_ff @(posedge prq_clk) begin
    if (prq_rst) begin
      armed    <= 1'b0;
      link_ack <= 1'b0;
    end else begin
      armed    <= !request_prq || (armed && !link_ack);
      link_ack <= request_prq && !core_in_reset_prq && (link_ack || armed);
    end
  end

  // --------------------------------------------------------------------------
  // Page requests, core to prq
  // --------------------------------------------------------------------------

  logic core_hold;
  logic prq_hold;
  logic req_out_valid;
  logic rsp_in_ready;

  assign core_hold = core_rst || !core_run;
  assign prq_hold  = prq_rst || !link_ack;

  pasid_prq_cdc_queue #(.WORDS(2)) u_request_queue (
    .write_clk  (core_clk),
    .write_hold (core_hold),
    .push_valid (req_valid),
    .push_ready (req_ready),
    .push_data  (req_msg),
    .read_clk   (prq_clk),
    .read_hold  (prq_hold),
    .pop_valid  (req_out_valid),
    .pop_ready  (page_req_ready && prq_open),
    .pop_data   (page_req_msg)
  );

  assign page_req_valid = req_out_valid && prq_open;

  // --------------------------------------------------------------------------
  // Page responses, prq to core
  // --------------------------------------------------------------------------

  pasid_prq_cdc_queue #(.WORDS(1)) u_response_queue (
    .write_clk  (prq_clk),
    .write_hold (prq_hold),
    .push_valid (page_rsp_valid && prq_open),
    .push_ready (rsp_in_ready),
    .push_data  (page_rsp_msg),
    .read_clk   (core_clk),
    .read_hold  (core_hold),
    .pop_valid  (rsp_valid),
    .pop_ready  (rsp_ready),
    .pop_data   (rsp_msg)
  );

  assign page_rsp_ready = rsp_in_ready && prq_open;

endmodule
