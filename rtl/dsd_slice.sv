module dsd_slice
  import dsd_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     met_valid,
  output logic                     met_ready,
  input  logic [127:0]             met_data,

  input  logic                     post_valid,
  output logic                     post_ready,
  input  logic [LLR_BUS_WIDTH-1:0] post_llr,

  output logic                     ext_valid,
  input  logic                     ext_ready,
  output logic [LLR_BUS_WIDTH-1:0] ext_llr,
  output logic [1:0]               ext_slot,
  output logic [7:0]               ext_pos,
  output logic [1:0]               ext_pass,

  input  logic                     clk_reg,
  input  logic                     rst_reg_n,
  input  logic                     reg_req,
  input  logic                     reg_we,
  input  logic [3:0]               reg_addr,
  input  logic [15:0]              reg_wdata,
  output logic                     reg_ack,
  output logic [15:0]              reg_rdata,

  input  logic                     scan_en,
  input  logic [7:0]               scan_in,
  output logic [7:0]               scan_out
);

  // resets
  logic rst_n_sync;
  logic rst_reg_n_sync;
  logic rst;
  logic rst_reg;

  dsd_sync u_reset_sync (
    .clk(clk),
    .d  (rst_n),
    .q  (rst_n_sync)
  );

  dsd_sync u_reg_reset_sync (
    .clk(clk_reg),
    .d  (rst_reg_n),
    .q  (rst_reg_n_sync)
  );

  assign rst = ~rst_n_sync;
  assign rst_reg = ~rst_reg_n_sync;

  // chains are stitched after placement
  assign scan_out = '0;

  // register port and registers
  logic access;
  logic access_write;
  logic [3:0] access_address;
  logic [15:0] access_data;
  logic [15:0] access_read_data;
  logic run;
  logic [3:0][3:0] group_state;
  logic [15:0] groups_loaded;
  logic [15:0] groups_done;

  dsd_reg_port u_reg_port (
    .clk_reg         (clk_reg),
    .rst_reg         (rst_reg),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .clk             (clk),
    .rst             (rst),
    .access          (access),
    .access_write    (access_write),
    .access_address  (access_address),
    .access_data     (access_data),
    .access_read_data(access_read_data)
  );

  dsd_regs u_regs (
    .clk          (clk),
    .rst          (rst),
    .access       (access),
    .write_enable (access_write),
    .address      (access_address),
    .write_data   (access_data),
    .read_data    (access_read_data),
    .run          (run),
    .group_state  (group_state),
    .groups_loaded(groups_loaded),
    .groups_done  (groups_done)
  );

  // frame sequencer
  logic advance;
  logic busy;
  logic load_start;
  logic load_done;
  logic [1:0] load_slot;
  logic pass_done;
  logic [1:0] done_slot;
  logic [1:0] done_pass;
  logic [3:0] post_count;
  logic post_arrived;
  logic post_open_next;
  logic output_room;
  tag_t issue_tag;
  tag_t capture_tag;
  tag_t subtract_tag;
  tag_t bus_tag;
  tag_t gamma_tag;
  tag_t step_tag;
  tag_t window_tag;
  tag_t backward_tag;
  tag_t [5:1] lane_tag;
  logic [3:0] buffer_phase;

  dsd_sequencer u_sequencer (
    .clk           (clk),
    .rst           (rst),
    .load_start    (load_start),
    .load_done     (load_done),
    .load_slot     (load_slot),
    .pass_done     (pass_done),
    .done_slot     (done_slot),
    .done_pass     (done_pass),
    .post_count    (post_count),
    .post_arrived  (post_arrived),
    .post_ready    (post_ready),
    .post_open_next(post_open_next),
    .output_room   (output_room),
    .advance       (advance),
    .busy          (busy),
    .issue_tag     (issue_tag),
    .capture_tag   (capture_tag),
    .subtract_tag  (subtract_tag),
    .bus_tag       (bus_tag),
    .gamma_tag     (gamma_tag),
    .step_tag      (step_tag),
    .window_tag    (window_tag),
    .backward_tag  (backward_tag),
    .lane_tag      (lane_tag),
    .buffer_phase  (buffer_phase),
    .group_state   (group_state),
    .groups_loaded (groups_loaded),
    .groups_done   (groups_done)
  );

  // metric store
  logic engine_read;
  logic [7:0] engine_read_address;
  logic [NUM_ENGINES-1:0] load_write;
  logic [7:0] load_address;
  logic [127:0] load_word;

  assign engine_read = advance & subtract_tag.valid & (subtract_tag.pos[1:0] == 2'd0);
  assign engine_read_address = {subtract_tag.slot, subtract_tag.pos[7:2]};

  dsd_metric_loader u_metric_loader (
    .clk          (clk),
    .rst          (rst),
    .test_enable  (scan_en),
    .met_valid    (met_valid),
    .met_ready    (met_ready),
    .met_data     (met_data),
    .run          (run),
    .group_state  (group_state),
    .engine_read  (engine_read),
    .load_start   (load_start),
    .load_done    (load_done),
    .load_slot    (load_slot),
    .write        (load_write),
    .write_address(load_address),
    .write_word   (load_word)
  );

  // prior unit and extrinsic store
  logic extrinsic_read;
  logic [1:0][127:0] extrinsic_word;
  logic extrinsic_write;
  logic extrinsic_write_bank;
  logic [7:0] extrinsic_write_address;
  logic [127:0] extrinsic_write_word;
  logic extrinsic_write_idle;
  logic [NUM_ENGINES-1:0][6:0] prior0;
  logic [NUM_ENGINES-1:0][6:0] prior1;
  logic [NUM_ENGINES-1:0][7:0] prior_sum;

  assign extrinsic_read = advance & issue_tag.valid & (issue_tag.pass != 2'd0) & ~issue_tag.pos[0];

  dsd_extrinsic_store u_extrinsic_store (
    .clk          (clk),
    .rst          (rst),
    .test_enable  (scan_en),
    .read         (extrinsic_read),
    .read_bank    (issue_tag.pos[1]),
    .read_address ({issue_tag.slot, issue_tag.pos[7:2]}),
    .read_word    (extrinsic_word),
    .write        (extrinsic_write),
    .write_bank   (extrinsic_write_bank),
    .write_address(extrinsic_write_address),
    .write_word   (extrinsic_write_word),
    .write_idle   (extrinsic_write_idle)
  );

  dsd_prior u_prior (
    .clk           (clk),
    .rst           (rst),
    .test_enable   (scan_en),
    .advance       (advance),
    .busy          (busy),
    .post_valid    (post_valid),
    .post_ready    (post_ready),
    .post_llr      (post_llr),
    .post_count    (post_count),
    .post_arrived  (post_arrived),
    .post_open_next(post_open_next),
    .subtract_tag  (subtract_tag),
    .bus_tag       (bus_tag),
    .extrinsic_word(extrinsic_word),
    .prior0        (prior0),
    .prior1        (prior1),
    .prior_sum     (prior_sum)
  );

  // boundary store
  logic boundary_capture;
  logic start_zero;
  logic [NUM_ENGINES-1:0][23:0] boundary;
  logic [NUM_ENGINES-1:0][23:0] start_boundary;

  assign boundary_capture = backward_tag.valid & (backward_tag.pass != 2'd2) & (backward_tag.pos[7:4] != 4'd0) & (backward_tag.pos[3:0] == 4'd0);
  assign start_zero = ~window_tag.valid | (window_tag.pass == 2'd0) | (window_tag.pos[7:4] == 4'd15);

  dsd_boundary_store u_boundary_store (
    .clk           (clk),
    .rst           (rst),
    .test_enable   (scan_en),
    .advance       (advance),
    .busy          (busy),
    .step_tag      (step_tag),
    .backward_tag  (backward_tag),
    .capture       (boundary_capture),
    .boundary      (boundary),
    .start_boundary(start_boundary)
  );

  // window engines with their metric memories and LLR lanes
  logic [NUM_ENGINES-1:0][11:0] extrinsic;
  logic [4:0] lane_valid;

  assign lane_valid = {lane_tag[4].valid, lane_tag[3].valid, lane_tag[2].valid, lane_tag[1].valid, backward_tag.valid};

  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_engine
    logic [127:0] metric_rdata;
    logic [3:0][9:0] lane_alpha;
    logic [3:0][3:0][9:0] lane_gamma;
    logic [3:0][9:0] lane_beta;
    logic [6:0] lane_prior0;
    logic [6:0] lane_prior1;

    dsd_sram_256x128 u_metric_ram (
      .clk  (clk),
      .ce   (engine_read | load_write[e]),
      .we   (load_write[e]),
      .addr (engine_read ? engine_read_address : load_address),
      .wdata(load_word),
      .rdata(metric_rdata)
    );

    dsd_engine u_engine (
      .clk             (clk),
      .rst             (rst),
      .test_enable     (scan_en),
      .advance         (advance),
      .metric_read     (engine_read),
      .metric_rdata    (metric_rdata),
      .prior0          (prior0[e]),
      .prior1          (prior1[e]),
      .prior_sum       (prior_sum[e]),
      .gamma_valid     (gamma_tag.valid),
      .gamma_symbol    (gamma_tag.pos[1:0]),
      .gamma_last      (gamma_tag.pos == 8'd255),
      .step_valid      (step_tag.valid),
      .step_phase      (step_tag.pos[3:0]),
      .backward_valid  (window_tag.valid),
      .beta_valid      (backward_tag.valid),
      .buffer_phase    (buffer_phase),
      .start_zero      (start_zero),
      .start_boundary  (start_boundary[e]),
      .boundary_capture(boundary_capture),
      .boundary        (boundary[e]),
      .lane_alpha      (lane_alpha),
      .lane_gamma      (lane_gamma),
      .lane_beta       (lane_beta),
      .lane_prior0     (lane_prior0),
      .lane_prior1     (lane_prior1)
    );

    dsd_llr_lane u_llr_lane (
      .clk        (clk),
      .rst        (rst),
      .test_enable(scan_en),
      .advance    (advance),
      .stage_valid(lane_valid),
      .alpha      (lane_alpha),
      .gamma      (lane_gamma),
      .beta       (lane_beta),
      .prior0     (lane_prior0),
      .prior1     (lane_prior1),
      .extrinsic  (extrinsic[e])
    );
  end

  // output unit
  dsd_output u_output (
    .clk          (clk),
    .rst          (rst),
    .test_enable  (scan_en),
    .advance      (advance),
    .busy         (busy),
    .lane_tag     (lane_tag[5]),
    .extrinsic    (extrinsic),
    .room         (output_room),
    .ext_valid    (ext_valid),
    .ext_ready    (ext_ready),
    .ext_llr      (ext_llr),
    .ext_slot     (ext_slot),
    .ext_pos      (ext_pos),
    .ext_pass     (ext_pass),
    .write        (extrinsic_write),
    .write_bank   (extrinsic_write_bank),
    .write_address(extrinsic_write_address),
    .write_word   (extrinsic_write_word),
    .write_idle   (extrinsic_write_idle),
    .pass_done    (pass_done),
    .done_slot    (done_slot),
    .done_pass    (done_pass)
  );

endmodule
