module dsd_slice (clk,
    met_valid,
    scan_en,
    post_ready);
 input clk;
 input met_valid;
 input scan_en;
 output post_ready;

 wire net1;
 wire _000001_;
 wire clknet_0_clk;
 wire clknet_leaf_0_forward_clk;

 BUFx16f_ASAP7_75t_L clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 BUFx2_ASAP7_75t_R input1 (.A(met_valid),
    .Y(net1));
 NAND2x1_ASAP7_75t_R _000002_ (.A(net1),
    .B(\u_prior.busy ),
    .Y(_000001_));
 SDFHx1_ASAP7_75t_R \u_prior.busy$_DFF_P_  (.CLK(clknet_0_clk),
    .D(_000001_),
    .SE(scan_en),
    .SI(net1),
    .QN(\u_prior.busy ));
 ICGx1_ASAP7_75t_R \g_engine[0].u_engine.u_forward_gate.u_icg  (.CLK(clknet_0_clk),
    .ENA(\u_prior.busy ),
    .SE(scan_en),
    .GCLK(\g_engine[0].u_engine.forward_clk ));
 BUFx8_ASAP7_75t_L \clkbuf_leaf_0_g_engine[0].u_engine.forward_clk  (.A(\g_engine[0].u_engine.forward_clk ),
    .Y(clknet_leaf_0_forward_clk));
 SDFHx1_ASAP7_75t_R \g_engine[0].u_engine.alpha[0]$_DFF_P_  (.CLK(clknet_leaf_0_forward_clk),
    .D(_000001_),
    .SE(scan_en),
    .SI(\u_prior.busy ),
    .QN(\g_engine[0].u_engine.alpha[0] ));
 BUFx2_ASAP7_75t_R output2 (.A(\u_prior.busy ),
    .Y(post_ready));
endmodule
