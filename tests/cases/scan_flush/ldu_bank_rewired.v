// =============================================================================
// ldu_bank_rewired.v : the same chains, the last SI of chain 0 rewired
// =============================================================================

module ldu_bank (clk, req_valid, scan_en, scan_in, scan_out);
 input clk;
 input req_valid;
 input scan_en;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire gated_clk;
 wire q00;
 wire q01;
 wire s10;
 wire q10;
 wire q20;
 wire s21;
 wire q21;
 wire q30;

 ICGx2_ASAP7_75t_R \u_gate.u_cell  (.CLK(clk),
    .ENA(req_valid),
    .GCLK(gated_clk),
    .SE(scan_en));
 SDFHx1_ASAP7_75t_R f00 (.CLK(clk),
    .D(req_valid),
    .QN(q00),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R f01 (.CLK(clk),
    .D(q00),
    .QN(q01),
    .SE(scan_en),
    .SI(q00));
 SDFHx1_ASAP7_75t_R f02 (.CLK(clk),
    .D(q01),
    .QN(scan_out[0]),
    .SE(scan_en),
    .SI(q00));
 BUFx2_ASAP7_75t_R b10 (.A(scan_in[1]),
    .Y(s10));
 SDFHx1_ASAP7_75t_R f10 (.CLK(clk),
    .D(req_valid),
    .QN(q10),
    .SE(scan_en),
    .SI(s10));
 SDFHx1_ASAP7_75t_R f11 (.CLK(clk),
    .D(q10),
    .QN(scan_out[1]),
    .SE(scan_en),
    .SI(q10));
 SDFHx1_ASAP7_75t_R f20 (.CLK(clk),
    .D(req_valid),
    .QN(q20),
    .SE(scan_en),
    .SI(scan_in[2]));
 INVx1_ASAP7_75t_R i20 (.A(q20),
    .Y(s21));
 SDFHx1_ASAP7_75t_R f21 (.CLK(clk),
    .D(q20),
    .QN(q21),
    .SE(scan_en),
    .SI(s21));
 SDFHx1_ASAP7_75t_R f22 (.CLK(clk),
    .D(q21),
    .QN(scan_out[2]),
    .SE(scan_en),
    .SI(q21));
 SDFHx1_ASAP7_75t_R f30 (.CLK(gated_clk),
    .D(req_valid),
    .QN(q30),
    .SE(scan_en),
    .SI(scan_in[3]));
 SDFHx1_ASAP7_75t_R f31 (.CLK(gated_clk),
    .D(q30),
    .QN(scan_out[3]),
    .SE(scan_en),
    .SI(q30));
endmodule
