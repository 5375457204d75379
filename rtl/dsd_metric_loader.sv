module dsd_metric_loader
  import dsd_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          test_enable,

  input  logic                          met_valid,
  output logic                          met_ready,
  input  logic [127:0]                  met_data,

  input  logic                          run,
  input  logic [3:0][3:0]               group_state,
  input  logic                          engine_read,

  output logic                          load_start,
  output logic                          load_done,
  output logic [1:0]                    load_slot,

  output logic [NUM_ENGINES-1:0]        write,
  output logic [7:0]                    write_address,
  output logic [127:0]                  write_word
);

  localparam int DEPTH = 2;
  localparam int GROUP_WORDS = 64 * NUM_ENGINES;

  // group boundary: start only with run set and the next slot free
  logic active;
  logic [8:0] accepted;
  logic arrived;
  logic activate;

  assign activate = ~active & run & (group_state[load_slot] == 4'd0);
  assign load_start = arrived & (accepted == 9'd0);

  // input queue, clocked by the handshake
  logic [DEPTH-1:0][127:0] queue;
  logic queue_write;
  logic queue_read;
  logic write_entry;
  logic [1:0] queue_count;
  logic [1:0] held;
  logic [1:0] count_next;
  logic store;
  logic [DEPTH-1:0] entry_clk;

  assign write_entry = queue_write ^ arrived;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_queue
    dsd_clock_gate u_gate (
      .clk        (clk),
      .enable     ((met_valid & met_ready & (write_entry == entry)) | rst),
      .test_enable(test_enable),
      .gated_clk  (entry_clk[entry])
    );

    logic [127:0] value;

    always_ff @(posedge entry_clk[entry]) begin
      value <= met_data;
    end

    assign queue[entry] = value;
  end

  // the engines' reads take priority over the store
  logic [5:0] word;
  logic [2:0] engine;
  logic last_store;
  logic [8:0] accepted_next;

  assign accepted_next = activate ? 9'd0 : accepted + {8'd0, arrived};

  assign held = queue_count + {1'b0, arrived};
  assign store = (held != 2'd0) & ~engine_read;
  assign last_store = store & (word == 6'd63) & (engine == 3'(NUM_ENGINES - 1));
  assign count_next = held - {1'b0, store};
  assign load_done = last_store;

  // met_ready is decided before met_valid is seen, so the beat that the present met_ready
  // may bring is counted as taken
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      accepted <= '0;
      arrived <= 1'b0;
      queue_write <= 1'b0;
      queue_read <= 1'b0;
      queue_count <= '0;
      word <= '0;
      engine <= '0;
      load_slot <= '0;
      met_ready <= 1'b0;
    end else begin
      if (activate) begin
        active <= 1'b1;
      end else if (last_store) begin
        active <= 1'b0;
        load_slot <= load_slot + 2'd1;
      end
      accepted <= accepted_next;
      arrived <= met_valid & met_ready;
      queue_write <= write_entry;
      if (store) begin
        queue_read <= ~queue_read;
        word <= word + 6'd1;
        if (word == 6'd63) begin
          engine <= (engine == 3'(NUM_ENGINES - 1)) ? 3'd0 : engine + 3'd1;
        end
      end
      queue_count <= count_next;
      met_ready <= (active | activate) & ~last_store & (accepted_next + {8'd0, met_ready} < 9'(GROUP_WORDS)) & (count_next + {1'b0, met_ready} < 2'(DEPTH));
    end
  end

  always_comb begin
    for (int index = 0; index < NUM_ENGINES; index++) begin
      write[index] = store & (engine == 3'(index));
    end
  end

  assign write_address = {load_slot, word};
  assign write_word = queue[queue_read];

endmodule
