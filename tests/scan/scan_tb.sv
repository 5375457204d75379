`timescale 1ns/1ps

module scan_tb;

  import dsd_pkg::*;

  localparam int CHAINS = 8;
  localparam real HALF_PERIOD = 5.0;

  logic shift_clock = 1'b0;
  logic [127:0] met_data = '0;
  logic [LLR_BUS_WIDTH-1:0] post_llr = '0;
  logic [3:0] reg_addr = '0;
  logic [15:0] reg_wdata = '0;
  logic [CHAINS-1:0] scan_in = '0;
  logic met_ready;
  logic post_ready;
  logic ext_valid;
  logic [LLR_BUS_WIDTH-1:0] ext_llr;
  logic [1:0] ext_slot;
  logic [7:0] ext_pos;
  logic [1:0] ext_pass;
  logic reg_ack;
  logic [15:0] reg_rdata;
  logic [CHAINS-1:0] scan_out;

  // the tester drives both clock ports from one source
  dsd_slice dut (
    .clk(shift_clock),
    .rst_n(1'b1),
    .met_valid(1'b0),
    .met_ready(met_ready),
    .met_data(met_data),
    .post_valid(1'b0),
    .post_ready(post_ready),
    .post_llr(post_llr),
    .ext_valid(ext_valid),
    .ext_ready(1'b0),
    .ext_llr(ext_llr),
    .ext_slot(ext_slot),
    .ext_pos(ext_pos),
    .ext_pass(ext_pass),
    .clk_reg(shift_clock),
    .rst_reg_n(1'b1),
    .reg_req(1'b0),
    .reg_we(1'b0),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int cycles;
  int seed;
  string trace_path;
  int trace;

  // scan_in changes while the clock is low, and scan_out is sampled late in the high phase, after the
  // edge of the same cycle has moved the chain
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles <= 0) $fatal(1, "scan_tb: +cycles=N is required");
    if (!$value$plusargs("trace=%s", trace_path)) $fatal(1, "scan_tb: +trace=FILE is required");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    trace = $fopen(trace_path, "w");
    if (trace == 0) $fatal(1, "scan_tb: cannot write %s", trace_path);
    void'($urandom(seed));

    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = CHAINS'($urandom);
      #(HALF_PERIOD);
      shift_clock = 1'b1;
      #(HALF_PERIOD - 1.0);
      $fdisplay(trace, "%b %b", scan_in, scan_out);
      #1.0;
      shift_clock = 1'b0;
    end

    $fclose(trace);
    $finish;
  end

endmodule
