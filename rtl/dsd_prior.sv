module dsd_prior
  import dsd_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          test_enable,
  input  logic                          advance,
  input  logic                          busy,

  input  logic                          post_valid,
  output logic                          post_ready,
  input  logic [LLR_BUS_WIDTH-1:0]      post_llr,
  output logic [3:0]                    post_count,
  output logic                          post_arrived,
  input  logic                          post_open_next,

  input  tag_t                          subtract_tag,
  input  tag_t                          bus_tag,
  input  logic [1:0][127:0]             extrinsic_word,

  output logic [NUM_ENGINES-1:0][6:0]   prior0,
  output logic [NUM_ENGINES-1:0][6:0]   prior1,
  output logic [NUM_ENGINES-1:0][7:0]   prior_sum
);

  // eight entries, so the first beat of the next frame is present while the
  // last three beats of the running pass are still queued
  localparam int DEPTH = 8;

  logic unit_clk;

  dsd_clock_gate u_unit_gate (
    .clk        (clk),
    .enable     (busy | (post_valid & post_ready) | rst),
    .test_enable(test_enable),
    .gated_clk  (unit_clk)
  );

  // posterior queue; its link side runs on the handshake alone
  logic [DEPTH-1:0][LLR_BUS_WIDTH-1:0] queue;
  logic [2:0] queue_write;
  logic [2:0] queue_read;
  logic [2:0] write_entry;
  logic [3:0] queue_count;
  logic pop;
  logic [3:0] count_next;
  logic [DEPTH-1:0] entry_clk;

  assign write_entry = queue_write + {2'b00, post_arrived};
  assign post_count = queue_count + {3'b000, post_arrived};
  assign pop = advance & subtract_tag.valid & (subtract_tag.pass != 2'd0);
  assign count_next = post_count - {3'b000, pop};

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_queue
    dsd_clock_gate u_gate (
      .clk        (unit_clk),
      .enable     ((post_valid & post_ready & (write_entry == entry)) | rst),
      .test_enable(test_enable),
      .gated_clk  (entry_clk[entry])
    );

    logic [LLR_BUS_WIDTH-1:0] value;

    always_ff @(posedge entry_clk[entry]) begin
      value <= post_llr;
    end

    assign queue[entry] = value;
  end

  // post_ready is decided before post_valid is seen, so the beat that the present post_ready
  // may bring is counted as taken
  always_ff @(posedge clk) begin
    if (rst) begin
      post_arrived <= 1'b0;
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
      post_ready <= 1'b0;
    end else begin
      post_arrived <= post_valid & post_ready;
      queue_write <= write_entry;
      if (pop) begin
        queue_read <= queue_read + 3'd1;
      end
      queue_count <= count_next;
      post_ready <= post_open_next & (count_next + {3'b000, post_ready} < 4'(DEPTH));
    end
  end

  // prior = posterior - previous extrinsic, zero in the first pass
  logic [LLR_BUS_WIDTH-1:0] posterior;
  logic [LLR_BUS_WIDTH-1:0] previous;
  logic [NUM_ENGINES-1:0][1:0][6:0] difference;
  logic [NUM_ENGINES-1:0][1:0][6:0] prior;
  logic subtract_clk;
  logic bus_clk;

  assign posterior = queue[queue_read];
  assign previous = subtract_tag.pos[0] ? extrinsic_word[subtract_tag.pos[1]][2*LLR_BUS_WIDTH-1:LLR_BUS_WIDTH]
                                        : extrinsic_word[subtract_tag.pos[1]][LLR_BUS_WIDTH-1:0];

  always_comb begin
    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      for (int bit_index = 0; bit_index < 2; bit_index++) begin
        logic [5:0] post_value;
        logic [5:0] ext_value;
        post_value = posterior[12*engine + 6*bit_index +: 6];
        ext_value = previous[12*engine + 6*bit_index +: 6];
        difference[engine][bit_index] = {post_value[5], post_value} - {ext_value[5], ext_value};
        if (subtract_tag.pass == 2'd0) begin
          difference[engine][bit_index] = '0;
        end
      end
    end
  end

  dsd_clock_gate u_subtract_gate (
    .clk        (unit_clk),
    .enable     ((advance & subtract_tag.valid) | rst),
    .test_enable(test_enable),
    .gated_clk  (subtract_clk)
  );

  always_ff @(posedge subtract_clk) begin
    prior <= difference;
  end

  // prior bus to the engines, registered for the wire run
  dsd_clock_gate u_bus_gate (
    .clk        (unit_clk),
    .enable     ((advance & bus_tag.valid) | rst),
    .test_enable(test_enable),
    .gated_clk  (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      prior0[engine] <= prior[engine][0];
      prior1[engine] <= prior[engine][1];
      prior_sum[engine] <= {prior[engine][0][6], prior[engine][0]} + {prior[engine][1][6], prior[engine][1]};
    end
  end

endmodule
