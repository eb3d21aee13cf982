// =============================================================================
// ldu_bank.v : one bit of the bank's hit path, B2 to B6
// =============================================================================

module ldu_bank (clk, rst_n, scan_en, req_valid, rsp_valid, scan_in, scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input req_valid;
 output rsp_valid;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire clk_leaf;
 wire b2_q;
 wire b2_late;
 wire b2_later;
 wire b4_q;
 wire b5_q;
 wire [7:0] addr;
 wire [127:0] read_data;

 BUFx12f_ASAP7_75t_R clkbuf_bank (.A(clk),
    .Y(clk_leaf));
 SDFHx1_ASAP7_75t_R \u_input.valid$_DFF_P_  (.CLK(clk_leaf),
    .D(req_valid),
    .QN(b2_q),
    .SE(scan_en),
    .SI(scan_in[0]));
 HB4xp67_ASAP7_75t_R hold_0 (.A(b2_q),
    .Y(b2_late));
 HB4xp67_ASAP7_75t_R hold_1 (.A(b2_late),
    .Y(b2_later));
 HB4xp67_ASAP7_75t_R hold_2 (.A(b2_later),
    .Y(addr[0]));
 fakeram_256x128 \u_data_w0_lo.u_macro  (.clk(clk_leaf),
    .addr_in(addr),
    .rd_out(read_data));
 SDFHx1_ASAP7_75t_R \u_ways.way_data[0]$_DFF_P_  (.CLK(clk_leaf),
    .D(read_data[0]),
    .QN(b4_q),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R \u_syndrome.data[0]$_DFF_P_  (.CLK(clk_leaf),
    .D(b4_q),
    .QN(b5_q),
    .SE(scan_en),
    .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_R \u_output.rsp_valid$_DFF_P_  (.CLK(clk_leaf),
    .D(b5_q),
    .QN(rsp_valid),
    .SE(scan_en),
    .SI(scan_in[3]));
endmodule
