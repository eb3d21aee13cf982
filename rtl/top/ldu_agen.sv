// =============================================================================
// ldu_agen.sv : load address low part, alignment and bank decode
// =============================================================================

module ldu_agen (
  input  logic [14:0] base,
  input  logic [14:0] offset,
  input  logic [2:0]  size,
  output logic [14:0] addr_low,
  output logic        carry_out,
  output logic [2:0]  size_norm,
  output logic [3:0]  bank
);

  localparam int W      = 15;
  localparam int LEVELS = 4;

  // Only bits 14:0 (byte, bank and set) are summed ahead of I0, because they
  // steer arbitration in cycle 1; the tag bits are added from the carry in
  // cycle 1, where they feed only the request data. A prefix adder keeps the
  // path from the west pins short.
  logic [W-1:0]             propagate;
  logic [LEVELS:0][W-1:0]   group_g;
  logic [LEVELS-1:0][W-1:0] group_p;
  logic [W-1:0]             sum;
  logic [4:0]               keep;

  assign propagate  = base ^ offset;
  assign group_g[0] = base & offset;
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

  assign sum       = propagate ^ {group_g[LEVELS][W-2:0], 1'b0};
  assign carry_out = group_g[LEVELS][W-1];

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
  assign addr_low  = {sum[14:5], sum[4:0] & keep};
  assign bank      = 4'b0001 << sum[6:5];

endmodule
