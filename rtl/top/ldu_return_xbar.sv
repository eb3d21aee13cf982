// =============================================================================
// ldu_return_xbar.sv : four-to-two return crossbar and write ports
// =============================================================================

module ldu_return_xbar
  import ldu_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                rst_pin_n,
  input  logic                scan_en,

  // Bank responses
  input  logic [3:0]          rsp_valid,
  input  logic [3:0][2:0]     rsp_op,
  input  logic [3:0]          rsp_hit,
  input  logic [3:0]          rsp_lane,
  input  logic [3:0][5:0]     rsp_dest,
  input  logic [3:0][255:0]   rsp_data,
  input  logic [3:0]          rsp_err,

  // Write ports
  output logic                rf0_wen,
  output logic [5:0]          rf0_wreg,
  output logic [255:0]        rf0_wdata,
  output logic                rf0_werr,
  output logic                rf1_wen,
  output logic [5:0]          rf1_wreg,
  output logic [255:0]        rf1_wdata,
  output logic                rf1_werr,

  // Writes of the next cycle, for the scoreboard and the hit counter
  output logic [1:0]          clr_valid,
  output logic [1:0][5:0]     clr_reg
);

  logic [1:0][3:0]    select;
  logic [1:0]         any;
  logic [1:0][5:0]    lane_dest;
  logic [1:0][255:0]  lane_data;
  logic [1:0]         lane_err;

  logic [1:0]         r7_wen;
  logic [1:0][5:0]    r7_wreg;
  logic [1:0]         r7_werr;

  logic [1:0]         r8_wen;
  logic [1:0][5:0]    r8_wreg;
  logic [1:0][255:0]  r8_wdata;
  logic [1:0]         r8_werr;

  logic [1:0]         r7_gclk;
  logic [1:0]         r8_gclk;

  // Lane select
  // At most one bank answers on each lane in a cycle.
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      lane_dest[l] = '0;
      lane_data[l] = '0;
      lane_err[l]  = 1'b0;
      for (int b = 0; b < 4; b++) begin
        select[l][b] = rsp_valid[b] && (rsp_op[b] == OP_LOAD) && rsp_hit[b] &&
                       (rsp_lane[b] == l[0]);
        lane_dest[l] = lane_dest[l] | ({6{select[l][b]}} & rsp_dest[b]);
        lane_data[l] = lane_data[l] | ({256{select[l][b]}} & rsp_data[b]);
        lane_err[l]  = lane_err[l]  | (select[l][b] & rsp_err[b]);
      end
      any[l] = |select[l];
    end
  end

  // R7 return register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r7_wen  <= 2'b00;
      r7_wreg <= '0;
      r7_werr <= 2'b00;
    end else begin
      r7_wen  <= any;
      r7_wreg <= lane_dest;
      r7_werr <= lane_err;
    end
  end

  // R8 port register, reset from the pin like every port handshake
  always_ff @(posedge clk) begin
    if (!rst_pin_n) begin
      r8_wen  <= 2'b00;
      r8_wreg <= '0;
      r8_werr <= 2'b00;
    end else begin
      r8_wen  <= r7_wen;
      r8_wreg <= r7_wreg;
      r8_werr <= r7_werr;
    end
  end

  // Result data, clocked only with a result
  for (genvar l = 0; l < 2; l++) begin : g_lane
    ldu_clock_gate u_r7_gate (
      .clk         (clk),
      .enable      (any[l]),
      .test_enable (scan_en),
      .gated_clk   (r7_gclk[l])
    );

    ldu_clock_gate u_r8_gate (
      .clk         (clk),
      .enable      (r7_wen[l]),
      .test_enable (scan_en),
      .gated_clk   (r8_gclk[l])
    );

    logic [255:0] r7_lane;
    logic [255:0] r8_lane;

    always_ff @(posedge r7_gclk[l]) begin
      r7_lane <= lane_data[l];
    end

    always_ff @(posedge r8_gclk[l]) begin
      r8_lane <= r7_lane;
    end

    assign r8_wdata[l] = r8_lane;
  end

  assign rf0_wen   = r8_wen[0];
  assign rf0_wreg  = r8_wreg[0];
  assign rf0_wdata = r8_wdata[0];
  assign rf0_werr  = r8_werr[0];
  assign rf1_wen   = r8_wen[1];
  assign rf1_wreg  = r8_wreg[1];
  assign rf1_wdata = r8_wdata[1];
  assign rf1_werr  = r8_werr[1];

  assign clr_valid = r7_wen;
  assign clr_reg   = r7_wreg;

endmodule
