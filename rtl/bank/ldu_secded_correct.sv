// =============================================================================
// ldu_secded_correct.sv : syndrome decode and single-bit correction
// =============================================================================

module ldu_secded_correct
  import ldu_bank_pkg::*;
(
  input  logic        enable,
  input  logic [63:0] data,
  input  logic [7:0]  syndrome,
  output logic [63:0] corrected,
  output logic        error,
  output logic        uncorrectable
);

  logic [63:0] flip;
  logic        check_bit_error;

  // Data bit columns
  always_comb begin
    for (int j = 0; j < 64; j++) begin
      flip[j] = enable && (syndrome == SECDED_COLUMNS[8*j +: 8]);
    end
  end

  // Check bit columns
  always_comb begin
    check_bit_error = 1'b0;
    for (int k = 0; k < 8; k++) begin
      check_bit_error = check_bit_error | (syndrome == 8'(1 << k));
    end
  end

  assign corrected     = data ^ flip;
  assign error         = enable && (syndrome != 8'h00);
  assign uncorrectable = error && !check_bit_error && !(|flip);

endmodule
