// =============================================================================
// ldu_way_select.sv : one-hot selection of the hit way
// =============================================================================

// A line is never present twice in a bank, so the hit vector is one-hot or
// zero and an AND-OR selection is enough.
module ldu_way_select (
  input  logic [3:0]         hit,
  input  logic [3:0][255:0]  way_data,
  input  logic [3:0][31:0]   way_check,
  output logic [255:0]       data,
  output logic [31:0]        check
);

  always_comb begin
    data  = '0;
    check = '0;
    for (int w = 0; w < 4; w++) begin
      data  = data  | (way_data[w]  & {256{hit[w]}});
      check = check | (way_check[w] & {32{hit[w]}});
    end
  end

endmodule
