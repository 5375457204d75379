// Bad input of make regport-sim: the register port before the mend of its WAIT state, which raises
// reg_ack on the completion whatever reg_req is. Copied from rtl/dsd_reg_port.sv of commit 1593ead.
module dsd_reg_port (
  input  logic        clk_reg,
  input  logic        rst_reg,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [3:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic        reg_ack,
  output logic [15:0] reg_rdata,

  input  logic        clk,
  input  logic        rst,
  output logic        access,
  output logic        access_write,
  output logic [3:0]  access_address,
  output logic [15:0] access_data,
  input  logic [15:0] access_read_data
);

  // clk_reg side: the handshake phase lives here
  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] WAIT = 2'd1;
  localparam logic [1:0] HOLD = 2'd2;

  logic request_in;
  logic seen_low;
  logic reset_seen;
  logic [1:0] state;
  logic request;
  logic complete_sync;
  logic [15:0] held_data;
  logic [3:0] held_address;
  logic held_write;
  logic complete;

  always_ff @(posedge clk_reg) begin
    request_in <= reg_req;
    reset_seen <= rst_reg;
  end

  // a request held high through the whole reset is ignored until it falls
  always_ff @(posedge clk_reg) begin
    if (rst_reg && !reset_seen) begin
      seen_low <= ~request_in;
    end else begin
      seen_low <= seen_low | ~request_in;
    end
  end

  always_ff @(posedge clk_reg) begin
    if (rst_reg) begin
      state <= IDLE;
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (request_in && seen_low && !complete_sync) begin
            request <= 1'b1;
            state <= WAIT;
          end
        end
        WAIT: begin
          if (complete_sync) begin
            request <= 1'b0;
            reg_ack <= 1'b1;
            state <= HOLD;
          end
        end
        default: begin
          if (!request_in) begin
            reg_ack <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // request fields, stable while the request is up
  always_ff @(posedge clk_reg) begin
    if ((state == IDLE) && request_in) begin
      held_write <= reg_we;
      held_address <= reg_addr;
      held_data <= reg_wdata;
    end
  end

  always_ff @(posedge clk_reg) begin
    if ((state == WAIT) && complete_sync) begin
      reg_rdata <= access_read_data;
    end
  end

  dsd_sync u_complete_sync (
    .clk(clk_reg),
    .d  (complete),
    .q  (complete_sync)
  );

  // clk side: perform once per request, also across a core reset
  logic request_sync;
  logic done;

  dsd_sync u_request_sync (
    .clk(clk),
    .d  (request),
    .q  (request_sync)
  );

  // done keeps a performed request across a core reset, so the request is not replayed
  always_ff @(posedge clk) begin
    if (rst) begin
      done <= done & request_sync;
    end else begin
      done <= request_sync;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      complete <= 1'b0;
    end else begin
      complete <= request_sync;
    end
  end

  assign access = request_sync & ~done & ~rst;
  assign access_write = held_write;
  assign access_address = held_address;
  assign access_data = held_data;

endmodule
