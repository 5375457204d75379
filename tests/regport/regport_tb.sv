`timescale 1ns/1ps

// Register port: reg_ack never rises while reg_req is low (Interface, section Handshake), also when
// rst_reg_n and reg_req fall together while a read is in flight (Interface, section Register port
// reset). The bench drives every input 1 ns after a rising edge of clk_reg and samples 4 ns after it,
// so that the RTL and a netlist of zero-delay cells see each input change at the same edge, and no
// reading depends on the simulator's order of events within an edge.
//
// Sample k is taken after edge k. A reg_ack that is high at sample k and low at sample k - 1 was raised
// at edge k, where the port read the reg_req of sample k - 1, which must be high.
module regport_tb;

  import dsd_pkg::*;

  localparam int ROUNDS = 4;
  localparam int MAX_LEAD = 8;

  logic clk = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [3:0] reg_addr = '0;
  logic [15:0] reg_wdata = '0;
  logic reg_ack;
  logic [15:0] reg_rdata;
  logic met_ready;
  logic post_ready;
  logic ext_valid;
  logic [LLR_BUS_WIDTH-1:0] ext_llr;
  logic [1:0] ext_slot;
  logic [7:0] ext_pos;
  logic [1:0] ext_pass;
  logic [7:0] scan_out;

  dsd_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .met_valid(1'b0),
    .met_ready(met_ready),
    .met_data(128'd0),
    .post_valid(1'b0),
    .post_ready(post_ready),
    .post_llr({LLR_BUS_WIDTH{1'b0}}),
    .ext_valid(ext_valid),
    .ext_ready(1'b0),
    .ext_llr(ext_llr),
    .ext_slot(ext_slot),
    .ext_pos(ext_pos),
    .ext_pass(ext_pass),
    .clk_reg(clk_reg),
    .rst_reg_n(rst_reg_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // clk at 900 MHz; clk_reg 10 ps slower than 10 ns, so that its edges sweep every phase of clk
  always #0.5555 clk = ~clk;
  initial begin
    #0.301;
    forever #5.005 clk_reg = ~clk_reg;
  end

  int errors = 0;
  int dropped = 0;
  int acked = 0;
  int reset_edges = 0;
  logic req_sample = 1'b0;
  logic ack_sample = 1'b0;
  // outputs are judged once the power-up reset has acted on the register port (its third edge)
  bit judging = 1'b0;

  task automatic fail(input string text);
    errors++;
    $display("REGPORT FAIL %s (at %0.3f ns)", text, $realtime);
  endtask

  // monitor: one sample 4 ns after each rising edge of clk_reg
  always @(posedge clk_reg) begin
    #4.0;
    if (judging && reg_ack === 1'b1 && ack_sample !== 1'b1 && req_sample !== 1'b1)
      fail("reg_ack rose while reg_req was low");
    if (judging && reg_ack !== 1'b0 && reg_ack !== 1'b1)
      fail("reg_ack unknown");
    if (rst_reg_n === 1'b0) reset_edges++;
    else reset_edges = 0;
    if (reset_edges >= 4) judging = 1'b1;
    // the register-port reset acts from its third edge
    if (judging && reset_edges >= 4 && reg_ack !== 1'b0)
      fail("reg_ack high during rst_reg_n");
    req_sample = reg_req;
    ack_sample = reg_ack;
  end

  task automatic edge_then_drive();
    @(posedge clk_reg);
    #1.0;
  endtask

  initial begin
    // power-up: both resets together for 12 clk_reg cycles with reg_req low
    repeat (12) edge_then_drive();
    rst_n = 1'b1;
    rst_reg_n = 1'b1;
    repeat (8) edge_then_drive();

    for (int round = 0; round < ROUNDS; round++) begin
      for (int lead = 0; lead <= MAX_LEAD; lead++) begin
        // a read of config
        edge_then_drive();
        reg_we = 1'b0;
        reg_addr = 4'h4;
        reg_req = 1'b1;
        repeat (lead) edge_then_drive();
        if (ack_sample === 1'b1) begin
          // acknowledged before the reset: the four-phase end
          acked++;
          reg_req = 1'b0;
          for (int wait_edges = 0; reg_ack !== 1'b0; wait_edges++) begin
            if (wait_edges > 20) begin
              fail("reg_ack stays high after reg_req fell");
              break;
            end
            edge_then_drive();
          end
        end else begin
          // rst_reg_n and reg_req fall together while the read is in flight
          dropped++;
          rst_reg_n = 1'b0;
          reg_req = 1'b0;
          repeat (10) edge_then_drive();
          rst_reg_n = 1'b1;
          repeat (4) edge_then_drive();
          if (reg_ack !== 1'b0)
            fail($sformatf("reg_ack high after a reset that fell %0d edges after its read", lead));
        end
        // the next request after reg_ack has been seen low, at a new phase of clk
        repeat (1 + round) edge_then_drive();
      end
    end

    $display("regport: %0d reads dropped at a register-port reset, %0d acknowledged", dropped, acked);
    if (dropped == 0 || acked == 0) fail("the sweep reached only one of the two cases");
    if (errors == 0) $display("REGPORT PASS");
    $finish;
  end

  initial begin
    #100000;
    fail("watchdog");
    $finish;
  end

endmodule
