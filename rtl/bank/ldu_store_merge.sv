// =============================================================================
// ldu_store_merge.sv : byte merge of store data into a word
// =============================================================================

module ldu_store_merge (
  input  logic [255:0] old_word,
  input  logic [255:0] new_word,
  input  logic [31:0]  byte_enable,
  output logic [255:0] merged
);

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      merged[8*b +: 8] = byte_enable[b] ? new_word[8*b +: 8] : old_word[8*b +: 8];
    end
  end

endmodule
