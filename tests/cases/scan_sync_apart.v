// ============================================================================
// scan_sync_apart.v: chains with synchronizer stages pulled apart
// ============================================================================

// Chain 0 has a lockup latch behind a first stage, as the stitch once left
// it; chain 1 has a foreign flop between the two stages.
module pasid (core_clk, hif_clk, scan_en, scan_in, scan_out);
  input        core_clk;
  input        hif_clk;
  input        scan_en;
  input  [1:0] scan_in;
  output [1:0] scan_out;

  wire a_meta, a_latch, a_q, a_other, b_meta, b_other, b_q, c_q;

  SDFHx1_ASAP7_75t_L \u_a.u_sync.meta$_DFF_P_  (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(a_meta));
  DLLx1_ASAP7_75t_L scan_lockup_0_0 (.CLK(core_clk), .D(a_meta), .Q(a_latch));
  SDFHx1_ASAP7_75t_L \u_a.u_sync.q$_DFF_P_  (.CLK(hif_clk), .D(a_meta), .SE(scan_en), .SI(a_latch), .QN(a_q));
  SDFHx1_ASAP7_75t_L \u_a.state$_DFF_P_  (.CLK(hif_clk), .D(a_q), .SE(scan_en), .SI(a_q), .QN(scan_out[0]));

  SDFHx1_ASAP7_75t_L \u_b.u_gray_sync.meta[3]$_DFF_P_  (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(b_meta));
  SDFHx1_ASAP7_75t_L \u_b.count[0]$_DFF_P_  (.CLK(core_clk), .D(b_meta), .SE(scan_en), .SI(b_meta), .QN(b_other));
  SDFHx1_ASAP7_75t_L \u_b.u_gray_sync.q[3]$_DFF_P_  (.CLK(core_clk), .D(b_meta), .SE(scan_en), .SI(b_other), .QN(scan_out[1]));
endmodule
