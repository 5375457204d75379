module dsd_acs (
  input  logic                 clk,
  input  logic                 start_select,
  input  logic [3:0][9:0]      start_value,
  input  logic [3:0][3:0][9:0] branch,
  output logic [3:0][9:0]      metric
);

  // branch[target][source]

  logic [3:0][9:0] best;
  logic [3:0][9:0] next_metric;

  // the start value as a fifth input of the selection
  always_comb begin
    for (int t = 0; t < 4; t++) begin
      best[t] = dsd_pkg::step_max(metric, branch[t]);
      next_metric[t] = ({10{start_select}} & start_value[t]) | ({10{~start_select}} & best[t]);
    end
  end

  always_ff @(posedge clk) begin
    metric <= next_metric;
  end

endmodule
