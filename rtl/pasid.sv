// ============================================================================
// pasid.sv: PASID request generator, top level
// ============================================================================

module pasid
  import pasid_pkg::*;
#(
  parameter int QUEUES = 32,
  localparam int QW    = $clog2(QUEUES)
) (
  // clocks, resets and scan
  input  logic                      core_clk,
  input  logic                      hif_clk,
  input  logic                      prq_clk,
  input  logic                      reg_clk,
  input  logic                      scan_clk,
  input  logic                      core_rst_n,
  input  logic                      hif_rst_n,
  input  logic                      prq_rst_n,
  input  logic                      reg_rst_n,
  input  logic                      scan_mode,
  input  logic                      scan_en,
  input  logic [SCAN_CHAINS-1:0]    scan_in,
  output logic [SCAN_CHAINS-1:0]    scan_out,

  // queue-engine intake
  input  logic                      intake_valid,
  output logic                      intake_ready,
  input  logic [DESC_W-1:0]         intake_desc,
  input  logic [QW-1:0]             intake_queue,

  // host port
  output logic [1:0]                host_hdr_valid,
  output logic [PAIR_W-1:0]         host_hdr,
  input  logic [1:0]                host_credit,
  input  logic                      host_cpl_valid,
  input  logic [CPL_TAG_W-1:0]      host_cpl_tag,
  input  logic [CPL_STATUS_W-1:0]   host_cpl_status,
  input  logic [ENTRY_W-1:0]        host_cpl_data,

  // page-request port
  output logic                      page_req_valid,
  input  logic                      page_req_ready,
  output logic [PRQ_MSG_W-1:0]      page_req_msg,
  input  logic                      page_rsp_valid,
  output logic                      page_rsp_ready,
  input  logic [PRS_MSG_W-1:0]      page_rsp_msg,

  // register port
  input  logic                      csr_req,
  input  logic                      csr_write,
  input  logic [CSR_ADDR_W-1:0]     csr_addr,
  input  logic [CSR_DATA_W-1:0]     csr_wdata,
  output logic                      csr_ack,
  output logic [CSR_DATA_W-1:0]     csr_rdata
);

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  logic core_gclk;
  logic hif_gclk;
  logic prq_gclk;
  logic reg_gclk;
  logic core_rst;
  logic hif_rst;
  logic prq_rst;
  logic reg_rst;
  logic core_open;
  logic hif_open;
  logic prq_open;
  logic reg_open;
  logic hif_in_reset_core;
  logic core_in_reset_hif;
  logic prq_in_reset_core;
  logic core_in_reset_prq;
  logic reg_in_reset_core;
  logic core_in_reset_reg;

  pasid_clkrst u_clkrst (
    .core_clk          (core_clk),
    .hif_clk           (hif_clk),
    .prq_clk           (prq_clk),
    .reg_clk           (reg_clk),
    .scan_clk          (scan_clk),
    .core_rst_n        (core_rst_n),
    .hif_rst_n         (hif_rst_n),
    .prq_rst_n         (prq_rst_n),
    .reg_rst_n         (reg_rst_n),
    .scan_mode         (scan_mode),
    .core_gclk         (core_gclk),
    .hif_gclk          (hif_gclk),
    .prq_gclk          (prq_gclk),
    .reg_gclk          (reg_gclk),
    .core_rst          (core_rst),
    .hif_rst           (hif_rst),
    .prq_rst           (prq_rst),
    .reg_rst           (reg_rst),
    .core_open         (core_open),
    .hif_open          (hif_open),
    .prq_open          (prq_open),
    .reg_open          (reg_open),
    .hif_in_reset_core (hif_in_reset_core),
    .core_in_reset_hif (core_in_reset_hif),
    .prq_in_reset_core (prq_in_reset_core),
    .core_in_reset_prq (core_in_reset_prq),
    .reg_in_reset_core (reg_in_reset_core),
    .core_in_reset_reg (core_in_reset_reg)
  );

  // chains are stitched after placement
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  logic                    cfg_enable;
  logic [ENTRY_W-1:0]      cfg_table_base;
  logic [QUEUES-1:0]       cfg_queue_enable;
  logic [QUEUES-1:0]       cfg_queue_priv;
  logic                    cfg_flush;
  logic                    cfg_inject_arm;
  logic [1:0]              cfg_inject_tag_bits;
  logic [1:0]              cfg_inject_data_bits;
  logic                    inject_done;
  logic                    init_done;
  logic                    flush_busy;
  logic                    ev_hit;
  logic                    ev_miss;
  logic                    ev_fault;
  logic                    ev_replay;
  logic                    ev_ecc_corrected;
  logic                    ev_ecc_detected;
  logic                    ev_rsp_dropped;
  logic                    ev_cpl_dropped;
  logic                    cpl_dropped_hif;
  logic                    cpl_dropped_core;
  logic                    ev_error;
  logic [2:0]              ev_error_cause;
  logic [QW-1:0]           ev_error_queue;
  logic                    ev_emit;
  logic [QW-1:0]           ev_emit_queue;
  logic [PARK_W:0]         park_used;
  logic [FAULT_W:0]        faults_used;
  logic [FETCH_W:0]        fetches_used;

  pasid_csr #(.QUEUES(QUEUES)) u_csr (
    .scan_en              (scan_en),
    .reg_clk              (reg_gclk),
    .reg_rst              (reg_rst),
    .reg_open             (reg_open),
    .core_in_reset_reg    (core_in_reset_reg),
    .core_clk             (core_gclk),
    .core_rst             (core_rst),
    .reg_in_reset_core    (reg_in_reset_core),
    .csr_req              (csr_req),
    .csr_write            (csr_write),
    .csr_addr             (csr_addr),
    .csr_wdata            (csr_wdata),
    .csr_ack              (csr_ack),
    .csr_rdata            (csr_rdata),
    .cfg_enable           (cfg_enable),
    .cfg_table_base       (cfg_table_base),
    .cfg_queue_enable     (cfg_queue_enable),
    .cfg_queue_priv       (cfg_queue_priv),
    .cfg_flush            (cfg_flush),
    .cfg_inject_arm       (cfg_inject_arm),
    .cfg_inject_tag_bits  (cfg_inject_tag_bits),
    .cfg_inject_data_bits (cfg_inject_data_bits),
    .inject_done          (inject_done),
    .init_done            (init_done),
    .flush_busy           (flush_busy),
    .ev_hit               (ev_hit),
    .ev_miss              (ev_miss),
    .ev_fault             (ev_fault),
    .ev_replay            (ev_replay),
    .ev_ecc_corrected     (ev_ecc_corrected),
    .ev_ecc_detected      (ev_ecc_detected),
    .ev_rsp_dropped       (ev_rsp_dropped),
    .ev_cpl_dropped       (ev_cpl_dropped),
    .ev_error             (ev_error),
    .ev_error_cause       (ev_error_cause),
    .ev_error_queue       (ev_error_queue),
    .ev_emit              (ev_emit),
    .ev_emit_queue        (ev_emit_queue),
    .park_used            (park_used),
    .faults_used          (faults_used),
    .fetches_used         (fetches_used)
  );

  // --------------------------------------------------------------------------
  // Intake
  // --------------------------------------------------------------------------

  logic              intake_avail;
  logic              intake_take;
  logic [DESC_W-1:0] intake_rd_desc;
  logic [QW-1:0]     intake_rd_queue;

  pasid_intake #(.QUEUES(QUEUES)) u_intake (
    .scan_en              (scan_en),
    .clk          (core_gclk),
    .rst          (core_rst),
    .open         (core_open && init_done && cfg_enable),
    .intake_valid (intake_valid),
    .intake_ready (intake_ready),
    .intake_desc  (intake_desc),
    .intake_queue (intake_queue),
    .avail        (intake_avail),
    .take         (intake_take),
    .rd_desc      (intake_rd_desc),
    .rd_queue     (intake_rd_queue)
  );

  // --------------------------------------------------------------------------
  // Lookup pipeline
  // --------------------------------------------------------------------------

  logic                replay_valid;
  logic [PARK_W-1:0]   replay_entry;
  logic [QW-1:0]       replay_queue;
  logic                replay_take;
  logic [DESC_W-1:0]   replay_desc;
  logic                replay_link_valid;
  logic [PARK_W-1:0]   replay_link_next;
  logic                fill_valid;
  logic                fill_ready;
  logic [HANDLE_W-1:0] fill_handle;
  logic [ENTRY_W-1:0]  fill_entry;
  logic                fill_error;
  logic [FETCH_W-1:0]  fill_index;
  logic [FETCHES-1:0]  fill_held;
  logic                fill_deferred;
  logic                fill_defer;
  logic [FETCH_W-1:0]  fill_defer_index;
  logic [FETCHES-1:0]  held_way_empty;
  logic                rsp_valid;
  logic                rsp_ready;
  logic [HANDLE_W-1:0] rsp_handle;
  logic [FAULT_W-1:0]  rsp_index;
  logic                rsp_failed;
  logic                park_can_reserve;
  logic                park_reserve;
  logic                outq_can_reserve;
  logic                outq_reserve;

  logic                dec_valid;
  op_e                 dec_op;
  logic [DESC_W-1:0]   dec_desc;
  logic [QW-1:0]       dec_queue;
  logic [PARK_W-1:0]   dec_entry;
  logic                dec_link_valid;
  logic [PARK_W-1:0]   dec_link_next;
  logic                dec_hit;
  logic [WAY_W-1:0]    dec_way;
  context_t            dec_context;
  logic [19:0]         dec_match_pasid;
  logic                dec_conflict;
  logic                dec_ecc_detected;
  logic                dec_fill_error;
  logic [FETCH_W-1:0]  dec_fill_index;
  logic [FAULT_W-1:0]  dec_rsp_index;
  logic                dec_rsp_failed;
  logic                dec_wrote;

  pasid_lookup #(.QUEUES(QUEUES)) u_lookup (
    .scan_en              (scan_en),
    .clk                  (core_gclk),
    .rst                  (core_rst),
    .cfg_flush            (cfg_flush),
    .cfg_inject_arm       (cfg_inject_arm),
    .cfg_inject_tag_bits  (cfg_inject_tag_bits),
    .cfg_inject_data_bits (cfg_inject_data_bits),
    .inject_done          (inject_done),
    .init_done            (init_done),
    .flush_busy           (flush_busy),
    .intake_avail         (intake_avail),
    .intake_take          (intake_take),
    .intake_desc          (intake_rd_desc),
    .intake_queue         (intake_rd_queue),
    .replay_valid         (replay_valid),
    .replay_entry         (replay_entry),
    .replay_queue         (replay_queue),
    .replay_take          (replay_take),
    .replay_desc          (replay_desc),
    .replay_link_valid    (replay_link_valid),
    .replay_link_next     (replay_link_next),
    .fill_valid           (fill_valid),
    .fill_ready           (fill_ready),
    .fill_handle          (fill_handle),
    .fill_entry           (fill_entry),
    .fill_error           (fill_error),
    .fill_index           (fill_index),
    .fill_held            (fill_held),
    .fill_deferred        (fill_deferred),
    .fill_defer           (fill_defer),
    .fill_defer_index     (fill_defer_index),
    .held_way_empty        (held_way_empty),
    .rsp_valid            (rsp_valid),
    .rsp_ready            (rsp_ready),
    .rsp_handle           (rsp_handle),
    .rsp_index            (rsp_index),
    .rsp_failed           (rsp_failed),
    .park_can_reserve     (park_can_reserve),
    .park_reserve         (park_reserve),
    .outq_can_reserve     (outq_can_reserve),
    .outq_reserve         (outq_reserve),
    .ev_hit               (ev_hit),
    .ev_ecc_corrected     (ev_ecc_corrected),
    .ev_ecc_detected      (ev_ecc_detected),
    .dec_valid            (dec_valid),
    .dec_op               (dec_op),
    .dec_desc             (dec_desc),
    .dec_queue            (dec_queue),
    .dec_entry            (dec_entry),
    .dec_link_valid       (dec_link_valid),
    .dec_link_next        (dec_link_next),
    .dec_hit              (dec_hit),
    .dec_way              (dec_way),
    .dec_context          (dec_context),
    .dec_match_pasid      (dec_match_pasid),
    .dec_conflict         (dec_conflict),
    .dec_ecc_detected     (dec_ecc_detected),
    .dec_fill_error       (dec_fill_error),
    .dec_fill_index       (dec_fill_index),
    .dec_rsp_index        (dec_rsp_index),
    .dec_rsp_failed       (dec_rsp_failed),
    .dec_wrote            (dec_wrote)
  );

  // --------------------------------------------------------------------------
  // Ordering engine: decision, park buffer, fault unit, miss handler
  // --------------------------------------------------------------------------

  logic                emit_valid;
  logic [DESC_W-1:0]   emit_desc;
  logic [QW-1:0]       emit_queue;
  context_t            emit_context;
  logic                outq_release;
  logic                fetch_valid;
  logic                fetch_ready;
  logic [HDR_W-1:0]    fetch_header;
  logic                cpl_valid;
  logic [CPL_TAG_W-1:0] cpl_tag;
  logic [CPL_STATUS_W-1:0] cpl_status;
  logic [ENTRY_W-1:0]  cpl_data;
  logic                prq_req_valid;
  logic                prq_req_ready;
  logic [PRQ_MSG_W-1:0] prq_req_msg;
  logic                prq_rsp_valid;
  logic                prq_rsp_ready;
  logic [PRS_MSG_W-1:0] prq_rsp_msg;

  pasid_order #(.QUEUES(QUEUES)) u_order (
    .scan_en              (scan_en),
    .clk               (core_gclk),
    .rst               (core_rst),
    .cfg_table_base    (cfg_table_base),
    .cfg_flush         (cfg_flush),
    .cfg_queue_enable  (cfg_queue_enable),
    .cfg_queue_priv    (cfg_queue_priv),
    .hif_in_reset      (hif_in_reset_core),
    .prq_in_reset      (prq_in_reset_core),
    .dec_valid         (dec_valid),
    .dec_op            (dec_op),
    .dec_desc          (dec_desc),
    .dec_queue         (dec_queue),
    .dec_entry         (dec_entry),
    .dec_link_valid    (dec_link_valid),
    .dec_link_next     (dec_link_next),
    .dec_hit           (dec_hit),
    .dec_way           (dec_way),
    .dec_context       (dec_context),
    .dec_match_pasid   (dec_match_pasid),
    .dec_conflict      (dec_conflict),
    .dec_ecc_detected  (dec_ecc_detected),
    .dec_fill_error    (dec_fill_error),
    .dec_fill_index    (dec_fill_index),
    .dec_rsp_index     (dec_rsp_index),
    .dec_rsp_failed    (dec_rsp_failed),
    .dec_wrote         (dec_wrote),
    .flush_busy        (flush_busy),
    .replay_valid      (replay_valid),
    .replay_entry      (replay_entry),
    .replay_queue      (replay_queue),
    .replay_take       (replay_take),
    .replay_desc       (replay_desc),
    .replay_link_valid (replay_link_valid),
    .replay_link_next  (replay_link_next),
    .park_can_reserve  (park_can_reserve),
    .park_reserve      (park_reserve),
    .fill_valid        (fill_valid),
    .fill_ready        (fill_ready),
    .fill_handle       (fill_handle),
    .fill_entry        (fill_entry),
    .fill_error        (fill_error),
    .fill_index        (fill_index),
    .fill_held         (fill_held),
    .fill_deferred     (fill_deferred),
    .fill_defer        (fill_defer),
    .fill_defer_index  (fill_defer_index),
    .held_way_empty     (held_way_empty),
    .rsp_valid         (rsp_valid),
    .rsp_ready         (rsp_ready),
    .rsp_handle        (rsp_handle),
    .rsp_index         (rsp_index),
    .rsp_failed        (rsp_failed),
    .emit_valid        (emit_valid),
    .emit_desc         (emit_desc),
    .emit_queue        (emit_queue),
    .emit_context      (emit_context),
    .outq_release      (outq_release),
    .fetch_valid       (fetch_valid),
    .fetch_ready       (fetch_ready),
    .fetch_header      (fetch_header),
    .cpl_valid         (cpl_valid),
    .cpl_tag           (cpl_tag),
    .cpl_status        (cpl_status),
    .cpl_data          (cpl_data),
    .prq_req_valid     (prq_req_valid),
    .prq_req_ready     (prq_req_ready),
    .prq_req_msg       (prq_req_msg),
    .prq_rsp_valid     (prq_rsp_valid),
    .prq_rsp_ready     (prq_rsp_ready),
    .prq_rsp_msg       (prq_rsp_msg),
    .ev_miss           (ev_miss),
    .ev_cpl_dropped    (cpl_dropped_core),
    .ev_fault          (ev_fault),
    .ev_replay         (ev_replay),
    .ev_rsp_dropped    (ev_rsp_dropped),
    .ev_error          (ev_error),
    .ev_error_cause    (ev_error_cause),
    .ev_error_queue    (ev_error_queue),
    .park_used         (park_used),
    .faults_used       (faults_used),
    .fetches_used      (fetches_used)
  );

  assign ev_emit        = emit_valid;
  assign ev_cpl_dropped = cpl_dropped_hif || cpl_dropped_core;
  assign ev_emit_queue  = emit_queue;

  // --------------------------------------------------------------------------
  // Request generator and host interface
  // --------------------------------------------------------------------------

  logic              pair_load;
  logic [1:0]        pair_valid;
  logic [PAIR_W-1:0] pair_hdr;
  logic [2:0]        credit_avail;
  logic [1:0]        credit_take;

  pasid_reqgen #(.QUEUES(QUEUES)) u_reqgen (
    .scan_en              (scan_en),
    .clk              (core_gclk),
    .rst              (core_rst),
    .emit_valid       (emit_valid),
    .emit_desc        (emit_desc),
    .emit_queue       (emit_queue),
    .emit_context     (emit_context),
    .outq_can_reserve (outq_can_reserve),
    .outq_reserve     (outq_reserve),
    .outq_release     (outq_release),
    .fetch_valid      (fetch_valid),
    .fetch_ready      (fetch_ready),
    .fetch_header     (fetch_header),
    .hif_in_reset     (hif_in_reset_core),
    .pair_load        (pair_load),
    .credit_avail     (credit_avail),
    .credit_take      (credit_take),
    .pair_valid       (pair_valid),
    .pair_hdr         (pair_hdr)
  );

  pasid_host_if u_host_if (
    .scan_en              (scan_en),
    .core_clk          (core_gclk),
    .core_rst          (core_rst),
    .hif_clk           (hif_gclk),
    .hif_rst           (hif_rst),
    .hif_open          (hif_open),
    .core_in_reset_hif (core_in_reset_hif),
    .pair_load         (pair_load),
    .pair_valid        (pair_valid),
    .pair_hdr          (pair_hdr),
    .credit_avail      (credit_avail),
    .credit_take       (credit_take),
    .cpl_valid         (cpl_valid),
    .cpl_tag           (cpl_tag),
    .cpl_status        (cpl_status),
    .cpl_data          (cpl_data),
    .ev_cpl_dropped    (cpl_dropped_hif),
    .host_hdr_valid    (host_hdr_valid),
    .host_hdr          (host_hdr),
    .host_credit       (host_credit),
    .host_cpl_valid    (host_cpl_valid),
    .host_cpl_tag      (host_cpl_tag),
    .host_cpl_status   (host_cpl_status),
    .host_cpl_data     (host_cpl_data)
  );

  // --------------------------------------------------------------------------
  // Page-request crossing
  // --------------------------------------------------------------------------

  pasid_prq_cdc u_prq_cdc (
    .core_clk          (core_gclk),
    .core_rst          (core_rst),
    .prq_clk           (prq_gclk),
    .prq_rst           (prq_rst),
    .prq_open          (prq_open),
    .core_in_reset_prq (core_in_reset_prq),
    .prq_in_reset_core (prq_in_reset_core),
    .req_valid         (prq_req_valid),
    .req_ready         (prq_req_ready),
    .req_msg           (prq_req_msg),
    .rsp_valid         (prq_rsp_valid),
    .rsp_ready         (prq_rsp_ready),
    .rsp_msg           (prq_rsp_msg),
    .page_req_valid    (page_req_valid),
    .page_req_ready    (page_req_ready),
    .page_req_msg      (page_req_msg),
    .page_rsp_valid    (page_rsp_valid),
    .page_rsp_ready    (page_rsp_ready),
    .page_rsp_msg      (page_rsp_msg)
  );

endmodule
