// bad input for the clock checks: a late input register, few gated flops, slvt delay cells, flops on the clock port
module unbalanced (clk, scan_en, en, d, q);
  input clk;
  input scan_en;
  input en;
  input d;
  output q;

  wire gated_clk;
  wire [8:0] late_clk;
  wire [6:0] stage;

  ICGx1_ASAP7_75t_R u_gate (.CLK(clk), .ENA(en), .SE(scan_en), .GCLK(gated_clk));

  assign late_clk[0] = clk;
  BUFx2_ASAP7_75t_SL u_delay_1 (.A(late_clk[0]), .Y(late_clk[1]));
  BUFx2_ASAP7_75t_SL u_delay_2 (.A(late_clk[1]), .Y(late_clk[2]));
  BUFx2_ASAP7_75t_SL u_delay_3 (.A(late_clk[2]), .Y(late_clk[3]));
  BUFx2_ASAP7_75t_SL u_delay_4 (.A(late_clk[3]), .Y(late_clk[4]));
  BUFx2_ASAP7_75t_SL u_delay_5 (.A(late_clk[4]), .Y(late_clk[5]));
  BUFx2_ASAP7_75t_SL u_delay_6 (.A(late_clk[5]), .Y(late_clk[6]));
  BUFx2_ASAP7_75t_SL u_delay_7 (.A(late_clk[6]), .Y(late_clk[7]));
  BUFx2_ASAP7_75t_SL u_delay_8 (.A(late_clk[7]), .Y(late_clk[8]));

  DFFHQNx1_ASAP7_75t_R u_input (.CLK(late_clk[8]), .D(d), .QN(stage[0]));
  DFFHQNx1_ASAP7_75t_R u_gated_1 (.CLK(gated_clk), .D(stage[0]), .QN(stage[1]));
  DFFHQNx1_ASAP7_75t_R u_gated_2 (.CLK(gated_clk), .D(stage[1]), .QN(stage[2]));
  DFFHQNx1_ASAP7_75t_R u_free_1 (.CLK(clk), .D(stage[2]), .QN(stage[3]));
  DFFHQNx1_ASAP7_75t_R u_free_2 (.CLK(clk), .D(stage[3]), .QN(stage[4]));
  DFFHQNx1_ASAP7_75t_R u_free_3 (.CLK(clk), .D(stage[4]), .QN(stage[5]));
  DFFHQNx1_ASAP7_75t_R u_free_4 (.CLK(clk), .D(stage[5]), .QN(stage[6]));
  DFFHQNx1_ASAP7_75t_R u_output (.CLK(clk), .D(stage[6]), .QN(q));
endmodule
