module dsd_llr_lane (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_enable,
  input  logic                 advance,
  input  logic [4:0]           stage_valid,

  input  logic [3:0][9:0]      alpha,
  input  logic [3:0][3:0][9:0] gamma,
  input  logic [3:0][9:0]      beta,
  input  logic [6:0]           prior0,
  input  logic [6:0]           prior1,

  output logic [11:0]          extrinsic
);

  logic [4:0] stage_clk;

  for (genvar stage = 0; stage < 5; stage++) begin : g_stage_gate
    dsd_clock_gate u_gate (
      .clk        (clk),
      .enable     ((advance & stage_valid[stage]) | rst),
      .test_enable(test_enable),
      .gated_clk  (stage_clk[stage])
    );
  end

  // stage 1: state metrics relative to state 0
  logic [3:1][9:0] alpha_rel;
  logic [3:0][9:0] beta_rel;
  logic [3:0][3:0][11:0] gamma_beta_next;
  logic [3:1][9:0] alpha_norm;
  logic [3:0][3:0][11:0] gamma_beta;
  logic [6:0] prior0_s1;
  logic [6:0] prior1_s1;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      beta_rel[s] = beta[s] - beta[0];
    end
    for (int s = 1; s < 4; s++) begin
      alpha_rel[s] = alpha[s] - alpha[0];
    end
    for (int s = 0; s < 4; s++) begin
      for (int next = 0; next < 4; next++) begin
        gamma_beta_next[s][next] = {{2{gamma[s][next][9]}}, gamma[s][next]} + {{2{beta_rel[next][9]}}, beta_rel[next]};
      end
    end
  end

  always_ff @(posedge stage_clk[0]) begin
    alpha_norm <= alpha_rel;
    gamma_beta <= gamma_beta_next;
    prior0_s1 <= prior0;
    prior1_s1 <= prior1;
  end

  // stage 2: transition sums, first level of the maxima
  // group 0: b0 = 1, group 1: b0 = 0, group 2: b1 = 1, group 3: b1 = 0
  logic [3:0][3:0][11:0] total;
  logic [3:0][3:0][11:0] pair_max_next;
  logic [3:0][3:0][11:0] pair_max;
  logic [6:0] prior0_s2;
  logic [6:0] prior1_s2;

  function automatic logic [11:0] signed_max(input logic [11:0] a, input logic [11:0] b);
    signed_max = ($signed(a) >= $signed(b)) ? a : b;
  endfunction

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int next = 0; next < 4; next++) begin
        if (s == 0) begin
          total[s][next] = gamma_beta[s][next];
        end else begin
          total[s][next] = {{2{alpha_norm[s][9]}}, alpha_norm[s]} + gamma_beta[s][next];
        end
      end
    end

    // step d = next - s; b0 is 1 for d = 1, 2 and b1 is 1 for d = 2, 3
    for (int s = 0; s < 4; s++) begin
      pair_max_next[0][s] = signed_max(total[s][(s + 1) & 3], total[s][(s + 2) & 3]);
      pair_max_next[1][s] = signed_max(total[s][s], total[s][(s + 3) & 3]);
      pair_max_next[2][s] = signed_max(total[s][(s + 2) & 3], total[s][(s + 3) & 3]);
      pair_max_next[3][s] = signed_max(total[s][s], total[s][(s + 1) & 3]);
    end
  end

  always_ff @(posedge stage_clk[1]) begin
    pair_max <= pair_max_next;
    prior0_s2 <= prior0_s1;
    prior1_s2 <= prior1_s1;
  end

  // stage 3: maxima of each group
  logic [3:0][11:0] group_max_next;
  logic [3:0][11:0] group_max;
  logic [6:0] prior0_s3;
  logic [6:0] prior1_s3;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      group_max_next[g] = signed_max(signed_max(pair_max[g][0], pair_max[g][1]), signed_max(pair_max[g][2], pair_max[g][3]));
    end
  end

  always_ff @(posedge stage_clk[2]) begin
    group_max <= group_max_next;
    prior0_s3 <= prior0_s2;
    prior1_s3 <= prior1_s2;
  end

  // stage 4: a posteriori LLRs
  logic [11:0] llr0;
  logic [11:0] llr1;
  logic [6:0] prior0_s4;
  logic [6:0] prior1_s4;

  always_ff @(posedge stage_clk[3]) begin
    llr0 <= group_max[0] - group_max[1];
    llr1 <= group_max[2] - group_max[3];
    prior0_s4 <= prior0_s3;
    prior1_s4 <= prior1_s3;
  end

  // stage 5: extrinsic, saturated to 6 bits
  logic [11:0] difference0;
  logic [11:0] difference1;

  function automatic logic [5:0] saturate(input logic [11:0] value);
    if ($signed(value) > 12'sd31) begin
      saturate = 6'd31;
    end else if ($signed(value) < -12'sd32) begin
      saturate = 6'b100000;
    end else begin
      saturate = value[5:0];
    end
  endfunction

  assign difference0 = llr0 - {{5{prior0_s4[6]}}, prior0_s4};
  assign difference1 = llr1 - {{5{prior1_s4[6]}}, prior1_s4};

  always_ff @(posedge stage_clk[4]) begin
    extrinsic <= {saturate(difference1), saturate(difference0)};
  end

endmodule
