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

  localparam int W      = 30;
  localparam int LEVELS = 5;

  // The sum has about 600 ps after the input delay, so it is built as a
  // Sklansky prefix adder of five levels rather than left to a carry chain.
  logic [W-1:0]             propagate;
  logic [LEVELS:0][W-1:0]   group_g;
  logic [LEVELS-1:0][W-1:0] group_p;
  logic [W-1:0]             carry;
  logic [W-1:0]             sum;
  logic [4:0]               keep;

  assign propagate  = base[W-1:0] ^ offset[W-1:0];
  assign group_g[0] = base[W-1:0] & offset[W-1:0];
  assign group_p[0] = propagate;

  // Prefix levels
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    for (genvar i = 0; i < W; i++) begin : g_bit
      if (((i >> l) & 1) == 1) begin : g_merge
        localparam int J = ((i >> l) << l) - 1;
        assign group_g[l+1][i] = group_g[l][i] | (group_p[l][i] & group_g[l][J]);
        if (l + 1 < LEVELS) begin : g_prop
          assign group_p[l+1][i] = group_p[l][i] & group_p[l][J];
        end
      end else begin : g_pass
        assign group_g[l+1][i] = group_g[l][i];
        if (l + 1 < LEVELS) begin : g_prop
          assign group_p[l+1][i] = group_p[l][i];
        end
      end
    end
  end

  assign carry = {group_g[LEVELS][W-2:0], 1'b0};
  assign sum   = propagate ^ carry;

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
