module dsd_engine (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_enable,
  input  logic                 advance,

  input  logic                 metric_read,
  input  logic [127:0]         metric_rdata,
  input  logic [6:0]           prior0,
  input  logic [6:0]           prior1,
  input  logic [7:0]           prior_sum,

  input  logic                 gamma_valid,
  input  logic [1:0]           gamma_symbol,
  input  logic                 gamma_last,
  input  logic                 step_valid,
  input  logic [3:0]           step_phase,
  input  logic                 backward_valid,
  input  logic                 beta_valid,
  input  logic [3:0]           buffer_phase,

  input  logic                 start_zero,
  input  logic [23:0]          start_boundary,
  input  logic                 boundary_capture,
  output logic [23:0]          boundary,

  output logic [3:0][9:0]      lane_alpha,
  output logic [3:0][3:0][9:0] lane_gamma,
  output logic [3:0][9:0]      lane_beta,
  output logic [6:0]           lane_prior0,
  output logic [6:0]           lane_prior1
);

  // clock gates
  logic engine_clk;
  logic word_clk;
  logic hold_clk;
  logic boundary_clk;
  logic [15:0] entry_clk;
  logic read_done;
  logic boundary_loaded;

  // open from the first branch metric of a pass through the boundary step after its last backward
  // step, and no longer
  dsd_clock_gate u_engine_gate (
    .clk        (clk),
    .enable     ((advance & (gamma_valid | step_valid | backward_valid | beta_valid | boundary_loaded)) | rst),
    .test_enable(test_enable),
    .gated_clk  (engine_clk)
  );

  dsd_clock_gate u_word_gate (
    .clk        (clk),
    .enable     (read_done | rst),
    .test_enable(test_enable),
    .gated_clk  (word_clk)
  );

  dsd_clock_gate u_hold_gate (
    .clk        (engine_clk),
    .enable     ((gamma_valid & (gamma_symbol == 2'd2)) | rst),
    .test_enable(test_enable),
    .gated_clk  (hold_clk)
  );

  // metric word capture, whatever the stall
  logic [127:0] word;
  logic [31:0] hold;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_done <= 1'b0;
    end else begin
      read_done <= metric_read;
    end
  end

  always_ff @(posedge word_clk) begin
    word <= metric_rdata;
  end

  // symbol 3 is kept apart because the next read lands before it is used
  always_ff @(posedge hold_clk) begin
    hold <= word[127:96];
  end

  // forward branch metrics, isolated while idle
  logic [31:0] symbol;
  logic [3:0][9:0] quadrant;
  logic [3:0][9:0] prior_term;
  logic [3:0][3:0][9:0] forward_branch_next;
  logic [3:0][3:0][9:0] forward_branch;
  logic [31:0] forward_metrics;
  logic [6:0] forward_prior0;
  logic [6:0] forward_prior1;
  logic forward_start;

  always_comb begin
    case (gamma_symbol)
      2'd0: symbol = word[31:0];
      2'd1: symbol = word[63:32];
      2'd2: symbol = word[95:64];
      default: symbol = hold;
    endcase
    if (!gamma_valid) begin
      symbol = '0;
    end

    for (int q = 0; q < 4; q++) begin
      quadrant[q] = {2'b00, symbol[8*q +: 8]};
    end

    prior_term[0] = '0;
    prior_term[1] = {{3{prior0[6]}}, prior0};
    prior_term[2] = {{2{prior_sum[7]}}, prior_sum};
    prior_term[3] = {{3{prior1[6]}}, prior1};
    if (!gamma_valid) begin
      prior_term = '0;
    end

    // forward_branch[next state][previous state]
    for (int next = 0; next < 4; next++) begin
      for (int previous = 0; previous < 4; previous++) begin
        forward_branch_next[next][previous] = quadrant[next] + prior_term[(next - previous) & 3];
      end
    end
  end

  always_ff @(posedge engine_clk) begin
    forward_branch <= forward_branch_next;
    forward_metrics <= symbol;
    forward_prior0 <= gamma_valid ? prior0 : 7'd0;
    forward_prior1 <= gamma_valid ? prior1 : 7'd0;
    forward_start <= gamma_last | ~gamma_valid;
  end

  // forward recursion
  logic [3:0][9:0] alpha;

  dsd_acs u_forward (
    .clk         (engine_clk),
    .start_select(forward_start),
    .start_value ('0),
    .branch      (forward_branch),
    .metric      (alpha)
  );

  // reversal buffer; the address direction alternates between windows
  logic direction;
  logic [3:0] entry_index;
  logic [85:0] entry [16];
  logic [85:0] entry_write;
  logic [85:0] entry_read;

  assign entry_index = direction ? (4'd15 - buffer_phase) : buffer_phase;
  assign entry_write = {alpha, forward_metrics, forward_prior0, forward_prior1};

  always_ff @(posedge engine_clk) begin
    if (step_phase == 4'd15) begin
      direction <= ~direction;
    end
  end

  for (genvar index = 0; index < 16; index++) begin : g_entry
    dsd_clock_gate u_entry_gate (
      .clk        (engine_clk),
      .enable     ((step_valid & (entry_index == index)) | rst),
      .test_enable(test_enable),
      .gated_clk  (entry_clk[index])
    );

    logic [85:0] value;

    always_ff @(posedge entry_clk[index]) begin
      value <= entry_write;
    end

    assign entry[index] = value;
  end

  assign entry_read = entry[entry_index];

  // backward branch metrics, isolated while idle
  logic [3:0][9:0] read_alpha;
  logic [31:0] read_metrics;
  logic [6:0] read_prior0;
  logic [6:0] read_prior1;
  logic [7:0] read_prior_sum;
  logic [3:0][9:0] read_quadrant;
  logic [3:0][9:0] read_prior_term;
  logic [3:0][3:0][9:0] backward_branch_next;
  logic [3:0][3:0][9:0] backward_branch;
  logic backward_start;

  always_comb begin
    {read_alpha, read_metrics, read_prior0, read_prior1} = entry_read;
    if (!backward_valid) begin
      read_alpha = '0;
      read_metrics = '0;
      read_prior0 = '0;
      read_prior1 = '0;
    end
    read_prior_sum = {read_prior0[6], read_prior0} + {read_prior1[6], read_prior1};

    for (int q = 0; q < 4; q++) begin
      read_quadrant[q] = {2'b00, read_metrics[8*q +: 8]};
    end

    read_prior_term[0] = '0;
    read_prior_term[1] = {{3{read_prior0[6]}}, read_prior0};
    read_prior_term[2] = {{2{read_prior_sum[7]}}, read_prior_sum};
    read_prior_term[3] = {{3{read_prior1[6]}}, read_prior1};

    // backward_branch[previous state][next state]
    for (int previous = 0; previous < 4; previous++) begin
      for (int next = 0; next < 4; next++) begin
        backward_branch_next[previous][next] = read_quadrant[next] + read_prior_term[(next - previous) & 3];
      end
    end
  end

  always_ff @(posedge engine_clk) begin
    backward_branch <= backward_branch_next;
    lane_alpha <= read_alpha;
    lane_prior0 <= read_prior0;
    lane_prior1 <= read_prior1;
    backward_start <= (step_phase == 4'd15);
  end

  assign lane_gamma = backward_branch;

  // backward recursion, restarted at every window
  logic [3:0][9:0] start_value;

  always_comb begin
    start_value[0] = '0;
    for (int s = 1; s < 4; s++) begin
      start_value[s] = {{2{start_boundary[8*s-1]}}, start_boundary[8*(s-1) +: 8]};
    end
    if (start_zero) begin
      start_value = '0;
    end
  end

  dsd_acs u_backward (
    .clk         (engine_clk),
    .start_select(backward_start),
    .start_value (start_value),
    .branch      (backward_branch),
    .metric      (lane_beta)
  );

  // boundary step outside the loop
  // The loop's maximum in the last step of a window is never registered, because the loop loads the
  // next start instead. Side registers keep that step's inputs, and the step is repeated one cycle later.
  logic best_clk;
  logic [3:0][9:0] boundary_metric;
  logic [3:0][3:0][9:0] boundary_branch;
  logic [3:0][9:0] boundary_max;
  logic [3:0][7:0] boundary_best;
  logic [3:1][7:0] boundary_diff;

  dsd_clock_gate u_boundary_gate (
    .clk        (engine_clk),
    .enable     ((backward_start & boundary_capture) | rst),
    .test_enable(test_enable),
    .gated_clk  (boundary_clk)
  );

  always_ff @(posedge boundary_clk) begin
    boundary_metric <= lane_beta;
    boundary_branch <= backward_branch;
  end

  always_ff @(posedge engine_clk) begin
    boundary_loaded <= backward_start & boundary_capture;
  end

  dsd_clock_gate u_best_gate (
    .clk        (engine_clk),
    .enable     (boundary_loaded | rst),
    .test_enable(test_enable),
    .gated_clk  (best_clk)
  );

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      boundary_max[s] = dsd_pkg::step_max(boundary_metric, boundary_branch[s]);
    end
  end

  // the stored difference needs only the low byte of each metric
  always_ff @(posedge best_clk) begin
    for (int s = 0; s < 4; s++) begin
      boundary_best[s] <= boundary_max[s][7:0];
    end
  end

  // normalized to state 0
  always_comb begin
    for (int s = 1; s < 4; s++) begin
      boundary_diff[s] = boundary_best[s] - boundary_best[0];
    end
    boundary = {boundary_diff[3], boundary_diff[2], boundary_diff[1]};
  end

endmodule
