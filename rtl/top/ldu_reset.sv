// =============================================================================
// ldu_reset.sv : reset register rank, one copy per region
// =============================================================================

module ldu_reset (
  input  logic       clk,
  input  logic       rst_n,
  output logic [3:0] rst_bank_n,
  output logic       rst_miss_n,
  output logic       rst_issue_n,
  output logic       rst_arbiter_n,
  output logic       rst_return_n,
  output logic       rst_scoreboard_n,
  output logic       rst_regs_n
);

  // Every copy samples the pin on the same edge, so the whole unit enters and
  // leaves reset together. The copies are equal by design and must be kept
  // apart in synthesis, because each one is placed in its own region.
  logic [9:0] rank;

  always_ff @(posedge clk) begin
    rank <= {10{rst_n}};
  end

  assign rst_bank_n       = rank[3:0];
  assign rst_miss_n       = rank[4];
  assign rst_issue_n      = rank[5];
  assign rst_arbiter_n    = rank[6];
  assign rst_return_n     = rank[7];
  assign rst_scoreboard_n = rank[8];
  assign rst_regs_n       = rank[9];

endmodule
