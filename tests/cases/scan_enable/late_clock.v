// bad input for the scan enable timing: one scan flop is clocked through a delay chain, so scan_en,
// launched from the mean clock arrival, changes inside that flop's hold window
module late_clock (clk, scan_en, en, scan_in, d, scan_out);
  input clk;
  input scan_en;
  input en;
  input scan_in;
  input [2:0] d;
  output scan_out;

  wire gated_clk;
  wire [12:0] late_clk;
  wire [2:0] chain;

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
  BUFx2_ASAP7_75t_SL u_delay_9 (.A(late_clk[8]), .Y(late_clk[9]));
  BUFx2_ASAP7_75t_SL u_delay_10 (.A(late_clk[9]), .Y(late_clk[10]));
  BUFx2_ASAP7_75t_SL u_delay_11 (.A(late_clk[10]), .Y(late_clk[11]));
  BUFx2_ASAP7_75t_SL u_delay_12 (.A(late_clk[11]), .Y(late_clk[12]));

  SDFHx1_ASAP7_75t_R u_free (.CLK(clk), .D(d[0]), .SE(scan_en), .SI(scan_in), .QN(chain[0]));
  SDFHx1_ASAP7_75t_R u_gated (.CLK(gated_clk), .D(d[1]), .SE(scan_en), .SI(chain[0]), .QN(chain[1]));
  SDFHx1_ASAP7_75t_R u_late (.CLK(late_clk[12]), .D(d[2]), .SE(scan_en), .SI(chain[1]), .QN(chain[2]));
  BUFx2_ASAP7_75t_R u_scan_out (.A(chain[2]), .Y(scan_out));
endmodule
