// =============================================================================
// ldu_scoreboard.sv : pending register bits and the stall-on-use check
// =============================================================================

module ldu_scoreboard (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             rst_pin_n,
  input  logic             init_done,
  input  logic             ld_stall,

  // Specifiers of the next bundle
  input  logic [11:0]      sb_src_valid,
  input  logic [71:0]      sb_src_reg,
  input  logic [3:0]       sb_dst_valid,
  input  logic [23:0]      sb_dst_reg,

  // Loads of the waiting bundle
  input  logic             ld0_valid,
  input  logic [5:0]       ld0_dest,
  input  logic             ld1_valid,
  input  logic [5:0]       ld1_dest,

  // Writes that appear on the write ports in the next cycle
  input  logic [1:0]       clr_valid,
  input  logic [1:0][5:0]  clr_reg,
  input  logic             ann_valid,
  input  logic [5:0]       ann_reg,

  output logic             sb_stall
);

  localparam int SPECS = 16;

  logic [63:0]            pending;
  logic [63:0]            clear_mask;
  logic [63:0]            set_mask;
  logic [63:0]            kept;
  logic                   issue;
  logic                   set0;
  logic                   set1;
  logic [SPECS-1:0]       held_valid;
  logic [SPECS-1:0][5:0]  held_reg;
  logic [SPECS-1:0]       in_valid;
  logic [SPECS-1:0][5:0]  in_reg;
  logic [SPECS-1:0]       chk_valid;
  logic [SPECS-1:0][5:0]  chk_reg;
  logic [63:0]            wanted;
  logic                   busy;

  assign issue = !ld_stall && !sb_stall;
  assign set0  = issue && ld0_valid;
  assign set1  = issue && ld1_valid;

  // Specifier select
  // New specifiers are taken only when the waiting bundle issues, otherwise
  // the last ones taken are checked again.
  assign in_valid = {sb_dst_valid, sb_src_valid};
  assign in_reg   = {sb_dst_reg, sb_src_reg};

  assign chk_valid = issue ? in_valid : held_valid;
  assign chk_reg   = issue ? in_reg   : held_reg;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= '0;
    end else if (issue) begin
      held_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      held_reg <= in_reg;
    end
  end

  // Pending bits after this edge
  always_comb begin
    clear_mask = 64'd0;
    for (int l = 0; l < 2; l++) begin
      if (clr_valid[l]) begin
        clear_mask[clr_reg[l]] = 1'b1;
      end
    end
    if (ann_valid) begin
      clear_mask[ann_reg] = 1'b1;
    end
  end

  always_comb begin
    set_mask = 64'd0;
    if (set0) begin
      set_mask[ld0_dest] = 1'b1;
    end
    if (set1) begin
      set_mask[ld1_dest] = 1'b1;
    end
  end

  assign kept = pending & ~clear_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 64'd0;
    end else begin
      pending <= kept | set_mask;
    end
  end

  // Check
  // Every specifier is decoded and the decodes are ORed before the pending
  // bits are read, which keeps the path from the sb_ pins short.
  always_comb begin
    wanted = 64'd0;
    for (int i = 0; i < SPECS; i++) begin
      if (chk_valid[i]) begin
        wanted[chk_reg[i]] = 1'b1;
      end
    end
  end

  assign busy = |(wanted & (kept | set_mask));

  // Like the other stalls, sb_stall samples the reset pin itself
  always_ff @(posedge clk) begin
    if (!rst_pin_n) begin
      sb_stall <= 1'b1;
    end else begin
      sb_stall <= !init_done || busy;
    end
  end

endmodule
