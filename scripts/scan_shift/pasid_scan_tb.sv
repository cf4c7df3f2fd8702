// ============================================================================
// pasid_scan_tb.sv: shift through every scan chain of the netlist
// ============================================================================

`timescale 1ns/10ps

module pasid_scan_tb;

  `include "scan_chains.svh"

  localparam int   PATTERN = 96;
  localparam real  PERIOD  = 10.0;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

  logic              scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in  = '0;
  logic [CHAINS-1:0] scan_out;

  // Shift mode: functional clocks stopped, resets released, every other input
  // low. The outputs are left open.
  pasid u_dut (
    .core_clk        (1'b0),
    .hif_clk         (1'b0),
    .prq_clk         (1'b0),
    .reg_clk         (1'b0),
    .scan_clk        (scan_clk),
    .core_rst_n      (1'b1),
    .hif_rst_n       (1'b1),
    .prq_rst_n       (1'b1),
    .reg_rst_n       (1'b1),
    .scan_mode       (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .intake_valid    (1'b0),
    .intake_ready    (),
    .intake_desc     ('0),
    .intake_queue    ('0),
    .host_hdr_valid  (),
    .host_hdr        (),
    .host_credit     ('0),
    .host_cpl_valid  (1'b0),
    .host_cpl_tag    ('0),
    .host_cpl_status ('0),
    .host_cpl_data   ('0),
    .page_req_valid  (),
    .page_req_ready  (1'b0),
    .page_req_msg    (),
    .page_rsp_valid  (1'b0),
    .page_rsp_ready  (),
    .page_rsp_msg    ('0),
    .csr_req         (1'b0),
    .csr_write       (1'b0),
    .csr_addr        ('0),
    .csr_wdata       ('0),
    .csr_ack         (),
    .csr_rdata       ()
  );

  always #(PERIOD / 2) scan_clk = !scan_clk;

  // --------------------------------------------------------------------------
  // Pattern
  // --------------------------------------------------------------------------

  // Each chain gets its own 16-bit LFSR sequence behind a 0011 preamble, so
  // that a chain one flop short or long, or inverted, fails every comparison.
  function automatic bit pattern_bit(int chain, int cycle);
    logic [15:0] state = 16'hACE1 ^ 16'(chain * 16'h1F35);
    if (cycle < 4) return cycle >= 2;
    for (int i = 4; i < cycle; i++) begin
      state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
    end
    return state[0];
  endfunction

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------

  // Cycle j drives scan_in for the j-th rising edge and, at the same falling
  // edge, reads what the j-1 edges before it shifted out. The bit driven for
  // edge k shows at scan_out before edge k + length.
  int longest;
  int checked    [CHAINS];
  int mismatched [CHAINS];
  int unknown    [CHAINS];
  int failures;
  int enable_low;

  initial begin
    longest    = 0;
    enable_low = 0;
    for (int c = 0; c < CHAINS; c++) begin
      longest = CHAIN_LENGTH[c] > longest ? CHAIN_LENGTH[c] : longest;
      checked[c]    = 0;
      mismatched[c] = 0;
      unknown[c]    = 0;
    end

    for (int cycle = 1; cycle <= longest + PATTERN; cycle++) begin
      @(negedge scan_clk);

      // every SE pin held high while the chains shift
      if (scan_enables !== {ENABLES{1'b1}}) begin
        if (enable_low == 0) begin
          for (int e = 0; e < ENABLES; e++) begin
            if (scan_enables[e] !== 1'b1) begin
              $display("scan: SE net %s is %b in shift cycle %0d", ENABLE_NAME[e], scan_enables[e], cycle);
              break;
            end
          end
        end
        enable_low++;
      end

      for (int c = 0; c < CHAINS; c++) begin
        automatic int source = cycle - CHAIN_LENGTH[c];
        if (source >= 1 && source <= PATTERN) begin
          automatic logic expected = pattern_bit(c, source) ^ CHAIN_INVERTS[c];
          checked[c]++;
          if ($isunknown(scan_out[c])) begin
            unknown[c]++;
          end else if (scan_out[c] !== expected) begin
            if (mismatched[c] == 0) begin
              $display("scan: chain %0d bit %0d of the pattern reads %b, expected %b",
                       c, source, scan_out[c], expected);
            end
            mismatched[c]++;
          end
        end
      end
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = cycle <= PATTERN ? pattern_bit(c, cycle) : 1'b0;
      end
    end

    $display("%5s %8s %9s %8s %10s %8s", "chain", "length", "inverted", "checked", "mismatched", "unknown");
    failures = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("%5d %8d %9s %8d %10d %8d", c, CHAIN_LENGTH[c], CHAIN_INVERTS[c] ? "yes" : "no",
               checked[c], mismatched[c], unknown[c]);
      if (checked[c] != PATTERN || mismatched[c] != 0 || unknown[c] != 0) failures++;
    end
    $display("scan enable nets %0d, shift cycles with one of them not high %0d of %0d", ENABLES, enable_low,
             longest + PATTERN);
    if (enable_low != 0) begin
      $error("SCAN SHIFT FAIL: scan enable not held high while the chains shift");
    end else if (failures != 0) begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
