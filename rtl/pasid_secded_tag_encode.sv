// ============================================================================
// pasid_secded_tag_encode.sv: SEC-DED check bits for the tag word
// ============================================================================

module pasid_secded_tag_encode (
  input  logic [25:0] data,
  output logic [31:0] word
);

  localparam int DATA_W  = 26;
  localparam int CHECK_W = 5;

  // --------------------------------------------------------------------------
  // Hamming positions
  // --------------------------------------------------------------------------

  // data bit i sits at the i-th codeword position that is not a power of two
  function automatic logic [DATA_W-1:0] coverage_mask(input int check);
    int count;
    coverage_mask = '0;
    count = 0;
    for (int position = 3; position < 32; position++) begin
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
