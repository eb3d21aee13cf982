// =============================================================================
// ldu_syndrome_stage.sv : way select, syndromes and the B5 data register
// =============================================================================

module ldu_syndrome_stage (
  input  logic              clk,
  input  logic              scan_en,
  input  logic              enable,
  input  logic [3:0]        hit,
  input  logic [3:0][255:0] way_data,
  input  logic [3:0][31:0]  way_check,
  output logic [255:0]      data,
  output logic [31:0]       syndrome
);

  logic [255:0] selected_data;
  logic [31:0]  selected_check;
  logic [31:0]  expected_check;
  logic         gated_clk;

  ldu_way_select u_select (
    .hit       (hit),
    .way_data  (way_data),
    .way_check (way_check),
    .data      (selected_data),
    .check     (selected_check)
  );

  for (genvar g = 0; g < 4; g++) begin : g_granule
    ldu_secded_encode u_encode (
      .data  (selected_data[64*g +: 64]),
      .check (expected_check[8*g +: 8])
    );
  end

  // B5 data register
  ldu_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    data     <= selected_data;
    syndrome <= expected_check ^ selected_check;
  end

endmodule
