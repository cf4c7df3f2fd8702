// ============================================================================
// pasid_secded_data_encode.sv: SEC-DED check bits for the data word
// ============================================================================

module pasid_secded_data_encode (
  input  logic [56:0] data,
  output logic [63:0] word
);

  localparam int DATA_W  = 57;
  localparam int CHECK_W = 6;

  // --------------------------------------------------------------------------
  // Hamming positions
  // --------------------------------------------------------------------------

  // data bit i sits at the i-th codeword position that is not a power of two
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

  // --------------------------------------------------------------------------
  // Check bits and overall parity
  // --------------------------------------------------------------------------

  logic [CHECK_W-1:0] check;

  for (genvar j = 0; j < CHECK_W; j++) begin : g_check
    localparam logic [DATA_W-1:0] MASK = coverage_mask(j);
    assign check[j] = ^(data & MASK);
  end

  assign word = {^{data, check}, check, data};

endmodule
