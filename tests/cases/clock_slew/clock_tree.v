// =============================================================================
// clock_tree.v : clock root, gate and flops for the clock-slew check
// =============================================================================

module clock_tree (clk, enable, scan_en, d, q);
  input clk;
  input enable;
  input scan_en;
  input d;
  output q;

  wire clk_root;
  wire clk_gated;
  wire [11:0] chain;

  BUFx4_ASAP7_75t_SL u_root (.A(clk), .Y(clk_root));
  ICGx4_ASAP7_75t_R u_gate (.CLK(clk_root), .ENA(enable), .SE(scan_en), .GCLK(clk_gated));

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
  SDFHx1_ASAP7_75t_R u_flop11 (.CLK(clk_gated), .D(chain[10]), .SE(scan_en), .SI(chain[10]), .QN(q));

endmodule
