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

endpackage
