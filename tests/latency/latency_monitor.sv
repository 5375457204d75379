`timescale 1ns/1ps

module latency_monitor;

  import dsd_pkg::*;

  localparam int N = NUM_ENGINES;

  dsd_slice_tb tb ();

  logic [N-1:0] read_strobe;
  logic [N-1:0][7:0] read_address;

  for (genvar e = 0; e < N; e++) begin : g_tap
    assign read_strobe[e] = tb.dut.g_engine[e].u_metric_ram.ce && !tb.dut.g_engine[e].u_metric_ram.we;
    assign read_address[e] = tb.dut.g_engine[e].u_metric_ram.addr;
  end

  longint edge_count = 0;
  longint read_edge [N][256];
  longint worst = -1;
  longint measured = 0;
  longint unread = 0;
  int worst_engine = 0;
  int worst_slot = 0;
  int worst_pass = 0;
  int worst_position = 0;

  initial begin
    for (int e = 0; e < N; e++)
      for (int a = 0; a < 256; a++)
        read_edge[e][a] = -1;
  end

  // a beat is matched to the latest read of its word, which belongs to the same pass because the next
  // pass of a group cannot start before the posteriors of this one have come back
  always @(posedge tb.clk) begin
    longint latency;
    int address;
    edge_count++;
    if (tb.rst_n && tb.ext_valid && tb.ext_ready) begin
      address = {tb.ext_slot, tb.ext_pos[7:2]};
      for (int e = 0; e < N; e++) begin
        if (read_edge[e][address] < 0) begin
          unread++;
        end else begin
          latency = edge_count - read_edge[e][address];
          measured++;
          if (latency > worst) begin
            worst = latency;
            worst_engine = e;
            worst_slot = tb.ext_slot;
            worst_pass = tb.ext_pass;
            worst_position = tb.ext_pos;
          end
        end
      end
    end
    for (int e = 0; e < N; e++)
      if (read_strobe[e])
        read_edge[e][read_address[e]] = edge_count;
  end

  final
    $display("LATENCY worst %0d measured %0d unread %0d engine %0d slot %0d pass %0d pos %0d",
             worst, measured, unread, worst_engine, worst_slot, worst_pass, worst_position);

endmodule
