// =============================================================================
// tilapia_ldu_skewed.v : issue and request registers clocked late
// =============================================================================

module tilapia_ldu (clk, scan_en, scan_in, ld0_valid, rf0_wen);
 input clk;
 input scan_en;
 input scan_in;
 input ld0_valid;
 output rf0_wen;

 wire clk_root;
 wire clk_a1;
 wire clk_delay0;
 wire clk_delay1;
 wire clk_delay2;
 wire clk_late;
 wire zero;
 wire one;
 wire scan_en_late;
 wire scan_en_leaf;
 wire i0_q;
 wire a1_q0;
 wire a1_q1;
 wire a1_q2;
 wire a1_q3;
 wire rsp0;
 wire rsp1;
 wire rsp2;
 wire rsp3;
 wire r7_d;
 wire r7_q;
 wire clk_r8;

 TIELOx1_ASAP7_75t_R tie_low (.L(zero));
 TIEHIx1_ASAP7_75t_R tie_high (.H(one));
 HB4xp67_ASAP7_75t_R scan_en_hold_0 (.A(scan_en),
    .Y(scan_en_late));
 HB4xp67_ASAP7_75t_R scan_en_hold_1 (.A(scan_en_late),
    .Y(scan_en_leaf));
 BUFx2_ASAP7_75t_R clkbuf_root (.A(clk),
    .Y(clk_root));
 BUFx2_ASAP7_75t_R clkbuf_a1 (.A(clk_root),
    .Y(clk_a1));
 HB4xp67_ASAP7_75t_R clkdelay_0 (.A(clk_a1),
    .Y(clk_delay0));
 HB4xp67_ASAP7_75t_R clkdelay_1 (.A(clk_delay0),
    .Y(clk_delay1));
 HB4xp67_ASAP7_75t_R clkdelay_2 (.A(clk_delay1),
    .Y(clk_delay2));
 HB4xp67_ASAP7_75t_R clkdelay_3 (.A(clk_delay2),
    .Y(clk_late));
 SDFHx1_ASAP7_75t_R \u_issue.i0_ld_valid[0]$_DFF_P_  (.CLK(clk_late),
    .D(ld0_valid),
    .QN(i0_q),
    .SE(scan_en_leaf),
    .SI(scan_in));
 SDFHx1_ASAP7_75t_R \u_arbiter.req_valid[0]$_DFF_P_  (.CLK(clk_late),
    .D(i0_q),
    .QN(a1_q0),
    .SE(scan_en_leaf),
    .SI(i0_q));
 SDFHx1_ASAP7_75t_R \u_arbiter.req_valid[1]$_DFF_P_  (.CLK(clk_late),
    .D(i0_q),
    .QN(a1_q1),
    .SE(scan_en_leaf),
    .SI(a1_q0));
 SDFHx1_ASAP7_75t_R \u_arbiter.req_valid[2]$_DFF_P_  (.CLK(clk_late),
    .D(i0_q),
    .QN(a1_q2),
    .SE(scan_en_leaf),
    .SI(a1_q1));
 SDFHx1_ASAP7_75t_R \u_arbiter.req_valid[3]$_DFF_P_  (.CLK(clk_late),
    .D(i0_q),
    .QN(a1_q3),
    .SE(scan_en_leaf),
    .SI(a1_q2));
 ldu_bank u_bank0 (.clk(clk_root),
    .rst_n(one),
    .scan_en(scan_en_leaf),
    .req_valid(a1_q0),
    .rsp_valid(rsp0),
    .scan_in({zero, zero, zero, zero}));
 ldu_bank u_bank1 (.clk(clk_root),
    .rst_n(one),
    .scan_en(scan_en_leaf),
    .req_valid(a1_q1),
    .rsp_valid(rsp1),
    .scan_in({zero, zero, zero, zero}));
 ldu_bank u_bank2 (.clk(clk_root),
    .rst_n(one),
    .scan_en(scan_en_leaf),
    .req_valid(a1_q2),
    .rsp_valid(rsp2),
    .scan_in({zero, zero, zero, zero}));
 ldu_bank u_bank3 (.clk(clk_root),
    .rst_n(one),
    .scan_en(scan_en_leaf),
    .req_valid(a1_q3),
    .rsp_valid(rsp3),
    .scan_in({zero, zero, zero, zero}));
 OR4x1_ASAP7_75t_R return_or (.A(rsp0),
    .B(rsp1),
    .C(rsp2),
    .D(rsp3),
    .Y(r7_d));
 SDFHx1_ASAP7_75t_R \u_return_xbar.g_lane[0].r7_lane[0]$_DFF_P_  (.CLK(clk_a1),
    .D(r7_d),
    .QN(r7_q),
    .SE(scan_en_leaf),
    .SI(a1_q3));
 ICGx1_ASAP7_75t_R \u_return_xbar.g_lane[0].u_r8_gate  (.CLK(clk_a1),
    .ENA(r7_q),
    .SE(scan_en_leaf),
    .GCLK(clk_r8));
 SDFHx1_ASAP7_75t_R \u_return_xbar.g_lane[0].r8_lane[0]$_DFF_P_  (.CLK(clk_r8),
    .D(r7_q),
    .QN(rf0_wen),
    .SE(scan_en_leaf),
    .SI(r7_q));
endmodule
