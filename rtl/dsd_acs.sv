module dsd_acs (
  input  logic                 clk,
  input  logic                 start_select,
  input  logic [3:0][9:0]      start_value,
  input  logic [3:0][3:0][9:0] branch,
  output logic [3:0][9:0]      metric,
  output logic [3:0][9:0]      best
);

  // branch[target][source]; candidate = metric[source] + branch[target][source]

  logic [3:0][3:0][9:0] candidate;
  logic [3:0][3:0][3:0] wins;
  logic [3:0][3:0] select;
  logic [3:0][9:0] next_metric;

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      for (int i = 0; i < 4; i++) begin
        candidate[t][i] = metric[i] + branch[t][i];
      end
    end

    // modular compare: source i beats a higher source j on a tie
    for (int t = 0; t < 4; t++) begin
      for (int i = 0; i < 4; i++) begin
        wins[t][i][i] = 1'b1;
        for (int j = i + 1; j < 4; j++) begin
          logic [9:0] difference;
          difference = (metric[i] - metric[j]) + (branch[t][i] - branch[t][j]);
          wins[t][i][j] = ~difference[9];
          wins[t][j][i] = difference[9];
        end
      end
    end

    for (int t = 0; t < 4; t++) begin
      for (int i = 0; i < 4; i++) begin
        select[t][i] = &wins[t][i];
      end
    end

    // one-hot selection with the start value as a fifth input
    for (int t = 0; t < 4; t++) begin
      best[t] = '0;
      for (int i = 0; i < 4; i++) begin
        best[t] = best[t] | ({10{select[t][i]}} & candidate[t][i]);
      end
      next_metric[t] = ({10{start_select}} & start_value[t]) | ({10{~start_select}} & best[t]);
    end
  end

  always_ff @(posedge clk) begin
    metric <= next_metric;
  end

endmodule
