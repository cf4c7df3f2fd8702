// ============================================================================
// pasid_tb_poke.sv: bit flips in the stored tag words
// ============================================================================

// Bound into every instance of the tag SRAM's model, so that the bench
// reaches the stored words by name in the RTL and in every netlist alike.
// The link SRAMs share the model and are left alone.
module pasid_tb_tag_poke;
  import pasid_ref_pkg::*;

  function automatic int way_of(string path);
    for (int i = 0; i + 6 < path.len(); i++)
      if (path.substr(i, i + 5) == "g_tag[")
        return path[i + 6] - "0";
    return -1;
  endfunction

  always @(tag_poke_request) begin
    int way;
    logic [31:0] word;
    way  = way_of($sformatf("%m"));
    word = fakeram7_256x32.mem[tag_poke_set];
    if (way >= 0 && word[24] && word[23:0] == tag_poke_tag) begin
      fakeram7_256x32.mem[tag_poke_set] = word ^ tag_poke_flip;
      tag_poke_hits++;
      tag_poke_way  = way;
      tag_poke_word = word;
    end
  end
endmodule

bind fakeram7_256x32 pasid_tb_tag_poke u_tag_poke ();
