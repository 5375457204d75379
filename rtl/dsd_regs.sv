module dsd_regs
  import dsd_pkg::*;
(
  input  logic               clk,
  input  logic               rst,

  input  logic               access,
  input  logic               write_enable,
  input  logic [3:0]         address,
  input  logic [15:0]        write_data,
  output logic [15:0]        read_data,

  output logic               run,
  input  logic [3:0][3:0]    group_state,
  input  logic [15:0]        groups_loaded,
  input  logic [15:0]        groups_done
);

  localparam logic [3:0] CONTROL = 4'h0;
  localparam logic [3:0] GROUP_STATE = 4'h1;
  localparam logic [3:0] GROUPS_LOADED = 4'h2;
  localparam logic [3:0] GROUPS_DONE = 4'h3;
  localparam logic [3:0] CONFIG = 4'h4;

  always_ff @(posedge clk) begin
    if (rst) begin
      run <= 1'b0;
    end else if (access && write_enable && (address == CONTROL)) begin
      run <= write_data[0];
    end
  end

  // read data is held for the register port until the next access
  logic [15:0] read_mux;

  always_comb begin
    case (address)
      CONTROL: read_mux = {15'd0, run};
      GROUP_STATE: read_mux = group_state;
      GROUPS_LOADED: read_mux = groups_loaded;
      GROUPS_DONE: read_mux = groups_done;
      CONFIG: read_mux = {8'd0, 4'(NUM_SLOTS), 4'(NUM_ENGINES)};
      default: read_mux = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (access) begin
      read_data <= read_mux;
    end
  end

endmodule
