module dsd_sequencer
  import dsd_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        load_start,
  input  logic        load_done,
  input  logic [1:0]  load_slot,
  input  logic        pass_done,
  input  logic [1:0]  done_slot,
  input  logic [1:0]  done_pass,

  input  logic [3:0]  post_count,
  input  logic        post_arrived,
  input  logic        post_ready,
  output logic        post_open_next,
  input  logic        output_room,

  output logic        advance,
  output logic        busy,

  output tag_t        issue_tag,
  output tag_t        capture_tag,
  output tag_t        subtract_tag,
  output tag_t        bus_tag,
  output tag_t        gamma_tag,
  output tag_t        step_tag,
  output tag_t        window_tag,
  output tag_t        backward_tag,
  output tag_t [5:1]  lane_tag,
  output logic [3:0]  buffer_phase,

  output logic [3:0][3:0] group_state,
  output logic [15:0] groups_loaded,
  output logic [15:0] groups_done
);

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] LOADING = 2'd1;
  localparam logic [1:0] WAITING = 2'd2;
  localparam logic [1:0] RUNNING = 2'd3;
  localparam int DRAIN_CYCLES = 63;

  logic [3:0][1:0] phase;
  logic [3:0][1:0] passes;

  // stall: a missing posterior or a full output queue
  logic need_post_subtract;
  logic need_post_capture;
  logic need_post_issue;

  assign need_post_subtract = subtract_tag.valid & (subtract_tag.pass != 2'd0);
  assign need_post_capture = capture_tag.valid & (capture_tag.pass != 2'd0);
  assign need_post_issue = issue_tag.valid & (issue_tag.pass != 2'd0);

  assign advance = ~(need_post_subtract & (post_count == 4'd0)) & ~(lane_tag[5].valid & ~output_room);

  // posterior frames awaited, in the order the passes were sent
  logic [3:0][1:0] expect_slot;
  logic [2:0] expect_write;
  logic [2:0] expect_read;
  logic [2:0] accept_pointer;
  logic [7:0] accept_count;
  logic expect_push;
  logic expect_pop;
  logic [1:0] expect_head;
  logic [2:0] expect_write_next;
  logic [2:0] accept_pointer_next;
  logic [7:0] accept_count_next;
  logic frame_closing;

  assign expect_push = pass_done & (done_pass != 2'd2);
  assign expect_head = expect_slot[expect_read[1:0]];
  assign expect_write_next = expect_write + {2'b00, expect_push};
  assign accept_pointer_next = accept_pointer + {2'b00, post_arrived & (accept_count == 8'd255)};
  assign accept_count_next = accept_count + {7'd0, post_arrived};

  // a beat that the present post_ready may bring is counted as taken, and it may close the frame
  assign frame_closing = post_ready & (accept_count_next == 8'd255);
  assign post_open_next = ((accept_pointer_next + {2'b00, frame_closing}) != expect_write_next);

  always_ff @(posedge clk) begin
    if (rst) begin
      expect_write <= '0;
      expect_read <= '0;
      accept_pointer <= '0;
      accept_count <= '0;
    end else begin
      if (expect_push) begin
        expect_slot[expect_write[1:0]] <= done_slot;
      end
      expect_write <= expect_write_next;
      expect_read <= expect_read + {2'b00, expect_pop};
      accept_pointer <= accept_pointer_next;
      accept_count <= accept_count_next;
    end
  end

  // pass selection at a window boundary of the issue stage
  logic boundary;
  logic post_ready_to_start;
  logic start_post;
  logic start_new;
  logic [1:0] next_new;
  logic [3:0] post_reserved;

  assign boundary = advance & (issue_tag.pos[3:0] == 4'd15) & (~issue_tag.valid | (issue_tag.pos == 8'd255));
  assign post_reserved = {3'b000, need_post_subtract} + {3'b000, need_post_capture} + {3'b000, need_post_issue};
  assign post_ready_to_start = (expect_read != expect_write) & (post_count > post_reserved);
  assign start_post = boundary & post_ready_to_start;
  assign start_new = boundary & ~post_ready_to_start & (phase[next_new] == WAITING) & (passes[next_new] == 2'd0);
  assign expect_pop = start_post;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_tag <= '0;
      next_new <= '0;
    end else if (advance) begin
      if (boundary) begin
        issue_tag.pos <= '0;
        if (start_post) begin
          issue_tag.valid <= 1'b1;
          issue_tag.slot <= expect_head;
          issue_tag.pass <= passes[expect_head];
        end else if (start_new) begin
          issue_tag.valid <= 1'b1;
          issue_tag.slot <= next_new;
          issue_tag.pass <= 2'd0;
          next_new <= next_new + 2'd1;
        end else begin
          issue_tag.valid <= 1'b0;
        end
      end else if (issue_tag.valid) begin
        issue_tag.pos <= issue_tag.pos + 8'd1;
      end else begin
        issue_tag.pos[3:0] <= issue_tag.pos[3:0] + 4'd1;
      end
    end
  end

  // tag pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      capture_tag <= '0;
      subtract_tag <= '0;
      bus_tag <= '0;
      gamma_tag <= '0;
      step_tag <= '0;
      window_tag <= '0;
      backward_tag <= '0;
      lane_tag <= '0;
    end else if (advance) begin
      capture_tag <= issue_tag;
      subtract_tag <= capture_tag;
      bus_tag <= subtract_tag;
      gamma_tag <= bus_tag;
      step_tag <= gamma_tag;
      if (step_tag.pos[3:0] == 4'd15) begin
        window_tag <= step_tag;
      end
      backward_tag.valid <= window_tag.valid;
      backward_tag.slot <= window_tag.slot;
      backward_tag.pass <= window_tag.pass;
      backward_tag.pos <= {window_tag.pos[7:4], 4'd15 - step_tag.pos[3:0]};
      lane_tag[1] <= backward_tag;
      for (int stage = 2; stage <= 5; stage++) begin
        lane_tag[stage] <= lane_tag[stage - 1];
      end
    end
  end

  // reversal-buffer phase, parked at 0 while no window is written or read, so that the engines'
  // read multiplexers stand still between passes
  logic window_valid_next;

  assign window_valid_next = (step_tag.pos[3:0] == 4'd15) ? step_tag.valid : window_tag.valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_phase <= '0;
    end else if (advance) begin
      buffer_phase <= (gamma_tag.valid | window_valid_next) ? gamma_tag.pos[3:0] : 4'd0;
    end
  end

  // pipeline occupancy for the unit clock gates
  logic [5:0] drain;

  always_ff @(posedge clk) begin
    if (rst) begin
      drain <= '0;
    end else if (issue_tag.valid) begin
      drain <= 6'(DRAIN_CYCLES);
    end else if (advance && (drain != 6'd0)) begin
      drain <= drain - 6'd1;
    end
  end

  assign busy = issue_tag.valid | (drain != 6'd0);

  // slot states
  logic starting;
  logic [1:0] start_slot;

  assign starting = start_post | start_new;
  assign start_slot = start_post ? expect_head : next_new;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= '0;
      passes <= '0;
      groups_loaded <= '0;
      groups_done <= '0;
    end else begin
      for (int slot = 0; slot < NUM_SLOTS; slot++) begin
        if (load_start && (load_slot == 2'(slot))) begin
          phase[slot] <= LOADING;
        end
        if (load_done && (load_slot == 2'(slot))) begin
          phase[slot] <= WAITING;
        end
        if (starting && (start_slot == 2'(slot))) begin
          phase[slot] <= RUNNING;
        end
        if (pass_done && (done_slot == 2'(slot))) begin
          if (done_pass == 2'd2) begin
            phase[slot] <= FREE;
            passes[slot] <= 2'd0;
          end else begin
            phase[slot] <= WAITING;
            passes[slot] <= done_pass + 2'd1;
          end
        end
      end
      if (load_done) begin
        groups_loaded <= groups_loaded + 16'd1;
      end
      if (pass_done && (done_pass == 2'd2)) begin
        groups_done <= groups_done + 16'd1;
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < NUM_SLOTS; slot++) begin
      group_state[slot] = {passes[slot], phase[slot]};
    end
  end

endmodule
