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

  localparam int DEPTH = 2;
  localparam int BEAT_WIDTH = LLR_BUS_WIDTH + 12;

  logic unit_clk;
  logic take;

  assign take = advance & lane_tag.valid;

  dsd_clock_gate u_unit_gate (
    .clk        (clk),
    .enable     (busy | ext_valid | rst),
    .test_enable(test_enable),
    .gated_clk  (unit_clk)
  );

  // beat: llr, slot, pass, position
  logic [BEAT_WIDTH-1:0] beat;

  assign beat = {extrinsic, lane_tag.slot, lane_tag.pass, lane_tag.pos};

  // two-entry stage behind the edge register
  // every beat is written into the stage, even one that goes straight on to the edge register, so
  // that ext_ready moves only the edge register and the read pointer
  logic [DEPTH-1:0][BEAT_WIDTH-1:0] stage;
  logic [1:0] stage_write;
  logic [1:0] stage_read;
  logic from_stage;
  logic edge_load;
  logic edge_fill;
  logic [DEPTH-1:0] entry_clk;
  logic edge_clk;

  assign from_stage = stage_write != stage_read;
  assign room = (stage_write - stage_read) != 2'(DEPTH);
  assign edge_load = ~ext_valid | ext_ready;
  assign edge_fill = edge_load & (from_stage | take);

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_stage
    dsd_clock_gate u_gate (
      .clk        (unit_clk),
      .enable     ((take & (stage_write[0] == entry)) | rst),
      .test_enable(test_enable),
      .gated_clk  (entry_clk[entry])
    );

    logic [BEAT_WIDTH-1:0] value;

    always_ff @(posedge entry_clk[entry]) begin
      value <= beat;
    end

    assign stage[entry] = value;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_write <= '0;
      stage_read <= '0;
      ext_valid <= 1'b0;
    end else begin
      if (take) begin
        stage_write <= stage_write + 2'd1;
      end
      if (edge_fill) begin
        stage_read <= stage_read + 2'd1;
      end
      if (edge_load) begin
        ext_valid <= from_stage | take;
      end
    end
  end

  dsd_clock_gate u_edge_gate (
    .clk        (unit_clk),
    .enable     (edge_fill | rst),
    .test_enable(test_enable),
    .gated_clk  (edge_clk)
  );

  always_ff @(posedge edge_clk) begin
    {ext_llr, ext_slot, ext_pass, ext_pos} <= from_stage ? stage[stage_read[0]] : beat;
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
  // the departure is seen a cycle late, from the read pointer or the fall of ext_valid, to keep
  // ext_ready off this logic
  logic last_shown;
  logic last_held;
  logic [1:0] read_before;
  logic last_transfer;
  logic done_pending;

  assign last_shown = ext_valid & (ext_pos == 8'd240);
  assign last_transfer = last_held & (~ext_valid | (stage_read != read_before));

  always_ff @(posedge clk) begin
    if (rst) begin
      last_held <= 1'b0;
      done_pending <= 1'b0;
      pass_done <= 1'b0;
    end else begin
      last_held <= last_shown;
      pass_done <= done_pending & ~last_transfer & write_idle;
      if (last_transfer) begin
        done_pending <= 1'b1;
      end else if (write_idle) begin
        done_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    read_before <= stage_read;
    if (last_shown) begin
      done_slot <= ext_slot;
      done_pass <= ext_pass;
    end
  end

endmodule
