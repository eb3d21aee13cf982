// =============================================================================
// ldu_tag_compare.sv : tag row selection and four-way compare
// =============================================================================

module ldu_tag_compare (
  input  logic        enable,
  input  logic        upper_half,
  input  logic [63:0] lower_row,
  input  logic [63:0] upper_row,
  input  logic [14:0] tag,
  output logic [63:0] row,
  output logic [3:0]  hit
);

  // Way w holds {valid, tag} in bits 16w+15:16w
  assign row = upper_half ? upper_row : lower_row;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      hit[w] = enable && row[16*w + 15] && (row[16*w +: 15] == tag);
    end
  end

endmodule
