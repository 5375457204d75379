package dsd_pkg;

  localparam int NUM_ENGINES = 4;
  localparam int NUM_PAIRS = (NUM_ENGINES + 1) / 2;
  localparam int NUM_SLOTS = 4;

  localparam int LLR_BUS_WIDTH = 12 * NUM_ENGINES;

  // pipeline tag of one symbol position
  typedef struct packed {
    logic       valid;
    logic [1:0] slot;
    logic [1:0] pass;
    logic [7:0] pos;
  } tag_t;

  // largest of metric[i] + branch[i], ties to the lower i
  function automatic logic [9:0] step_max(input logic [3:0][9:0] metric, input logic [3:0][9:0] branch);
    logic [3:0][9:0] candidate;
    logic [15:0] wins;
    logic [9:0] difference;

    for (int i = 0; i < 4; i++) begin
      candidate[i] = metric[i] + branch[i];
    end

    // six modular compares; wins[4*i + j] is set when i beats j
    wins = '1;
    for (int i = 0; i < 4; i++) begin
      for (int j = i + 1; j < 4; j++) begin
        difference = candidate[i] - candidate[j];
        wins[4*i + j] = ~difference[9];
        wins[4*j + i] = difference[9];
      end
    end

    // one-hot selection
    step_max = '0;
    for (int i = 0; i < 4; i++) begin
      step_max = step_max | ({10{&wins[4*i +: 4]}} & candidate[i]);
    end
  endfunction

endpackage
