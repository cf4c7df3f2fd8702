// ============================================================================
// pasid_order.sv: ordering engine, decision with park, fault and miss
// ============================================================================

module pasid_order
  import pasid_pkg::*;
#(
  parameter  int QUEUES = 64,
  localparam int QW     = $clog2(QUEUES)
) (
  input  logic                    scan_en,
  input  logic                    clk,
  input  logic                    rst,
  input  logic [ENTRY_W-1:0]      cfg_table_base,
  input  logic                    cfg_flush,
  input  logic [QUEUES-1:0]       cfg_queue_enable,
  input  logic [QUEUES-1:0]       cfg_queue_priv,
  input  logic                    hif_in_reset,
  input  logic                    prq_in_reset,

  // decision stage
  input  logic                    dec_valid,
  input  op_e                     dec_op,
  input  logic [DESC_W-1:0]       dec_desc,
  input  logic [QW-1:0]           dec_queue,
  input  logic [PARK_W-1:0]       dec_entry,
  input  logic                    dec_link_valid,
  input  logic [PARK_W-1:0]       dec_link_next,
  input  logic                    dec_hit,
  input  logic [WAY_W-1:0]        dec_way,
  input  context_t                dec_context,
  input  logic [19:0]             dec_match_pasid,
  input  logic                    dec_conflict,
  input  logic                    dec_ecc_detected,
  input  logic                    dec_fill_error,
  input  logic [FETCH_W-1:0]      dec_fill_index,
  input  logic [FAULT_W-1:0]      dec_rsp_index,
  input  logic                    dec_rsp_failed,
  input  logic                    dec_wrote,
  input  logic                    flush_busy,

  // replay read port
  output logic                    replay_valid,
  output logic [PARK_W-1:0]       replay_entry,
  output logic [QW-1:0]           replay_queue,
  input  logic                    replay_take,
  output logic [DESC_W-1:0]       replay_desc,
  output logic                    replay_link_valid,
  output logic [PARK_W-1:0]       replay_link_next,

  // admission
  output logic                    park_can_reserve,
  input  logic                    park_reserve,

  // fill and response operations
  output logic                    fill_valid,
  input  logic                    fill_ready,
  output logic [HANDLE_W-1:0]     fill_handle,
  output logic [ENTRY_W-1:0]      fill_entry,
  output logic                    fill_error,
  output logic [FETCH_W-1:0]      fill_index,
  output logic [FETCHES-1:0]      fill_held,
  output logic                    fill_deferred,
  input  logic                    fill_defer,
  input  logic [FETCH_W-1:0]      fill_defer_index,
  input  logic [FETCHES-1:0]      held_way_empty,
  output logic                    rsp_valid,
  input  logic                    rsp_ready,
  output logic [HANDLE_W-1:0]     rsp_handle,
  output logic [FAULT_W-1:0]      rsp_index,
  output logic                    rsp_failed,

  // request generator
  output logic                    emit_valid,
  output logic [DESC_W-1:0]       emit_desc,
  output logic [QW-1:0]           emit_queue,
  output context_t                emit_context,
  output logic                    outq_release,
  output logic                    fetch_valid,
  input  logic                    fetch_ready,
  output logic [HDR_W-1:0]        fetch_header,

  // completions
  input  logic                    cpl_valid,
  input  logic [CPL_TAG_W-1:0]    cpl_tag,
  input  logic [CPL_STATUS_W-1:0] cpl_status,
  input  logic [ENTRY_W-1:0]      cpl_data,

  // page-request crossing
  output logic                    prq_req_valid,
  input  logic                    prq_req_ready,
  output logic [PRQ_MSG_W-1:0]    prq_req_msg,
  input  logic                    prq_rsp_valid,
  output logic                    prq_rsp_ready,
  input  logic [PRS_MSG_W-1:0]    prq_rsp_msg,

  // events and status
  output logic                    ev_miss,
  output logic                    ev_cpl_dropped,
  output logic                    ev_fault,
  output logic                    ev_replay,
  output logic                    ev_rsp_dropped,
  output logic                    ev_error,
  output logic [2:0]              ev_error_cause,
  output logic [QW-1:0]           ev_error_queue,
  output logic [PARK_W:0]         park_used,
  output logic [FAULT_W:0]        faults_used,
  output logic [FETCH_W:0]        fetches_used
);

  // no clock gates here, and a fault entry keeps the handle, not the way
  logic unused_inputs;
  assign unused_inputs = scan_en ^ (^dec_way);

  // --------------------------------------------------------------------------
  // Decision and lists
  // --------------------------------------------------------------------------

  logic                     alloc_valid;
  logic [PARK_W-1:0]        alloc_entry;
  logic                     successor_valid;
  logic [PARK_W-1:0]        successor_entry;
  logic                     successor_take;
  logic                     link_write;
  logic [PARK_W-1:0]        link_entry;
  logic                     park_alloc;
  logic                     park_return;
  logic                     park_free;
  logic                     stream_stop;
  logic [QUEUES*PARK_W-1:0] list_head;
  logic [QUEUES*PARK_W-1:0] list_tail;
  logic [QUEUES-1:0]        list_ready;
  logic [QUEUES-1:0]        list_nonempty;

  logic                     fetch_match;
  logic [FETCH_W-1:0]       fetch_match_index;
  logic                     fetch_free_found;
  logic [FETCH_W-1:0]       fetch_free_index;
  logic [FETCHES-1:0]       fetch_woken;
  logic                     fetch_held_found;
  logic [FETCH_W-1:0]       fetch_held_index;
  logic [FETCHES-1:0]       fetch_held_lost;
  logic [QW-1:0]            fetch_queue;
  logic                     fetch_alloc;
  logic                     fetch_release;
  logic                     fetch_stale;
  logic [FETCHES-1:0]       fetch_hold;

  logic                     fault_match;
  logic [FAULT_W-1:0]       fault_match_index;
  logic                     fault_free_found;
  logic [FAULT_W-1:0]       fault_free_index;
  logic                     fault_abort;
  logic                     fault_alloc;
  logic                     fault_release;

  pasid_decide #(.QUEUES(QUEUES)) u_decide (
    .clk               (clk),
    .rst               (rst),
    .cfg_queue_enable  (cfg_queue_enable),
    .cfg_queue_priv    (cfg_queue_priv),
    .dec_valid         (dec_valid),
    .dec_op            (dec_op),
    .dec_desc          (dec_desc),
    .dec_queue         (dec_queue),
    .dec_entry         (dec_entry),
    .dec_link_valid    (dec_link_valid),
    .dec_link_next     (dec_link_next),
    .dec_hit           (dec_hit),
    .dec_context       (dec_context),
    .dec_conflict      (dec_conflict),
    .dec_ecc_detected  (dec_ecc_detected),
    .dec_fill_error    (dec_fill_error),
    .dec_fill_index    (dec_fill_index),
    .dec_rsp_index     (dec_rsp_index),
    .dec_rsp_failed    (dec_rsp_failed),
    .alloc_valid       (alloc_valid),
    .alloc_entry       (alloc_entry),
    .successor_valid   (successor_valid),
    .successor_entry   (successor_entry),
    .successor_take    (successor_take),
    .link_write        (link_write),
    .link_entry        (link_entry),
    .park_alloc        (park_alloc),
    .park_return       (park_return),
    .park_free         (park_free),
    .stream_stop       (stream_stop),
    .list_head         (list_head),
    .list_tail         (list_tail),
    .list_ready        (list_ready),
    .list_nonempty     (list_nonempty),
    .fetch_match       (fetch_match),
    .fetch_match_index (fetch_match_index),
    .fetch_free_found  (fetch_free_found),
    .fetch_free_index  (fetch_free_index),
    .fetch_woken       (fetch_woken),
    .fetch_held_found  (fetch_held_found),
    .fetch_held_index  (fetch_held_index),
    .fetch_held_lost   (fetch_held_lost),
    .fetch_queue       (fetch_queue),
    .fetch_alloc       (fetch_alloc),
    .fetch_release     (fetch_release),
    .fetch_stale       (fetch_stale),
    .fetch_hold        (fetch_hold),
    .fault_match       (fault_match),
    .fault_match_index (fault_match_index),
    .fault_free_found  (fault_free_found),
    .fault_free_index  (fault_free_index),
    .fault_abort       (fault_abort),
    .fault_alloc       (fault_alloc),
    .fault_release     (fault_release),
    .emit_valid        (emit_valid),
    .emit_desc         (emit_desc),
    .emit_queue        (emit_queue),
    .emit_context      (emit_context),
    .outq_release      (outq_release),
    .ev_replay         (ev_replay),
    .ev_error          (ev_error),
    .ev_error_cause    (ev_error_cause),
    .ev_error_queue    (ev_error_queue)
  );

  // --------------------------------------------------------------------------
  // Park buffer and replay
  // --------------------------------------------------------------------------

  pasid_park #(.QUEUES(QUEUES)) u_park (
    .clk               (clk),
    .rst               (rst),
    .dec_valid         (dec_valid),
    .dec_op            (dec_op),
    .dec_desc          (dec_desc),
    .dec_queue         (dec_queue),
    .dec_entry         (dec_entry),
    .link_write        (link_write),
    .link_entry        (link_entry),
    .park_alloc        (park_alloc),
    .park_return       (park_return),
    .park_free         (park_free),
    .successor_take    (successor_take),
    .stream_stop       (stream_stop),
    .list_head         (list_head),
    .list_tail         (list_tail),
    .list_ready        (list_ready),
    .list_nonempty     (list_nonempty),
    .alloc_valid       (alloc_valid),
    .alloc_entry       (alloc_entry),
    .successor_valid   (successor_valid),
    .successor_entry   (successor_entry),
    .replay_valid      (replay_valid),
    .replay_entry      (replay_entry),
    .replay_queue      (replay_queue),
    .replay_take       (replay_take),
    .replay_desc       (replay_desc),
    .replay_link_valid (replay_link_valid),
    .replay_link_next  (replay_link_next),
    .park_can_reserve  (park_can_reserve),
    .park_reserve      (park_reserve),
    .park_used         (park_used)
  );

  // --------------------------------------------------------------------------
  // Miss handler
  // --------------------------------------------------------------------------

  pasid_miss #(.QUEUES(QUEUES)) u_miss (
    .clk            (clk),
    .rst            (rst),
    .cfg_table_base (cfg_table_base),
    .hif_in_reset   (hif_in_reset),
    .flush          (cfg_flush),
    .walk_busy      (flush_busy),
    .match_handle   (dec_desc[D_HANDLE_LSB +: HANDLE_W]),
    .alloc_queue    (dec_queue),
    .alloc          (fetch_alloc),
    .release_valid  (fetch_release),
    .release_index  (dec_fill_index),
    .release_wrote  (dec_wrote),
    .stale          (fetch_stale),
    .hold           (fetch_hold),
    .match          (fetch_match),
    .match_index    (fetch_match_index),
    .free_found     (fetch_free_found),
    .free_index     (fetch_free_index),
    .woken          (fetch_woken),
    .held_found     (fetch_held_found),
    .held_index     (fetch_held_index),
    .held_lost      (fetch_held_lost),
    .release_queue  (fetch_queue),
    .fetch_valid    (fetch_valid),
    .fetch_ready    (fetch_ready),
    .fetch_header   (fetch_header),
    .cpl_valid      (cpl_valid),
    .cpl_tag        (cpl_tag),
    .cpl_status     (cpl_status),
    .cpl_data       (cpl_data),
    .fill_valid     (fill_valid),
    .fill_ready     (fill_ready),
    .fill_handle    (fill_handle),
    .fill_entry     (fill_entry),
    .fill_error     (fill_error),
    .fill_index     (fill_index),
    .fill_held      (fill_held),
    .fill_deferred  (fill_deferred),
    .fill_defer     (fill_defer),
    .fill_defer_index (fill_defer_index),
    .held_way_empty  (held_way_empty),
    .ev_miss        (ev_miss),
    .ev_cpl_dropped (ev_cpl_dropped),
    .fetches_used   (fetches_used)
  );

  // --------------------------------------------------------------------------
  // Fault unit
  // --------------------------------------------------------------------------

  pasid_fault u_fault (
    .clk            (clk),
    .rst            (rst),
    .prq_in_reset   (prq_in_reset),
    .alloc_desc     (dec_desc),
    .alloc_pasid    (dec_context.pasid),
    .match_pasid    (dec_match_pasid),
    .alloc          (fault_alloc),
    .release_valid  (fault_release),
    .release_index  (dec_rsp_index),
    .match          (fault_match),
    .match_index    (fault_match_index),
    .free_found     (fault_free_found),
    .free_index     (fault_free_index),
    .abort          (fault_abort),
    .prq_req_valid  (prq_req_valid),
    .prq_req_ready  (prq_req_ready),
    .prq_req_msg    (prq_req_msg),
    .prq_rsp_valid  (prq_rsp_valid),
    .prq_rsp_ready  (prq_rsp_ready),
    .prq_rsp_msg    (prq_rsp_msg),
    .rsp_valid      (rsp_valid),
    .rsp_ready      (rsp_ready),
    .rsp_handle     (rsp_handle),
    .rsp_index      (rsp_index),
    .rsp_failed     (rsp_failed),
    .ev_fault       (ev_fault),
    .ev_rsp_dropped (ev_rsp_dropped),
    .faults_used    (faults_used)
  );

endmodule
