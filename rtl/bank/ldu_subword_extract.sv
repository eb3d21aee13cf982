// =============================================================================
// ldu_subword_extract.sv : load result alignment and sign extension
// =============================================================================

module ldu_subword_extract (
  input  logic [255:0] word,
  input  logic [4:0]   byte_index,
  input  logic [2:0]   size,
  input  logic         extend_sign,
  output logic [255:0] result
);

  logic [2:0]   size_limited;
  logic [4:0]   size_bytes_minus_one;
  logic [4:0]   first_byte;
  logic [4:0]   last_byte;
  logic [255:0] shifted;
  logic         sign_bit;
  logic [31:0]  keep_byte;

  // Sizes 6 and 7 behave as a whole word
  assign size_limited         = (size > 3'd5) ? 3'd5 : size;
  assign size_bytes_minus_one = 5'((6'd1 << size_limited) - 6'd1);
  assign first_byte           = byte_index & ~size_bytes_minus_one;
  assign last_byte            = first_byte | size_bytes_minus_one;

  assign shifted = word >> {first_byte, 3'b000};

  // The sign comes straight from the word, in parallel with the shift
  assign sign_bit = extend_sign && word[{last_byte, 3'b111}];

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      keep_byte[b] = (5'(b) <= size_bytes_minus_one);
    end
  end

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      result[8*b +: 8] = keep_byte[b] ? shifted[8*b +: 8] : {8{sign_bit}};
    end
  end

endmodule
