package dsd_sram_probe_pkg;

  import dsd_pkg::*;

  // memories: metric SRAM of each engine, then extrinsic banks 0 and 1, then the boundary SRAM
  localparam int EXTRINSIC = NUM_ENGINES;
  localparam int BOUNDARY = NUM_ENGINES + 2;
  localparam int MEMORIES = NUM_ENGINES + 3;

  typedef struct packed {
    logic       enable;
    logic       write;
    logic [7:0] address;
  } pins_t;

  pins_t pins [MEMORIES] = '{default: '0};
  int unsigned samples [MEMORIES] = '{default: 0};
  int unsigned found [MEMORIES] = '{default: 0};

endpackage

module dsd_sram_probe
  import dsd_sram_probe_pkg::*;
(
  input logic       clk,
  input logic       ce,
  input logic       we,
  input logic [7:0] addr
);

  int memory = -1;

  function automatic int index_of(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return i;
    return -1;
  endfunction

  // the memory is told by its instance path, which the flat netlist of the mutant runs keeps
  // as an escaped name
  initial begin
    string path;
    int at;
    path = $sformatf("%m");
    at = index_of(path, "g_engine[");
    if (at >= 0)
      memory = int'(path[at + 9]) - int'("0");
    at = index_of(path, "g_bank[");
    if (at >= 0)
      memory = EXTRINSIC + int'(path[at + 7]) - int'("0");
    if (index_of(path, "u_boundary_store") >= 0)
      memory = BOUNDARY;
    if (memory >= 0 && memory < MEMORIES)
      found[memory]++;
  end

  // sampled on the falling edge, where the pins hold what the memory takes at the next rising one
  always @(negedge clk) begin
    if (memory >= 0 && memory < MEMORIES) begin
      pins[memory] = '{ce, we, addr};
      samples[memory]++;
    end
  end

endmodule

bind fakeram_256x128 dsd_sram_probe u_probe (.clk(clk), .ce(ce_in), .we(we_in), .addr(addr_in));
bind fakeram_256x64 dsd_sram_probe u_probe (.clk(clk), .ce(ce_in), .we(we_in), .addr(addr_in));
