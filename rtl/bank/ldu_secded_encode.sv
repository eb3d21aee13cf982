// =============================================================================
// ldu_secded_encode.sv : check bits of one 64-bit granule
// =============================================================================

module ldu_secded_encode
  import ldu_bank_pkg::*;
(
  input  logic [63:0] data,
  output logic [7:0]  check
);

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      check[k] = ^(data & SECDED_ROWS[64*k +: 64]);
    end
  end

endmodule
