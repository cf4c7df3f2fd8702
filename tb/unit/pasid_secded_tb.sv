// ============================================================================
// pasid_secded_tb.sv: unit testbench of the SEC-DED codecs
// ============================================================================

module pasid_secded_tb;

  localparam int WORDS = 64;

  // --------------------------------------------------------------------------
  // Codecs
  // --------------------------------------------------------------------------

  logic [25:0] tag_data;
  logic [31:0] tag_code;
  logic [31:0] tag_word;
  logic [25:0] tag_out;
  logic        tag_corrected;
  logic        tag_uncorrectable;

  logic [56:0] data_data;
  logic [63:0] data_code;
  logic [63:0] data_word;
  logic [56:0] data_out;
  logic        data_corrected;
  logic        data_uncorrectable;

  pasid_secded_tag_encode u_tag_encode (
    .data (tag_data),
    .word (tag_code)
  );

  pasid_secded_tag_decode u_tag_decode (
    .word          (tag_word),
    .data          (tag_out),
    .corrected     (tag_corrected),
    .uncorrectable (tag_uncorrectable)
  );

  pasid_secded_data_encode u_data_encode (
    .data (data_data),
    .word (data_code)
  );

  pasid_secded_data_decode u_data_decode (
    .word          (data_word),
    .data          (data_out),
    .corrected     (data_corrected),
    .uncorrectable (data_uncorrectable)
  );

  // --------------------------------------------------------------------------
  // Tallies
  // --------------------------------------------------------------------------

  int errors = 0;
  int clean_words [2];
  int singles_corrected [2];
  int doubles_detected [2];
  int data_positions_corrected [2];

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %s", message);
  endfunction

  function automatic string name_of(int code);
    return code == 0 ? "tag" : "data";
  endfunction

  // One decode of the word under test. The decoders are combinational, so a
  // short delay settles them.
  task automatic decode(input int code, input logic [63:0] word, output logic [56:0] out,
                        output bit corrected, output bit uncorrectable);
    if (code == 0) begin
      tag_word = word[31:0];
      #1;
      out           = 57'(tag_out);
      corrected     = tag_corrected;
      uncorrectable = tag_uncorrectable;
    end else begin
      data_word = word;
      #1;
      out           = data_out;
      corrected     = data_corrected;
      uncorrectable = data_uncorrectable;
    end
    if ($isunknown({out, corrected, uncorrectable}))
      fail($sformatf("%s decoder output unknown for word %h", name_of(code), word));
  endtask

  task automatic encode(input int code, input logic [56:0] value, output logic [63:0] word);
    if (code == 0) begin
      tag_data = value[25:0];
      #1;
      word = 64'(tag_code);
    end else begin
      data_data = value;
      #1;
      word = data_code;
    end
  endtask

  // --------------------------------------------------------------------------
  // Checks of one code word
  // --------------------------------------------------------------------------

  task automatic check_word(input int code, input logic [56:0] value);
    int          width;
    int          data_width;
    logic [63:0] word;
    logic [63:0] flipped;
    logic [56:0] out;
    logic [56:0] expected;
    bit          corrected;
    bit          uncorrectable;

    width      = code == 0 ? 32 : 64;
    data_width = code == 0 ? 26 : 57;
    expected   = code == 0 ? 57'(value[25:0]) : value;
    encode(code, value, word);

    // clean word
    decode(code, word, out, corrected, uncorrectable);
    if (out !== expected || corrected || uncorrectable)
      fail($sformatf("%s clean word %h: data %h corrected %0d uncorrectable %0d", name_of(code), word, out,
                     corrected, uncorrectable));
    else
      clean_words[code]++;

    // every single error, data, check and parity bits
    for (int position = 0; position < width; position++) begin
      flipped = word ^ (64'd1 << position);
      decode(code, flipped, out, corrected, uncorrectable);
      if (out !== expected || !corrected || uncorrectable) begin
        fail($sformatf("%s word %h, bit %0d flipped: data %h, expected %h, corrected %0d uncorrectable %0d",
                       name_of(code), word, position, out, expected, corrected, uncorrectable));
      end else begin
        singles_corrected[code]++;
        if (position < data_width)
          data_positions_corrected[code]++;
      end
    end

    // every double error
    for (int first = 0; first < width; first++) begin
      for (int second = first + 1; second < width; second++) begin
        flipped = word ^ (64'd1 << first) ^ (64'd1 << second);
        decode(code, flipped, out, corrected, uncorrectable);
        if (corrected || !uncorrectable)
          fail($sformatf("%s word %h, bits %0d and %0d flipped: corrected %0d uncorrectable %0d", name_of(code),
                         word, first, second, corrected, uncorrectable));
        else
          doubles_detected[code]++;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  initial begin
    int          seed;
    logic [56:0] value;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    tag_data  = '0;
    tag_word  = '0;
    data_data = '0;
    data_word = '0;

    // all zeros, all ones, then random words
    for (int code = 0; code < 2; code++) begin
      for (int i = 0; i < WORDS; i++) begin
        if (i == 0)
          value = '0;
        else if (i == 1)
          value = '1;
        else
          value = 57'({$urandom(), $urandom()});
        check_word(code, value);
      end
    end

    for (int code = 0; code < 2; code++)
      $display("FIGURE %s_words %0d single_corrected %0d data_bit_corrected %0d double_detected %0d", name_of(code),
               clean_words[code], singles_corrected[code], data_positions_corrected[code],
               doubles_detected[code]);

    // 32 and 64 singles, 496 and 2,016 doubles per word
    if (clean_words[0] != WORDS || singles_corrected[0] != 32 * WORDS || doubles_detected[0] != 496 * WORDS)
      fail("tag decoder tallies short");
    if (clean_words[1] != WORDS || singles_corrected[1] != 64 * WORDS || doubles_detected[1] != 2016 * WORDS)
      fail("data decoder tallies short");

    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("%0d errors", errors);
      $error("UNIT FAIL");
    end
    $finish;
  end

endmodule
