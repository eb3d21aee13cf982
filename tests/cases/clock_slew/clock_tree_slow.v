// =============================================================================
// clock_tree_slow.v : clock root, gate and flops for the clock-slew check
// =============================================================================

module clock_tree (clk, enable, scan_en, d, q);
  input clk;
  input enable;
  input scan_en;
  input d;
  output q;

  wire clk_root;
  wire clk_gated;
  wire [47:0] chain;

  BUFx4_ASAP7_75t_SL u_root (.A(clk), .Y(clk_root));
  ICGx1_ASAP7_75t_R u_gate (.CLK(clk_root), .ENA(enable), .SE(scan_en), .GCLK(clk_gated));

  SDFHx1_ASAP7_75t_R u_flop0 (.CLK(clk_root), .D(d), .SE(scan_en), .SI(d), .QN(chain[0]));
  SDFHx1_ASAP7_75t_R u_flop1 (.CLK(clk_root), .D(chain[0]), .SE(scan_en), .SI(chain[0]), .QN(chain[1]));
  SDFHx1_ASAP7_75t_R u_flop2 (.CLK(clk_root), .D(chain[1]), .SE(scan_en), .SI(chain[1]), .QN(chain[2]));
  SDFHx1_ASAP7_75t_R u_flop3 (.CLK(clk_root), .D(chain[2]), .SE(scan_en), .SI(chain[2]), .QN(chain[3]));
  SDFHx1_ASAP7_75t_R u_flop4 (.CLK(clk_root), .D(chain[3]), .SE(scan_en), .SI(chain[3]), .QN(chain[4]));
  SDFHx1_ASAP7_75t_R u_flop5 (.CLK(clk_root), .D(chain[4]), .SE(scan_en), .SI(chain[4]), .QN(chain[5]));
  SDFHx1_ASAP7_75t_R u_flop6 (.CLK(clk_root), .D(chain[5]), .SE(scan_en), .SI(chain[5]), .QN(chain[6]));
  SDFHx1_ASAP7_75t_R u_flop7 (.CLK(clk_root), .D(chain[6]), .SE(scan_en), .SI(chain[6]), .QN(chain[7]));
  SDFHx1_ASAP7_75t_R u_flop8 (.CLK(clk_gated), .D(chain[7]), .SE(scan_en), .SI(chain[7]), .QN(chain[8]));
  SDFHx1_ASAP7_75t_R u_flop9 (.CLK(clk_gated), .D(chain[8]), .SE(scan_en), .SI(chain[8]), .QN(chain[9]));
  SDFHx1_ASAP7_75t_R u_flop10 (.CLK(clk_gated), .D(chain[9]), .SE(scan_en), .SI(chain[9]), .QN(chain[10]));
  SDFHx1_ASAP7_75t_R u_flop11 (.CLK(clk_gated), .D(chain[10]), .SE(scan_en), .SI(chain[10]), .QN(chain[11]));
  SDFHx1_ASAP7_75t_R u_flop12 (.CLK(clk_gated), .D(chain[11]), .SE(scan_en), .SI(chain[11]), .QN(chain[12]));
  SDFHx1_ASAP7_75t_R u_flop13 (.CLK(clk_gated), .D(chain[12]), .SE(scan_en), .SI(chain[12]), .QN(chain[13]));
  SDFHx1_ASAP7_75t_R u_flop14 (.CLK(clk_gated), .D(chain[13]), .SE(scan_en), .SI(chain[13]), .QN(chain[14]));
  SDFHx1_ASAP7_75t_R u_flop15 (.CLK(clk_gated), .D(chain[14]), .SE(scan_en), .SI(chain[14]), .QN(chain[15]));
  SDFHx1_ASAP7_75t_R u_flop16 (.CLK(clk_gated), .D(chain[15]), .SE(scan_en), .SI(chain[15]), .QN(chain[16]));
  SDFHx1_ASAP7_75t_R u_flop17 (.CLK(clk_gated), .D(chain[16]), .SE(scan_en), .SI(chain[16]), .QN(chain[17]));
  SDFHx1_ASAP7_75t_R u_flop18 (.CLK(clk_gated), .D(chain[17]), .SE(scan_en), .SI(chain[17]), .QN(chain[18]));
  SDFHx1_ASAP7_75t_R u_flop19 (.CLK(clk_gated), .D(chain[18]), .SE(scan_en), .SI(chain[18]), .QN(chain[19]));
  SDFHx1_ASAP7_75t_R u_flop20 (.CLK(clk_gated), .D(chain[19]), .SE(scan_en), .SI(chain[19]), .QN(chain[20]));
  SDFHx1_ASAP7_75t_R u_flop21 (.CLK(clk_gated), .D(chain[20]), .SE(scan_en), .SI(chain[20]), .QN(chain[21]));
  SDFHx1_ASAP7_75t_R u_flop22 (.CLK(clk_gated), .D(chain[21]), .SE(scan_en), .SI(chain[21]), .QN(chain[22]));
  SDFHx1_ASAP7_75t_R u_flop23 (.CLK(clk_gated), .D(chain[22]), .SE(scan_en), .SI(chain[22]), .QN(chain[23]));
  SDFHx1_ASAP7_75t_R u_flop24 (.CLK(clk_gated), .D(chain[23]), .SE(scan_en), .SI(chain[23]), .QN(chain[24]));
  SDFHx1_ASAP7_75t_R u_flop25 (.CLK(clk_gated), .D(chain[24]), .SE(scan_en), .SI(chain[24]), .QN(chain[25]));
  SDFHx1_ASAP7_75t_R u_flop26 (.CLK(clk_gated), .D(chain[25]), .SE(scan_en), .SI(chain[25]), .QN(chain[26]));
  SDFHx1_ASAP7_75t_R u_flop27 (.CLK(clk_gated), .D(chain[26]), .SE(scan_en), .SI(chain[26]), .QN(chain[27]));
  SDFHx1_ASAP7_75t_R u_flop28 (.CLK(clk_gated), .D(chain[27]), .SE(scan_en), .SI(chain[27]), .QN(chain[28]));
  SDFHx1_ASAP7_75t_R u_flop29 (.CLK(clk_gated), .D(chain[28]), .SE(scan_en), .SI(chain[28]), .QN(chain[29]));
  SDFHx1_ASAP7_75t_R u_flop30 (.CLK(clk_gated), .D(chain[29]), .SE(scan_en), .SI(chain[29]), .QN(chain[30]));
  SDFHx1_ASAP7_75t_R u_flop31 (.CLK(clk_gated), .D(chain[30]), .SE(scan_en), .SI(chain[30]), .QN(chain[31]));
  SDFHx1_ASAP7_75t_R u_flop32 (.CLK(clk_gated), .D(chain[31]), .SE(scan_en), .SI(chain[31]), .QN(chain[32]));
  SDFHx1_ASAP7_75t_R u_flop33 (.CLK(clk_gated), .D(chain[32]), .SE(scan_en), .SI(chain[32]), .QN(chain[33]));
  SDFHx1_ASAP7_75t_R u_flop34 (.CLK(clk_gated), .D(chain[33]), .SE(scan_en), .SI(chain[33]), .QN(chain[34]));
  SDFHx1_ASAP7_75t_R u_flop35 (.CLK(clk_gated), .D(chain[34]), .SE(scan_en), .SI(chain[34]), .QN(chain[35]));
  SDFHx1_ASAP7_75t_R u_flop36 (.CLK(clk_gated), .D(chain[35]), .SE(scan_en), .SI(chain[35]), .QN(chain[36]));
  SDFHx1_ASAP7_75t_R u_flop37 (.CLK(clk_gated), .D(chain[36]), .SE(scan_en), .SI(chain[36]), .QN(chain[37]));
  SDFHx1_ASAP7_75t_R u_flop38 (.CLK(clk_gated), .D(chain[37]), .SE(scan_en), .SI(chain[37]), .QN(chain[38]));
  SDFHx1_ASAP7_75t_R u_flop39 (.CLK(clk_gated), .D(chain[38]), .SE(scan_en), .SI(chain[38]), .QN(chain[39]));
  SDFHx1_ASAP7_75t_R u_flop40 (.CLK(clk_gated), .D(chain[39]), .SE(scan_en), .SI(chain[39]), .QN(chain[40]));
  SDFHx1_ASAP7_75t_R u_flop41 (.CLK(clk_gated), .D(chain[40]), .SE(scan_en), .SI(chain[40]), .QN(chain[41]));
  SDFHx1_ASAP7_75t_R u_flop42 (.CLK(clk_gated), .D(chain[41]), .SE(scan_en), .SI(chain[41]), .QN(chain[42]));
  SDFHx1_ASAP7_75t_R u_flop43 (.CLK(clk_gated), .D(chain[42]), .SE(scan_en), .SI(chain[42]), .QN(chain[43]));
  SDFHx1_ASAP7_75t_R u_flop44 (.CLK(clk_gated), .D(chain[43]), .SE(scan_en), .SI(chain[43]), .QN(chain[44]));
  SDFHx1_ASAP7_75t_R u_flop45 (.CLK(clk_gated), .D(chain[44]), .SE(scan_en), .SI(chain[44]), .QN(chain[45]));
  SDFHx1_ASAP7_75t_R u_flop46 (.CLK(clk_gated), .D(chain[45]), .SE(scan_en), .SI(chain[45]), .QN(chain[46]));
  SDFHx1_ASAP7_75t_R u_flop47 (.CLK(clk_gated), .D(chain[46]), .SE(scan_en), .SI(chain[46]), .QN(q));

endmodule
