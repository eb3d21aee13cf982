// =============================================================================
// ldu_ecc_inject.sv : error injection masks for the four granules
// =============================================================================

module ldu_ecc_inject (
  input  logic         enable,
  input  logic         double,
  input  logic [6:0]   bit_index,
  input  logic [3:0]   granule_mask,
  output logic [255:0] data_mask,
  output logic [31:0]  check_mask
);

  // Codeword bits 0 to 63 are data, 64 to 71 check bits, and higher indexes
  // flip nothing. The second bit of a double error is the index XOR 1.
  logic [71:0] granule_flip;

  always_comb begin
    for (int i = 0; i < 72; i++) begin
      granule_flip[i] = enable && ((bit_index == 7'(i)) || (double && (bit_index == 7'(i ^ 1))));
    end
  end

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      data_mask[64*g +: 64] = granule_mask[g] ? granule_flip[63:0]  : 64'h0;
      check_mask[8*g +: 8]  = granule_mask[g] ? granule_flip[71:64] : 8'h00;
    end
  end

endmodule
