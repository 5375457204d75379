`timescale 1ns/1ps

module fourstate_tb;

  import dsd_pkg::*;

  localparam int CHECK_START = 5;
  localparam int QUIET_REG_CYCLES = 300;
  localparam int RUN_CYCLES = 400;
  localparam int ACK_LIMIT = 64;
  localparam int READY_LIMIT = 8;

  logic clk = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic met_valid = 1'b0;
  logic met_ready;
  logic [127:0] met_data = 'x;
  logic post_valid = 1'b0;
  logic post_ready;
  logic [LLR_BUS_WIDTH-1:0] post_llr = 'x;
  logic ext_valid;
  logic ext_ready = 1'b1;
  logic [LLR_BUS_WIDTH-1:0] ext_llr;
  logic [1:0] ext_slot;
  logic [7:0] ext_pos;
  logic [1:0] ext_pass;
  logic reg_req = 1'b0;
  logic reg_we = 1'bx;
  logic [3:0] reg_addr = 'x;
  logic [15:0] reg_wdata = 'x;
  logic reg_ack;
  logic [15:0] reg_rdata;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 'x;
  logic [7:0] scan_out;

  dsd_slice dut (.*);

  // clk_reg is offset so that its edges never meet a clk edge
  localparam real REG_PHASE_NS = 3.7;

  always #0.625 clk = ~clk;

  initial begin
    #(REG_PHASE_NS);
    forever #5 clk_reg = ~clk_reg;
  end

  task automatic fail(input string reason);
    $display("FOURSTATE FAIL %s at %0.3f ns", reason, $realtime);
    $finish(0);
  endtask

  function automatic bit known(input logic [15:0] value);
    return !$isunknown(value);
  endfunction

  // resets, both applied from time 0 and released apart
  int core_reset_cycles = 12;
  int reg_reset_cycles = 12;
  int core_edges = 0;
  int reg_edges = 0;

  initial begin
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("reg_reset_cycles=%d", reg_reset_cycles));
    if (core_reset_cycles < 8 || reg_reset_cycles < 8) begin
      fail("reset shorter than 8 cycles requested");
    end
  end

  always @(posedge clk) core_edges <= core_edges + 1;
  always @(posedge clk_reg) reg_edges <= reg_edges + 1;

  initial begin
    wait (core_edges == core_reset_cycles);
    @(negedge clk);
    rst_n = 1'b1;
  end

  initial begin
    wait (reg_edges == reg_reset_cycles);
    @(negedge clk_reg);
    rst_reg_n = 1'b1;
  end

  // expected values, sampled mid-cycle
  bit met_ready_open = 1'b0;
  bit access_open = 1'b0;

  always @(negedge clk) begin
    if (core_edges >= CHECK_START) begin
      if (!known(met_ready)) fail("met_ready unknown");
      if (!known(post_ready)) fail("post_ready unknown");
      if (!known(ext_valid)) fail("ext_valid unknown");
      if (post_ready !== 1'b0) fail("post_ready high without a pass 0");
      if (ext_valid !== 1'b0) fail("ext_valid high without a group");
      if (!met_ready_open && met_ready !== 1'b0) fail("met_ready high before run was written");
    end
  end

  always @(negedge clk_reg) begin
    if (reg_edges >= CHECK_START) begin
      if (!known(reg_ack)) fail("reg_ack unknown");
      if (!access_open && reg_ack !== 1'b0) fail("reg_ack high without a request");
    end
  end

  // four-phase access, fields unknown while reg_req is low
  task automatic register_access(input logic write, input logic [3:0] address, input logic [15:0] data,
                                 output logic [15:0] read_data);
    int cycles;

    @(negedge clk_reg);
    access_open = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = write ? data : 'x;
    reg_req = 1'b1;

    cycles = 0;
    do begin
      @(negedge clk_reg);
      cycles++;
      if (!known(reg_ack)) fail("reg_ack unknown during an access");
      if (cycles > ACK_LIMIT) fail("no reg_ack");
    end while (reg_ack !== 1'b1);
    read_data = reg_rdata;

    reg_req = 1'b0;
    reg_we = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;

    cycles = 0;
    do begin
      @(negedge clk_reg);
      cycles++;
      if (!known(reg_ack)) fail("reg_ack unknown during an access");
      if (cycles > ACK_LIMIT) fail("reg_ack held after reg_req fell");
    end while (reg_ack !== 1'b0);
    access_open = 1'b0;
  endtask

  logic [15:0] read_data;

  initial begin
    wait (rst_n && rst_reg_n);
    repeat (QUIET_REG_CYCLES) @(posedge clk_reg);

    // control.run = 1, then read it back
    met_ready_open = 1'b1;
    register_access(1'b1, 4'h0, 16'h0001, read_data);
    register_access(1'b0, 4'h0, 'x, read_data);
    if (!known(read_data)) fail($sformatf("control read unknown (%b)", read_data));
    if (read_data !== 16'h0001) fail($sformatf("control read 0x%h, expected 0x0001", read_data));

    // with run set and no words offered, met_ready must rise and stay high
    repeat (READY_LIMIT) @(negedge clk);
    repeat (RUN_CYCLES) begin
      @(negedge clk);
      if (met_ready !== 1'b1) fail($sformatf("met_ready %b after run was set", met_ready));
    end

    $display("FOURSTATE PASS");
    $finish(0);
  end

  initial begin
    #20us;
    fail("time-out");
  end

endmodule
