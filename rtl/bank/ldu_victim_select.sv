// =============================================================================
// ldu_victim_select.sv : install way choice and round-robin counter
// =============================================================================

module ldu_victim_select (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] way_valid,
  input  logic       advance,
  output logic [1:0] victim,
  output logic       all_valid
);

  logic [1:0] counter;

  // Lowest invalid way first
  always_comb begin
    casez (way_valid)
      4'b???0: victim = 2'd0;
      4'b??01: victim = 2'd1;
      4'b?011: victim = 2'd2;
      4'b0111: victim = 2'd3;
      default: victim = counter;
    endcase
  end

  assign all_valid = &way_valid;

  // Round-robin counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter <= 2'd0;
    end else if (advance) begin
      counter <= counter + 2'd1;
    end
  end

endmodule
