// ============================================================================
// pasid_secded_data_decode.sv: SEC-DED correction of the data word
// ============================================================================

module pasid_secded_data_decode (
  input  logic [63:0] word,
  output logic [56:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  localparam int DATA_W  = 57;
  localparam int CHECK_W = 6;

  // --------------------------------------------------------------------------
  // Hamming positions
  // --------------------------------------------------------------------------

  function automatic logic [DATA_W-1:0] coverage_mask(input int check);
    int count;
    coverage_mask = '0;
    count = 0;
    for (int position = 3; position < 64; position++) begin
      if ((position & (position - 1)) != 0) begin
        coverage_mask[count] = ((position >> check) & 1) != 0;
        count++;
      end
    end
  endfunction

  function automatic logic [CHECK_W-1:0] position_of(input int index);
    int count;
    position_of = '0;
    count = 0;
    for (int position = 3; position < 64; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (count == index) begin
          position_of = CHECK_W'(position);
        end
        count++;
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Syndrome
  // --------------------------------------------------------------------------

  logic [CHECK_W-1:0] syndrome;
  logic               parity_error;

  for (genvar j = 0; j < CHECK_W; j++) begin : g_syndrome
    localparam logic [DATA_W-1:0] MASK = coverage_mask(j);
    assign syndrome[j] = word[DATA_W + j] ^ ^(word[DATA_W-1:0] & MASK);
  end

  assign parity_error = ^word;

  // --------------------------------------------------------------------------
  // Correction
  // --------------------------------------------------------------------------

  // an odd parity error is taken as a single error, at the syndrome position
  for (genvar i = 0; i < DATA_W; i++) begin : g_correct
    localparam logic [CHECK_W-1:0] POSITION = position_of(i);
    assign data[i] = word[i] ^ (parity_error && syndrome == POSITION);
  end

  assign corrected     = parity_error;
  assign uncorrectable = !parity_error && syndrome != '0;

endmodule
