module dsd_boundary_store
  import dsd_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          test_enable,
  input  logic                          advance,
  input  logic                          busy,

  input  tag_t                          step_tag,
  input  tag_t                          backward_tag,
  input  logic                          capture,

  input  logic [NUM_ENGINES-1:0][23:0]  boundary,
  output logic [NUM_ENGINES-1:0][23:0]  start_boundary
);

  localparam int READ_PHASE = 2;
  localparam int WRITE_PHASE = 8;

  logic unit_clk;

  dsd_clock_gate u_unit_gate (
    .clk        (clk),
    .enable     (busy | rst),
    .test_enable(test_enable),
    .gated_clk  (unit_clk)
  );

  // reads for the window that the forward recursion is in
  logic [3:0] phase;
  logic read_wanted;
  logic read;
  logic [1:0] read_pair;

  assign phase = step_tag.pos[3:0];
  assign read_wanted = step_tag.valid & (step_tag.pass != 2'd0) & (step_tag.pos[7:4] != 4'd15);
  assign read_pair = 2'(phase - 4'(READ_PHASE));
  assign read = advance & read_wanted & (phase >= 4'(READ_PHASE)) & (phase < 4'(READ_PHASE + NUM_PAIRS));

  // writes for the window before the one just finished
  logic pending;
  logic [1:0] write_slot;
  logic [3:0] write_window;
  logic write;
  logic [1:0] write_pair;
  logic [63:0] write_word;

  assign write_pair = 2'(phase - 4'(WRITE_PHASE));
  assign write = advance & pending & (phase >= 4'(WRITE_PHASE)) & (phase < 4'(WRITE_PHASE + NUM_PAIRS));

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      pending <= 1'b0;
    end else if (advance && capture) begin
      pending <= 1'b1;
      write_slot <= backward_tag.slot;
      write_window <= backward_tag.pos[7:4] - 4'd1;
    end else if (write && (write_pair == 2'(NUM_PAIRS - 1))) begin
      pending <= 1'b0;
    end
  end

  always_comb begin
    write_word = '0;
    for (int half = 0; half < 2; half++) begin
      for (int pair = 0; pair < NUM_PAIRS; pair++) begin
        if ((write_pair == 2'(pair)) && (2 * pair + half < NUM_ENGINES)) begin
          write_word[24*half +: 24] = boundary[2*pair + half];
        end
      end
    end
  end

  // memory: address {engine pair, slot, window}
  logic [63:0] rdata;
  logic [7:0] address;

  assign address = read ? {read_pair, step_tag.slot, step_tag.pos[7:4]} : {write_pair, write_slot, write_window};

  dsd_sram_256x64 u_ram (
    .clk  (clk),
    .ce   (read | write),
    .we   (write),
    .addr (address),
    .wdata(write_word),
    .rdata(rdata)
  );

  // read capture, one register per engine pair
  logic read_done;
  logic [1:0] read_done_pair;
  logic [NUM_PAIRS-1:0] capture_clk;
  logic [NUM_PAIRS-1:0][47:0] pair_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_done <= 1'b0;
    end else begin
      read_done <= read;
    end
    read_done_pair <= read_pair;
  end

  for (genvar pair = 0; pair < NUM_PAIRS; pair++) begin : g_pair
    dsd_clock_gate u_capture_gate (
      .clk        (clk),
      .enable     ((read_done & (read_done_pair == pair)) | rst),
      .test_enable(test_enable),
      .gated_clk  (capture_clk[pair])
    );

    logic [47:0] captured;

    always_ff @(posedge capture_clk[pair]) begin
      captured <= rdata[47:0];
    end

    assign pair_word[pair] = captured;
  end

  always_comb begin
    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      start_boundary[engine] = pair_word[engine / 2][24*(engine % 2) +: 24];
    end
  end

endmodule
