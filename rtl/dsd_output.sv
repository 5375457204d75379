module dsd_output
  import dsd_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          test_enable,
  input  logic                          advance,
  input  logic                          busy,

  input  tag_t                          lane_tag,
  input  logic [NUM_ENGINES-1:0][11:0]  extrinsic,
  output logic                          room,

  output logic                          ext_valid,
  input  logic                          ext_ready,
  output logic [LLR_BUS_WIDTH-1:0]      ext_llr,
  output logic [1:0]                    ext_slot,
  output logic [7:0]                    ext_pos,
  output logic [1:0]                    ext_pass,

  output logic                          write,
  output logic                          write_bank,
  output logic [7:0]                    write_address,
  output logic [127:0]                  write_word,
  input  logic                          write_idle,

  output logic                          pass_done,
  output logic [1:0]                    done_slot,
  output logic [1:0]                    done_pass
);

  localparam int DEPTH = 4;
  localparam int BEAT_WIDTH = LLR_BUS_WIDTH + 12;

  logic unit_clk;
  logic take;
  logic transfer;

  assign take = advance & lane_tag.valid;
  assign transfer = ext_valid & ext_ready;

  dsd_clock_gate u_unit_gate (
    .clk        (clk),
    .enable     (busy | ext_valid | rst),
    .test_enable(test_enable),
    .gated_clk  (unit_clk)
  );

  // beat: llr, slot, pass, position
  logic [BEAT_WIDTH-1:0] beat;

  assign beat = {extrinsic, lane_tag.slot, lane_tag.pass, lane_tag.pos};

  // output queue behind the edge register
  logic [DEPTH-1:0][BEAT_WIDTH-1:0] queue;
  logic [1:0] queue_write;
  logic [1:0] queue_read;
  logic [2:0] queue_count;
  logic edge_load;
  logic from_queue;
  logic queue_push;
  logic queue_pop;
  logic [DEPTH-1:0] entry_clk;
  logic edge_clk;

  assign edge_load = ~ext_valid | transfer;
  assign from_queue = queue_count != 3'd0;
  assign queue_pop = edge_load & from_queue;
  assign queue_push = take & ~(edge_load & ~from_queue);
  assign room = ({2'b00, ext_valid} + queue_count) <= 3'(DEPTH);

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_queue
    dsd_clock_gate u_gate (
      .clk        (unit_clk),
      .enable     ((queue_push & (queue_write == entry)) | rst),
      .test_enable(test_enable),
      .gated_clk  (entry_clk[entry])
    );

    logic [BEAT_WIDTH-1:0] value;

    always_ff @(posedge entry_clk[entry]) begin
      value <= beat;
    end

    assign queue[entry] = value;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
      ext_valid <= 1'b0;
    end else begin
      if (queue_push) begin
        queue_write <= queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + {2'b00, queue_push} - {2'b00, queue_pop};
      if (edge_load) begin
        ext_valid <= from_queue | take;
      end
    end
  end

  dsd_clock_gate u_edge_gate (
    .clk        (unit_clk),
    .enable     ((edge_load & (from_queue | take)) | rst),
    .test_enable(test_enable),
    .gated_clk  (edge_clk)
  );

  always_ff @(posedge edge_clk) begin
    {ext_llr, ext_slot, ext_pass, ext_pos} <= from_queue ? queue[queue_read] : beat;
  end

  // pairs of positions for the extrinsic banks; the third pass writes nothing
  logic [LLR_BUS_WIDTH-1:0] odd_half;
  logic odd_clk;
  logic write_clk;
  logic write_next;

  assign write_next = take & ~lane_tag.pos[0] & (lane_tag.pass != 2'd2);

  dsd_clock_gate u_odd_gate (
    .clk        (unit_clk),
    .enable     ((take & lane_tag.pos[0]) | rst),
    .test_enable(test_enable),
    .gated_clk  (odd_clk)
  );

  always_ff @(posedge odd_clk) begin
    odd_half <= extrinsic;
  end

  dsd_clock_gate u_write_gate (
    .clk        (unit_clk),
    .enable     (write_next | rst),
    .test_enable(test_enable),
    .gated_clk  (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_bank <= lane_tag.pos[1];
    write_address <= {lane_tag.slot, lane_tag.pos[7:2]};
    write_word <= 128'({odd_half, extrinsic});
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write <= 1'b0;
    end else begin
      write <= write_next;
    end
  end

  // a pass is done when its last beat has left and its words are written
  logic done_pending;

  logic last_transfer;

  assign last_transfer = transfer & (ext_pos == 8'd240);

  always_ff @(posedge clk) begin
    if (rst) begin
      done_pending <= 1'b0;
      pass_done <= 1'b0;
    end else begin
      pass_done <= done_pending & ~last_transfer & write_idle;
      if (last_transfer) begin
        done_pending <= 1'b1;
      end else if (write_idle) begin
        done_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (last_transfer) begin
      done_slot <= ext_slot;
      done_pass <= ext_pass;
    end
  end

endmodule
