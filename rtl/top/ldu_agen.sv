// =============================================================================
// ldu_agen.sv : load effective address and bank decode
// =============================================================================

module ldu_agen (
  // Bits 31:30 cannot reach the 30-bit address, so they are left unread.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] base,
  input  logic [31:0] offset,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [2:0]  size,
  output logic [29:0] addr,
  output logic [2:0]  size_norm,
  output logic [3:0]  bank
);

  logic [29:0] sum;
  logic [4:0]  keep;

  assign sum = base[29:0] + offset[29:0];

  // Alignment mask, reserved sizes as 32 bytes
  always_comb begin
    case (size)
      3'd0:    keep = 5'b11111;
      3'd1:    keep = 5'b11110;
      3'd2:    keep = 5'b11100;
      3'd3:    keep = 5'b11000;
      3'd4:    keep = 5'b10000;
      default: keep = 5'b00000;
    endcase
  end

  assign size_norm = (size > 3'd5) ? 3'd5 : size;
  assign addr      = {sum[29:5], sum[4:0] & keep};
  assign bank      = 4'b0001 << sum[6:5];

endmodule
