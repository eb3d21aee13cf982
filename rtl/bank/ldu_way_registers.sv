// =============================================================================
// ldu_way_registers.sv : B4 registers for four ways of data and check bits
// =============================================================================

module ldu_way_registers (
  input  logic              clk,
  input  logic              scan_en,
  input  logic              enable,
  input  logic [3:0][127:0] data_low,
  input  logic [3:0][127:0] data_high,
  input  logic [3:0][31:0]  check,
  output logic [3:0][255:0] way_data,
  output logic [3:0][31:0]  way_check
);

  logic gated_clk;

  ldu_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    for (int w = 0; w < 4; w++) begin
      way_data[w]  <= {data_high[w], data_low[w]};
      way_check[w] <= check[w];
    end
  end

endmodule
