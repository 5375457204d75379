`timescale 1ns/1ps

module dsd_slice_tb;

  import dsd_pkg::*;

  `include "vectors.svh"

  localparam int N = NUM_ENGINES;
  localparam int LLR_BITS = 12 * N;
  localparam int GROUP_WORDS = N * 64;
  localparam int SLOTS = 4;
  localparam int QUEUE_DEPTH = 16;
  localparam int MAX_GROUPS = 256;
  localparam int ACK_LIMIT = 400;
  localparam real RESET_FIRST_NS = 4.0;
  localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;
  localparam int GAP_FIRST = -8;
  localparam int GAP_COUNT = 48;
  localparam int GAP_KINDS = 9;
  localparam int RUN_STEPS = 30;
  localparam int RUN_STEP_CYCLES = 53;
  localparam logic [15:0] CONFIG_VALUE = 16'((SLOTS << 4) | N);

  logic clk = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic met_valid = 1'b0;
  logic met_ready;
  logic [127:0] met_data = '0;
  logic post_valid = 1'b0;
  logic post_ready;
  logic [LLR_BITS-1:0] post_llr = '0;
  logic ext_valid;
  logic ext_ready = 1'b0;
  logic [LLR_BITS-1:0] ext_llr;
  logic [1:0] ext_slot;
  logic [7:0] ext_pos;
  logic [1:0] ext_pass;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [3:0] reg_addr = '0;
  logic [15:0] reg_wdata = '0;
  logic reg_ack;
  logic [15:0] reg_rdata;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  dsd_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .met_valid(met_valid),
    .met_ready(met_ready),
    .met_data(met_data),
    .post_valid(post_valid),
    .post_ready(post_ready),
    .post_llr(post_llr),
    .ext_valid(ext_valid),
    .ext_ready(ext_ready),
    .ext_llr(ext_llr),
    .ext_slot(ext_slot),
    .ext_pos(ext_pos),
    .ext_pass(ext_pass),
    .clk_reg(clk_reg),
    .rst_reg_n(rst_reg_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // reference vectors
  logic [127:0] metric_words [VEC_GROUPS * GROUP_WORDS];
  logic [LLR_BITS-1:0] posterior_beats [VEC_GROUPS * 2 * 256];
  logic [LLR_BITS-1:0] extrinsic_beats [VEC_GROUPS * 3 * 256];

  // run settings
  string test_name = "";
  int seed = 1;
  real period_ns = 1.25;
  longint max_cycles = 100000;
  bit failed = 1'b0;

  // link model settings
  bit core_reset_request = 1'b1;
  bit carrier_active = 1'b0;
  int carrier_budget = 0;
  int carrier_interval = 0;
  int carrier_gap = 0;
  longint carrier_group_end = 0;
  int carrier_valid_percent = 100;
  int carrier_in_flight = SLOTS;
  longint carrier_next_start = 0;
  int ldpc_latency_min = 200;
  int ldpc_latency_max = 200;
  int post_valid_percent = 100;
  int ext_ready_percent = 100;
  bit long_stalls = 1'b0;
  int ldpc_room_frames = SLOTS;
  bit ldpc_hold = 1'b0;
  bit gap_sweep = 1'b0;
  bit early_posteriors = 1'b0;
  bit ready_low = 1'b0;
  bit offer_in_reset = 1'b0;

  // core clock domain state
  longint cycle = 0;
  int reset_edges = 0;
  int model_reset_lag = 0;
  bit models_in_reset = 1'b1;
  bit checks_on = 1'b0;

  int carrier_vector = 0;
  int carrier_word = 0;
  int carrier_groups = 0;

  int frame_group [QUEUE_DEPTH];
  int frame_pass [QUEUE_DEPTH];
  int frame_index [QUEUE_DEPTH];
  longint frame_time [QUEUE_DEPTH];
  int frame_head = 0;
  int frame_count = 0;
  int post_beat = 0;
  int ext_stall_left = 0;
  int ldpc_held = 0;
  int hold_batch = 0;
  int hold_rounds = 0;
  bit posterior_stale = 1'b0;

  // posterior frames delayed by the gap sweep
  bit frame_timed [QUEUE_DEPTH];
  int frame_offset [QUEUE_DEPTH];
  longint frame_reference [QUEUE_DEPTH];
  longint last_start = NEVER;
  int last_start_pass = 0;
  int gap_step [GAP_KINDS];
  int gap_windows [GAP_KINDS][GAP_COUNT];
  int gap_late_starts = 0;

  int slot_group [SLOTS];
  int slot_index [SLOTS];
  bit slot_busy [SLOTS];
  bit slot_loaded [SLOTS];
  int slot_pass [SLOTS];
  int slot_beats [SLOTS];
  int load_count = 0;
  int loaded_count = 0;
  int done_count = 0;
  int frames_owed = 0;
  int order_slot [QUEUE_DEPTH];
  int order_head = 0;
  int order_count = 0;
  bit pass_open = 1'b0;
  int open_slot = 0;
  bit post_grace = 1'b0;
  bit ext_waiting = 1'b0;
  logic [LLR_BITS+11:0] ext_held = '0;
  bit met_ready_allowed = 1'b0;
  bit run_request_pending = 1'b0;
  bit watch_met_ready = 1'b0;
  bit met_ready_seen = 1'b0;
  int groups_started = 0;
  int early_offers = 0;
  int refused_in_reset = 0;
  bit waiting_at_reset = 1'b0;
  real done_time [MAX_GROUPS];

  // life of the first group after reset
  longint first_word_cycle = NEVER;
  longint last_word_cycle = NEVER;
  longint pass_first_cycle [3];
  longint pass_last_cycle [3];
  longint frame_first_cycle [2];

  // register clock domain state
  int reg_reset_edges = 0;
  int core_reset_reg_edges = 0;
  int reg_reset_prev = 0;
  int core_reset_prev = 0;
  bit reg_checks_on = 1'b0;
  bit req_prev = 1'b0;
  bit ack_prev = 1'b0;
  int ack_rises = 0;
  bit req_held_through_reset = 1'b0;

  // event times of one register access under a core reset
  realtime request_time = 0.0;
  realtime ack_time = 0.0;
  realtime reset_fall_time = 0.0;
  realtime reset_rise_time = 0.0;

  function automatic void fail(string reason);
    if (!failed)
      $display("BENCH FAIL %s (at %0.3f ns)", reason, $realtime);
    failed = 1'b1;
    $finish;
  endfunction

  function automatic int window_position(int beat);
    return (beat / 16) * 16 + 15 - (beat % 16);
  endfunction

`ifdef SRAM_MONITOR
  // sram access schedule, from probes bound into the macro models
  localparam int MEMORIES = dsd_sram_probe_pkg::MEMORIES;
  localparam int EXTRINSIC = dsd_sram_probe_pkg::EXTRINSIC;
  localparam int BOUNDARY = dsd_sram_probe_pkg::BOUNDARY;
  localparam longint LONG_AGO = -1000;

  int unsigned memory_samples_seen [MEMORIES] = '{default: 0};
  int memory_owner [MEMORIES][256];
  int memory_accesses [MEMORIES][256];
  longint memory_last_read [MEMORIES][NUM_PAIRS];
  longint memory_last_write [MEMORIES][NUM_PAIRS];
  longint memory_reads [MEMORIES];
  longint memory_writes [MEMORIES];

  function automatic string memory_name(int memory);
    if (memory < EXTRINSIC)
      return $sformatf("metric SRAM %0d", memory);
    if (memory < BOUNDARY)
      return $sformatf("extrinsic bank %0d", memory - EXTRINSIC);
    return "boundary SRAM";
  endfunction

  // what one group does to one word: the loader writes a metric word and the three passes read
  // it, while an extrinsic or boundary word is written by pass 0, read and rewritten by pass 1
  // and read by pass 2
  function automatic string memory_life(int memory);
    return (memory < EXTRINSIC) ? "WRRR" : "WRWR";
  endfunction

  // fewest cycles between two reads, or two writes, of one memory and engine pair
  function automatic int memory_spacing(int memory, bit write);
    if (memory < EXTRINSIC)
      return write ? 1 : 4;
    return (memory < BOUNDARY) ? 4 : 16;
  endfunction

  function automatic void clear_memories();
    for (int m = 0; m < MEMORIES; m++) begin
      memory_reads[m] = 0;
      memory_writes[m] = 0;
      for (int a = 0; a < 256; a++) begin
        memory_owner[m][a] = -1;
        memory_accesses[m][a] = 0;
      end
      for (int p = 0; p < NUM_PAIRS; p++) begin
        memory_last_read[m][p] = LONG_AGO;
        memory_last_write[m][p] = LONG_AGO;
      end
    end
  endfunction

  function automatic void check_probes();
    for (int m = 0; m < MEMORIES; m++)
      if (dsd_sram_probe_pkg::found[m] != 1)
        fail($sformatf("%0d probes found for the %s", dsd_sram_probe_pkg::found[m], memory_name(m)));
  endfunction

  function automatic void check_memory(int memory, dsd_sram_probe_pkg::pins_t pins);
    int slot;
    int pair;
    int step;
    int word;
    string life;
    string what;
    longint last;
    if (!pins.enable)
      return;
    what = $sformatf("%s read of address %h", memory_name(memory), pins.address);
    if (pins.write)
      what = $sformatf("%s write of address %h", memory_name(memory), pins.address);
    slot = pins.address[7:6];
    pair = 0;
    if (memory == BOUNDARY) begin
      pair = pins.address[7:6];
      slot = pins.address[5:4];
      if (pair >= NUM_PAIRS || pins.address[3:0] == 4'd15)
        fail($sformatf("%s, a word that no engine pair and window uses", what));
    end
    if (!slot_busy[slot])
      fail($sformatf("%s while slot %0d holds no group", what, slot));

    last = pins.write ? memory_last_write[memory][pair] : memory_last_read[memory][pair];
    if (cycle - last < memory_spacing(memory, pins.write))
      fail($sformatf("%s with a gap of %0d from the previous one, at least %0d cycles expected", what, cycle - last,
                     memory_spacing(memory, pins.write)));
    if (pins.write) begin
      memory_last_write[memory][pair] = cycle;
      memory_writes[memory]++;
    end else begin
      memory_last_read[memory][pair] = cycle;
      memory_reads[memory]++;
    end

    // every access of a word must be the next one in its group's life
    if (memory_owner[memory][pins.address] != slot_index[slot]) begin
      memory_owner[memory][pins.address] = slot_index[slot];
      memory_accesses[memory][pins.address] = 0;
    end
    life = memory_life(memory);
    step = memory_accesses[memory][pins.address];
    if (step >= life.len() || life[step] != (pins.write ? "W" : "R"))
      fail($sformatf("%s: access %0d of the word by the group in slot %0d, where the order is %s", what, step + 1, slot, life));
    memory_accesses[memory][pins.address]++;

    // an engine reads only a fully loaded group
    if (memory < EXTRINSIC && !pins.write && step == 1)
      for (word = 0; word < 64; word++)
        if (memory_owner[memory][slot * 64 + word] != slot_index[slot])
          fail($sformatf("%s before word %0d of the group in slot %0d was written", what, word, slot));
  endfunction

  function automatic void check_memories();
    for (int m = 0; m < MEMORIES; m++) begin
      if (dsd_sram_probe_pkg::samples[m] != memory_samples_seen[m]) begin
        memory_samples_seen[m] = dsd_sram_probe_pkg::samples[m];
        if (checks_on)
          check_memory(m, dsd_sram_probe_pkg::pins[m]);
      end
    end
  endfunction

  // a group that leaves its slot has made every access of its life
  function automatic void check_group_memories(int slot);
    int address;
    int made;
    for (int m = 0; m < MEMORIES; m++) begin
      for (int word = 0; word < 64; word++) begin
        address = slot * 64 + word;
        if (m == BOUNDARY)
          address = ((word / 16) << 6) | (slot << 4) | (word % 16);
        if (m == BOUNDARY && (word / 16 >= NUM_PAIRS || word % 16 == 15))
          continue;
        made = (memory_owner[m][address] == slot_index[slot]) ? memory_accesses[m][address] : 0;
        if (made != memory_life(m).len())
          fail($sformatf("%s address %h: the group in slot %0d leaves after %0d of its %0d accesses",
                         memory_name(m), 8'(address), slot, made, memory_life(m).len()));
      end
    end
  endfunction

  function automatic void report_memories();
    for (int m = 0; m < MEMORIES; m++)
      $display("%s: %0d reads and %0d writes since the last core reset, all in schedule", memory_name(m), memory_reads[m], memory_writes[m]);
  endfunction
`endif

  // clocks
  initial begin
    real half;
    void'($value$plusargs("period_ns=%f", period_ns));
    half = period_ns / 2.0;
    forever begin
      #(half);
      clk = ~clk;
    end
  end

  // clk_reg runs 10 ps slower than 10 ns from an odd offset, so its edges sweep every phase of clk
  // without ever meeting one
  initial begin
    #0.301;
    forever begin
      #5.005;
      clk_reg = ~clk_reg;
    end
  end

  function automatic void clear_first_group_events();
    first_word_cycle = NEVER;
    last_word_cycle = NEVER;
    for (int p = 0; p < 3; p++) begin
      pass_first_cycle[p] = NEVER;
      pass_last_cycle[p] = NEVER;
    end
    frame_first_cycle[0] = NEVER;
    frame_first_cycle[1] = NEVER;
  endfunction

  function automatic void clear_checker();
    for (int s = 0; s < SLOTS; s++) begin
      slot_busy[s] = 1'b0;
      slot_loaded[s] = 1'b0;
      slot_group[s] = -1;
      slot_index[s] = -1;
      slot_pass[s] = 0;
      slot_beats[s] = 0;
    end
    load_count = 0;
    groups_started = 0;
    loaded_count = 0;
    done_count = 0;
    frames_owed = 0;
    order_head = 0;
    order_count = 0;
    pass_open = 1'b0;
    post_grace = 1'b0;
    ext_waiting = 1'b0;
    met_ready_allowed = run_request_pending;
    watch_met_ready = 1'b0;
    ldpc_held = 0;
    last_start = NEVER;
    clear_first_group_events();
`ifdef SRAM_MONITOR
    clear_memories();
`endif
  endfunction

  function automatic void reset_models();
    models_in_reset = 1'b1;
    if (carrier_word != 0) begin
      carrier_word = 0;
      carrier_vector++;
    end
    frame_head = 0;
    frame_count = 0;
    post_beat = 0;
    ext_stall_left = 0;
    ldpc_held = 0;
    hold_batch = 0;
  endfunction

  // per-edge link checks
  function automatic void check_links();
    if (reset_edges >= 4 && (met_ready || post_ready || ext_valid))
      fail($sformatf("met_ready %0b post_ready %0b ext_valid %0b during core reset", met_ready, post_ready, ext_valid));
    if (reset_edges == 0) begin
      if (post_ready && frames_owed == 0 && !post_grace)
        fail("post_ready high while no pass awaits posteriors");
      if (met_ready && !met_ready_allowed)
        fail("met_ready high after core reset before run was written");
      if (ext_valid && !(slot_busy[ext_slot] && slot_loaded[ext_slot]))
        fail($sformatf("ext_valid for slot %0d, which holds no loaded group (pass %0d pos %0d)", ext_slot, ext_pass, ext_pos));

      // the decoder model frees room only as posterior beats are accepted, so running out of it
      // would tie ext_ready to posterior acceptance
      if (ext_valid && ext_pass < 2 && ldpc_held >= ldpc_room_frames * 256)
        fail($sformatf("LDPC decoder model holds %0d beats, its room of %0d frames, and would make ext_ready wait for posterior acceptance",
                       ldpc_held, ldpc_room_frames));
      if (ext_waiting) begin
        if (!ext_valid)
          fail("ext_valid dropped before the beat was taken");
        else if ({ext_llr, ext_slot, ext_pos, ext_pass} != ext_held)
          fail($sformatf("extrinsic beat changed while waiting: %h became %h", ext_held, {ext_llr, ext_slot, ext_pos, ext_pass}));
      end
    end
    ext_waiting = (reset_edges == 0) && ext_valid && !ext_ready;
    ext_held = {ext_llr, ext_slot, ext_pos, ext_pass};
  endfunction

  function automatic void queue_frame(int slot, int pass);
    int latency;
    int tail;
    if (frame_count == QUEUE_DEPTH)
      fail("posterior frame queue overflow");
    latency = ldpc_latency_min + int'($urandom % (ldpc_latency_max - ldpc_latency_min + 1));
    tail = (frame_head + frame_count) % QUEUE_DEPTH;
    frame_group[tail] = slot_group[slot];
    frame_pass[tail] = pass;
    frame_index[tail] = slot_index[slot];
    frame_time[tail] = cycle + latency;
    frame_timed[tail] = 1'b0;

    // the next pass start sets the time
    if (gap_sweep)
      frame_time[tail] = cycle + 600;
    frame_count++;
  endfunction

  function automatic int busy_slots();
    int count;
    count = 0;
    for (int s = 0; s < SLOTS; s++)
      if (slot_busy[s])
        count++;
    return count;
  endfunction

  // every pass starts on the window grid, so without stalls the first beats of two passes are
  // 256 + 16m cycles apart. The frame that the next pass needs is offered at an offset from 226
  // cycles after the first beat of the running pass, the last transfer that still lets the next
  // pass be chosen at edge E - 5.
  function automatic void note_pass_start(int pass);
    longint idle;
    int windows;
    int expected;
    int offset;
    int kind;
    int index;
    if (!gap_sweep)
      return;

    if (last_start != NEVER) begin
      idle = cycle - last_start - 256;
      if (idle < 0 || idle % 16 != 0)
        fail($sformatf("pass %0d starts %0d cycles after the previous pass, off the window grid", pass, cycle - last_start));
      if (pass > 0 && frame_count > 0 && frame_timed[frame_head] && frame_reference[frame_head] == last_start) begin
        offset = frame_offset[frame_head];
        windows = int'(idle / 16);
        expected = (offset <= 0) ? 0 : (offset + 15) / 16;
        if (windows != expected)
          fail($sformatf("pass %0d after pass %0d: first posterior beat %0d cycles late, %0d windows waited, %0d expected",
                         pass, last_start_pass, offset, windows, expected));
        kind = last_start_pass * 3 + pass;
        gap_windows[kind][offset - GAP_FIRST] = windows;
        if (offset > 0)
          gap_late_starts++;
      end
    end
    last_start = cycle;
    last_start_pass = pass;

    for (int i = 0; i < frame_count; i++) begin
      index = (frame_head + i) % QUEUE_DEPTH;
      if (!frame_timed[index] && !(i == 0 && (post_valid || post_beat > 0))) begin
        kind = pass * 3 + frame_pass[index] + 1;
        offset = GAP_FIRST + gap_step[kind] % GAP_COUNT;
        gap_step[kind]++;
        frame_time[index] = cycle + 225 + offset;
        frame_timed[index] = 1'b1;
        frame_offset[index] = offset;
        frame_reference[index] = cycle;
        break;
      end
    end
  endfunction

  function automatic void check_beat();
    int slot;
    int group;
    int pass;
    int beat;
    int position;
    logic [LLR_BITS-1:0] expected;
    slot = ext_slot;
    if (!slot_busy[slot] || !slot_loaded[slot])
      fail($sformatf("extrinsic beat for slot %0d, which holds no loaded group (pass %0d pos %0d)", slot, ext_pass, ext_pos));
    group = slot_group[slot];
    pass = slot_pass[slot];
    beat = slot_beats[slot];
    position = window_position(beat);
    if (pass_open && open_slot != slot)
      fail($sformatf("beat of slot %0d while pass %0d of slot %0d is unfinished", slot, slot_pass[open_slot], open_slot));
    if (ext_pass != pass)
      fail($sformatf("group %0d (slot %0d): pass %0d expected, pass %0d sent (pos %0d)", group, slot, pass, ext_pass, ext_pos));
    if (ext_pos != position)
      fail($sformatf("group %0d pass %0d: beat %0d should carry pos %0d, carries pos %0d", group, pass, beat, position, ext_pos));
    expected = extrinsic_beats[(group * 3 + pass) * 256 + position];
    if (ext_llr != expected)
      fail($sformatf("extrinsic mismatch: group %0d pass %0d pos %0d expected %h actual %h", group, pass, position, expected, ext_llr));
    if (pass < 2)
      ldpc_held++;
    if (beat == 0) begin
      note_pass_start(pass);
      if (early_posteriors && pass < 2 && !models_in_reset)
        queue_frame(slot, pass);
      if (pass > 0) begin
        if (order_count == 0 || order_slot[order_head] != slot)
          fail($sformatf("pass %0d of group %0d started out of the posterior frame order", pass, group));
        order_head = (order_head + 1) % QUEUE_DEPTH;
        order_count--;
      end
      pass_open = 1'b1;
      open_slot = slot;
      if (slot_index[slot] == 0)
        pass_first_cycle[pass] = cycle;
    end
    slot_beats[slot]++;
    if (slot_beats[slot] == 256) begin
      pass_open = 1'b0;
      slot_beats[slot] = 0;
      slot_pass[slot]++;
      if (slot_index[slot] == 0)
        pass_last_cycle[pass] = cycle;
      if (pass < 2) begin
        frames_owed++;
        order_slot[(order_head + order_count) % QUEUE_DEPTH] = slot;
        order_count++;
        if (!models_in_reset && !early_posteriors)
          queue_frame(slot, pass);
      end else begin
`ifdef SRAM_MONITOR
        check_group_memories(slot);
`endif
        slot_busy[slot] = 1'b0;
        slot_loaded[slot] = 1'b0;
        if (slot_index[slot] < MAX_GROUPS)
          done_time[slot_index[slot]] = $realtime;
        done_count++;
      end
    end
  endfunction

  // carrier recovery
  function automatic void carrier_transfer();
    int slot;
    if (!(met_valid && met_ready))
      return;
    if (carrier_word == 0) begin
      slot = load_count % SLOTS;
      if (slot_busy[slot])
        fail($sformatf("a group was accepted into slot %0d, which still holds group %0d", slot, slot_group[slot]));
      slot_busy[slot] = 1'b1;
      slot_loaded[slot] = 1'b0;
      slot_group[slot] = carrier_vector % VEC_GROUPS;
      slot_index[slot] = load_count;
      slot_pass[slot] = 0;
      slot_beats[slot] = 0;
      if (load_count == 0)
        first_word_cycle = cycle;
      load_count++;
      carrier_groups++;
      carrier_next_start += carrier_interval;
    end
    carrier_word++;
    if (carrier_word == GROUP_WORDS) begin
      carrier_group_end = cycle;
      slot = (load_count - 1) % SLOTS;
      slot_loaded[slot] = 1'b1;
      if (slot_index[slot] == 0)
        last_word_cycle = cycle;
      loaded_count++;
      carrier_word = 0;
      carrier_vector++;
    end
  endfunction

  function automatic void carrier_drive();
    bit offer;
    if (met_valid && !met_ready)
      return;
    offer = carrier_active && (carrier_word != 0 || (carrier_groups < carrier_budget && cycle >= carrier_next_start
                                                     && cycle >= carrier_group_end + carrier_gap
                                                     && busy_slots() < carrier_in_flight));
    offer = offer && ($urandom % 100 < carrier_valid_percent);
    met_valid <= offer;
    if (offer)
      met_data <= metric_words[(carrier_vector % VEC_GROUPS) * GROUP_WORDS + carrier_word];
  endfunction

  // ldpc decoder
  function automatic void posterior_transfer();
    post_grace = 1'b0;
    if (!(post_valid && post_ready))
      return;
    if (frames_owed == 0)
      fail($sformatf("posterior beat %0d accepted while no finished pass awaits its frame", post_beat));
    if (post_beat == 0 && frame_index[frame_head] == 0)
      frame_first_cycle[frame_pass[frame_head]] = cycle;
    post_beat++;
    ldpc_held--;
    if (post_beat == 256) begin
      post_beat = 0;
      frame_head = (frame_head + 1) % QUEUE_DEPTH;
      frame_count--;
      frames_owed--;
      post_grace = 1'b1;
      if (hold_batch > 0)
        hold_batch--;
    end
  endfunction

  function automatic void posterior_drive();
    bit offer;
    if (post_valid && !post_ready && !posterior_stale)
      return;
    posterior_stale = 1'b0;
    offer = frame_count > 0 && cycle >= frame_time[frame_head] && ($urandom % 100 < post_valid_percent);
    offer = offer && (!ldpc_hold || hold_batch > 0);
    post_valid <= offer;
    if (offer)
      post_llr <= posterior_beats[(frame_group[frame_head] * 2 + frame_pass[frame_head]) * 256 + post_beat];
  endfunction

  function automatic void ready_drive();
    if (long_stalls && ext_stall_left == 0 && carrier_word != 0 && $urandom % 1000 < 3)
      ext_stall_left = 100 + int'($urandom % 500);
    if (ready_low) begin
      ext_ready <= 1'b0;
    end else if (ext_stall_left > 0) begin
      ext_stall_left--;
      ext_ready <= 1'b0;
    end else begin
      ext_ready <= ($urandom % 100 < ext_ready_percent) && ldpc_held < ldpc_room_frames * 256;
    end
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (cycle > max_cycles)
      fail($sformatf("watchdog: no verdict after %0d cycles", max_cycles));

    if (!rst_n)
      reset_edges++;
    else
      reset_edges = 0;
    if (reset_edges >= 4)
      checks_on = 1'b1;

`ifdef SRAM_MONITOR
    check_memories();
`endif
    if (checks_on)
      check_links();
    if (watch_met_ready && met_ready)
      met_ready_seen = 1'b1;

    // met_ready at a group boundary shows that the loader has started the next group
    if (checks_on && reset_edges == 0 && met_ready && carrier_word == 0)
      groups_started = load_count + 1;
    if (checks_on && reset_edges == 0 && post_valid && !post_ready && frames_owed == 0)
      early_offers++;
    if (reset_edges == 1)
      waiting_at_reset = ext_valid && !ext_ready;
    if (reset_edges >= 4 && (met_valid || post_valid))
      refused_in_reset++;
    if (checks_on && reset_edges <= 3 && ext_valid && ext_ready)
      check_beat();
    if (!models_in_reset) begin
      carrier_transfer();
      posterior_transfer();
    end

    // the slice drops everything on the third edge, the partners after their own lag
    if (reset_edges == 3)
      clear_checker();
    if (!models_in_reset && reset_edges == 1 + model_reset_lag)
      reset_models();

    if (core_reset_request) begin
      if (rst_n)
        model_reset_lag = int'($urandom % 3);
      rst_n <= 1'b0;
    end else begin
      rst_n <= 1'b1;
      models_in_reset = 1'b0;
    end

    // the held decoder returns nothing until every group in the slice waits for its frame
    if (ldpc_hold && !models_in_reset && hold_batch == 0 && frame_count > 0 && frame_count == busy_slots() && !pass_open) begin
      hold_batch = frame_count;
      if (frame_count == SLOTS)
        hold_rounds++;
    end

    if (models_in_reset) begin
      met_valid <= 1'b0;
      post_valid <= 1'b0;
      ext_ready <= !ready_low;

      // carrier recovery offers the first word of its next group through the reset and holds it
      // after, while the decoder offers a beat that it withdraws when the reset ends
      if (offer_in_reset) begin
        if (carrier_active && carrier_groups < carrier_budget) begin
          met_valid <= 1'b1;
          met_data <= metric_words[(carrier_vector % VEC_GROUPS) * GROUP_WORDS];
        end
        post_valid <= 1'b1;
        post_llr <= {N{12'($urandom)}};
        posterior_stale = 1'b1;
      end
    end else begin
      carrier_drive();
      posterior_drive();
      ready_drive();
    end
  end

  // register port monitor
  always @(posedge clk_reg) begin
    if (!rst_reg_n)
      reg_reset_edges++;
    else
      reg_reset_edges = 0;
    if (!rst_n)
      core_reset_reg_edges++;
    else
      core_reset_reg_edges = 0;
    if (reg_reset_edges >= 4)
      reg_checks_on = 1'b1;

    if (reg_checks_on) begin
      if (reg_reset_edges >= 4 && reg_ack)
        fail("reg_ack high during rst_reg_n");
      if (reg_req && !req_prev)
        ack_rises = 0;
      if (reg_ack && !ack_prev) begin
        if (!req_prev)
          fail("reg_ack rose while reg_req was low");
        // a completion already crossing when rst_n fell may arrive up to the third clk_reg edge
        if (core_reset_prev >= 4)
          fail("reg_ack rose while the core was in reset");
        if (req_held_through_reset)
          fail("reg_ack rose for a request held high through rst_reg_n");
        ack_rises++;
      end
      if (!reg_ack && ack_prev && req_prev && reg_reset_prev == 0)
        fail("reg_ack fell while reg_req was high");
      // the port ignores a request that is high at the second edge of rst_reg_n until it falls.
      // The flag is set one edge late, so that an acknowledge that rose at that edge still counts
      if (reg_reset_edges == 3)
        req_held_through_reset = req_prev && reg_req;
      else if (!reg_req)
        req_held_through_reset = 1'b0;
    end

    req_prev = reg_req;
    ack_prev = reg_ack;
    reg_reset_prev = reg_reset_edges;
    core_reset_prev = core_reset_reg_edges;
  end

  always @(posedge reg_req)
    request_time = $realtime;

  always @(posedge reg_ack)
    ack_time = $realtime;

  always @(negedge rst_n)
    reset_fall_time = $realtime;

  always @(posedge rst_n)
    reset_rise_time = $realtime;

  // register accesses
  task automatic reg_raise(input bit write, input logic [3:0] address, input logic [15:0] data);
    @(posedge clk_reg);
    if (write && address == 4'h0 && data[0]) begin
      run_request_pending = 1'b1;
      met_ready_allowed = 1'b1;
    end
    reg_we <= write;
    reg_addr <= address;
    reg_wdata <= data;
    reg_req <= 1'b1;
  endtask

  task automatic reg_wait_ack(output logic [15:0] data);
    int waited;
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
      if (waited > ACK_LIMIT)
        fail($sformatf("no reg_ack for the access to address %0d", reg_addr));
    end while (reg_ack !== 1'b1);
    data = reg_rdata;
    run_request_pending = 1'b0;
  endtask

  task automatic reg_drop();
    reg_req <= 1'b0;
  endtask

  task automatic reg_wait_ack_low();
    int waited;
    waited = 0;
    while (reg_ack !== 1'b0) begin
      @(posedge clk_reg);
      waited++;
      if (waited > ACK_LIMIT)
        fail($sformatf("reg_ack stays high after the access to address %0d", reg_addr));
    end
  endtask

  task automatic reg_check_once();
    if (ack_rises != 1)
      fail($sformatf("reg_ack rose %0d times for one access to address %0d", ack_rises, reg_addr));
  endtask

  task automatic reg_access(input bit write, input logic [3:0] address, input logic [15:0] data, output logic [15:0] read_data);
    reg_raise(write, address, data);
    reg_wait_ack(read_data);
    reg_drop();
    @(posedge clk_reg);
    reg_wait_ack_low();
    reg_check_once();
  endtask

  task automatic reg_write(input logic [3:0] address, input logic [15:0] data);
    logic [15:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_read(input logic [3:0] address, output logic [15:0] data);
    reg_access(1'b0, address, 16'h0000, data);
  endtask

  task automatic reg_expect(input logic [3:0] address, input logic [15:0] expected);
    logic [15:0] value;
    reg_read(address, value);
    if (value !== expected)
      fail($sformatf("register %0d reads %h, expected %h", address, value, expected));
  endtask

  // counters may move while the access crosses, so the value must lie between the counts at request and at completion
  task automatic reg_expect_count(input logic [3:0] address);
    logic [15:0] value;
    int low;
    int high;
    low = (address == 4'h2) ? loaded_count : done_count;
    reg_read(address, value);
    high = (address == 4'h2) ? loaded_count : done_count;
    if (int'(value) < low || int'(value) > high)
      fail($sformatf("register %0d reads %0d, expected %0d to %0d", address, value, low, high));
  endtask

  task automatic expect_reset_values();
    reg_expect(4'h0, 16'h0000);
    reg_expect(4'h1, 16'h0000);
    reg_expect(4'h2, 16'h0000);
    reg_expect(4'h3, 16'h0000);
    reg_expect(4'h4, CONFIG_VALUE);
  endtask

  // resets
  task automatic core_reset(input int hold_cycles);
    @(negedge clk);
    core_reset_request = 1'b1;
    repeat (hold_cycles) @(negedge clk);
    core_reset_request = 1'b0;
    @(posedge clk);
  endtask

  task automatic reg_reset(input int hold_cycles);
    @(posedge clk_reg);
    rst_reg_n <= 1'b0;
    repeat (hold_cycles) @(posedge clk_reg);
    rst_reg_n <= 1'b1;
  endtask

  task automatic power_up();
    core_reset_request = 1'b1;
    rst_reg_n <= 1'b0;
    repeat (10) @(posedge clk_reg);
    rst_reg_n <= 1'b1;
    @(negedge clk);
    core_reset_request = 1'b0;
    @(posedge clk);
    repeat (4) @(posedge clk_reg);
  endtask

  // waits
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_done(input int target);
    while (done_count < target)
      @(negedge clk);
  endtask

  task automatic wait_quiet();
    while (!(carrier_word == 0 && !met_valid && frame_count == 0 && frames_owed == 0
             && !slot_busy[0] && !slot_busy[1] && !slot_busy[2] && !slot_busy[3]))
      @(negedge clk);
    wait_cycles(64);
  endtask

  task automatic wait_mid_traffic(input int min_done);
    while (!(done_count >= min_done && carrier_word > 16 && pass_open && slot_beats[open_slot] > 16))
      @(negedge clk);
  endtask

  task automatic finish_run();
    wait_quiet();
    if (carrier_word != 0 || frame_count != 0 || frames_owed != 0)
      fail("link traffic left over at the end");
    for (int s = 0; s < SLOTS; s++)
      if (slot_busy[s])
        fail($sformatf("group %0d in slot %0d never completed", slot_group[s], s));
`ifdef SRAM_MONITOR
    report_memories();
`endif
    $display("FIGURE cycles %0d", cycle);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  endtask

  task automatic load_vectors();
    int file;
    string names [3];
    names = '{"tests/cases/metrics.hex", "tests/cases/posteriors.hex", "tests/cases/extrinsics.hex"};
    foreach (names[i]) begin
      file = $fopen(names[i], "r");
      if (file == 0)
        fail($sformatf("cannot read %s", names[i]));
      $fclose(file);
    end
    if (VEC_ENGINES != N)
      fail($sformatf("vectors are for %0d engines, the slice has %0d", VEC_ENGINES, N));

    // a file that ends early leaves the marker in its last entry
    metric_words[VEC_GROUPS * GROUP_WORDS - 1] = {32{4'h9}};
    posterior_beats[VEC_GROUPS * 512 - 1] = {3 * N{4'h9}};
    extrinsic_beats[VEC_GROUPS * 768 - 1] = {3 * N{4'h9}};
    $readmemh("tests/cases/metrics.hex", metric_words);
    $readmemh("tests/cases/posteriors.hex", posterior_beats);
    $readmemh("tests/cases/extrinsics.hex", extrinsic_beats);
    if (metric_words[VEC_GROUPS * GROUP_WORDS - 1] === {32{4'h9}}
        || posterior_beats[VEC_GROUPS * 512 - 1] === {3 * N{4'h9}}
        || extrinsic_beats[VEC_GROUPS * 768 - 1] === {3 * N{4'h9}})
      fail("a vector file is shorter than vectors.svh states");
  endtask

  // tests
  task automatic test_sustained();
    real rate;
    max_cycles = 40000;
    reg_write(4'h0, 16'h0001);
    carrier_active = 1'b1;
    carrier_budget = 20;
    wait_done(20);
    rate = 12.0 * N * 256.0 / (done_time[16] - done_time[4]) * 1000.0;
    $display("FIGURE window_from_ns %0.3f", done_time[4]);
    $display("FIGURE window_to_ns %0.3f", done_time[16]);
    $display("FIGURE msym_per_s %0.1f", rate);

    // back-to-back passes take 12 x 768 cycles for twelve groups, with one cycle of slack per group
    if (done_time[16] - done_time[4] > (12 * 768 + 12) * period_ns)
      fail($sformatf("passes are not back to back: twelve groups took %0.1f cycles",
                     (done_time[16] - done_time[4]) / period_ns));
    finish_run();
  endtask

  task automatic test_idle();
    max_cycles = 30000;
    reg_expect(4'h1, 16'h0000);
    reg_write(4'h0, 16'h0001);
    $display("FIGURE window_from_ns %0.3f", $realtime);
    wait_cycles(10000);
    reg_expect(4'h1, 16'h0000);
    wait_cycles(10000);
    $display("FIGURE window_to_ns %0.3f", $realtime);
    reg_expect(4'h0, 16'h0001);
    reg_expect(4'h1, 16'h0000);
    reg_expect(4'h2, 16'h0000);
    reg_expect(4'h3, 16'h0000);
    finish_run();
  endtask

  task automatic test_halfload();
    max_cycles = 50000;
    reg_write(4'h0, 16'h0001);
    carrier_next_start = cycle;
    carrier_interval = 1536;
    carrier_active = 1'b1;
    carrier_budget = 24;
    wait_done(24);
    $display("FIGURE window_from_ns %0.3f", done_time[4]);
    $display("FIGURE window_to_ns %0.3f", done_time[20]);
    wait_quiet();
    if (cycle >= 50000)
      fail($sformatf("half-load run took %0d cycles", cycle));
    finish_run();
  endtask

  task automatic test_latency();
    max_cycles = 20000;
    ldpc_latency_min = 8;
    ldpc_latency_max = 8;
    reg_write(4'h0, 16'h0001);
    carrier_active = 1'b1;
    carrier_budget = 8;
    wait_done(8);
    finish_run();
  endtask

  task automatic test_stalls();
    max_cycles = 80000;
    carrier_valid_percent = 40 + int'($urandom % 50);
    post_valid_percent = 40 + int'($urandom % 50);
    ext_ready_percent = 40 + int'($urandom % 50);
    ldpc_latency_min = 1;
    ldpc_latency_max = 400;
    long_stalls = 1'b1;
    reg_write(4'h0, 16'h0001);
    carrier_active = 1'b1;
    carrier_budget = 8;
    wait_done(8);
    finish_run();
  endtask

  task automatic test_reset_core();
    logic [15:0] value;
    max_cycles = 80000;
    ldpc_latency_min = 20;
    ldpc_latency_max = 150;
    post_valid_percent = 90;
    ext_ready_percent = 90;
    early_posteriors = 1'b1;
    reg_write(4'h0, 16'h0001);
    carrier_active = 1'b1;
    carrier_budget = 1000;

    // minimum pulse in mid-traffic, run written in the first clk_reg cycle after it
    wait_mid_traffic(1);
    core_reset(8);
    reg_write(4'h0, 16'h0001);
    wait_done(2);

    // second pulse, with met_valid offered from the first cycle and run written late
    wait_mid_traffic(2);
    core_reset(8 + int'($urandom % 9));
    expect_reset_values();
    wait_cycles(100);
    if (load_count != 0)
      fail("a group was accepted after core reset before run was written");
    reg_write(4'h0, 16'h0001);
    wait_done(3);

    // a beat waits with ext_ready low when rst_n falls, and the partners offer through the reset.
    // ext_ready stays low after it until the first beat of the next pass waits
    wait_mid_traffic(3);
    ready_low = 1'b1;
    wait_cycles(8);
    while (!ext_valid)
      @(negedge clk);
    wait_cycles(4);
    offer_in_reset = 1'b1;
    refused_in_reset = 0;
    core_reset(8 + int'($urandom % 9));
    offer_in_reset = 1'b0;
    if (!waiting_at_reset)
      fail("no extrinsic beat waited with ext_ready low when rst_n fell");
    if (refused_in_reset == 0)
      fail("no beat was offered while the slice was in reset");
    reg_write(4'h0, 16'h0001);
    while (!ext_valid)
      @(negedge clk);
    wait_cycles(40);
    ready_low = 1'b0;
    wait_done(2);
    carrier_budget = carrier_groups;
    wait_quiet();

    // reset while the request crosses: performed once afterwards, on reset values
    reg_raise(1'b1, 4'h0, 16'h0001);
    core_reset(80);
    reg_wait_ack(value);
    reg_drop();
    @(posedge clk_reg);
    reg_wait_ack_low();
    reg_check_once();
    reg_expect(4'h0, 16'h0001);

    // requests raised while rst_n is low are performed once after it, on the reset values
    fork
      core_reset(80);
      begin
        wait_cycles(30);
        reg_read(4'h0, value);
        if (value !== 16'h0000)
          fail($sformatf("control read while rst_n is low returns %h", value));
      end
    join
    fork
      core_reset(80);
      begin
        wait_cycles(30);
        reg_write(4'h0, 16'h0001);
      end
    join
    reg_expect(4'h0, 16'h0001);

    // reset after the access, reg_ack and reg_req still high: never performed again
    reg_write(4'h0, 16'h0000);
    reg_raise(1'b1, 4'h0, 16'h0001);
    reg_wait_ack(value);
    core_reset(80);
    repeat (10) @(posedge clk_reg);
    reg_drop();
    @(posedge clk_reg);
    reg_wait_ack_low();
    reg_check_once();
    reg_expect(4'h0, 16'h0000);

    // reset after reg_req fell, before reg_ack fell
    reg_raise(1'b1, 4'h0, 16'h0001);
    reg_wait_ack(value);
    reg_drop();
    core_reset(80);
    reg_wait_ack_low();
    repeat (10) @(posedge clk_reg);
    reg_check_once();
    expect_reset_values();

    // reset swept across the crossing of a write of run, which must not be performed again once
    // met_ready has shown it before the reset acted
    carrier_budget = carrier_groups + 1000;
    for (int offset = 2; offset < 60; offset += 4) begin
      met_ready_seen = 1'b0;
      watch_met_ready = 1'b1;
      reg_raise(1'b1, 4'h0, 16'h0001);
      wait_cycles(offset);
      core_reset(40);
      reg_wait_ack(value);
      reg_drop();
      @(posedge clk_reg);
      reg_wait_ack_low();
      reg_check_once();
      reg_read(4'h0, value);
      if (met_ready_seen && value != 16'h0000)
        fail($sformatf("write of run performed again after core reset (offset %0d cycles)", offset));
      if (value != 16'h0000)
        core_reset(8);
    end
    carrier_budget = 0;

    // traffic after all of it
    reg_write(4'h0, 16'h0001);
    carrier_budget = carrier_groups + 3;
    wait_done(3);
    reg_expect_count(4'h2);
    reg_expect_count(4'h3);
    $display("%0d edges with a posterior beat offered for an unfinished pass", early_offers);
    if (early_offers == 0)
      fail("no posterior beat was offered before its pass had finished");
    finish_run();
  endtask

  task automatic test_reset_reg();
    logic [15:0] value;
    int loaded_before;
    max_cycles = 60000;
    ldpc_latency_min = 20;
    ldpc_latency_max = 200;
    ext_ready_percent = 90;
    reg_write(4'h0, 16'h0001);
    carrier_active = 1'b1;
    carrier_budget = 7;

    // pulse between accesses in mid-traffic
    wait_mid_traffic(1);
    loaded_before = loaded_count;
    reg_reset(10);
    repeat (2) @(posedge clk_reg);
    reg_expect(4'h0, 16'h0001);
    reg_read(4'h2, value);
    if (int'(value) < loaded_before || int'(value) > loaded_count)
      fail($sformatf("groups_loaded reads %0d after rst_reg_n, expected %0d to %0d", value, loaded_before, loaded_count));

    // pulse while a request waits, held high through and after the reset
    reg_raise(1'b0, 4'h4, 16'h0000);
    repeat (2) @(posedge clk_reg);
    reg_reset(10);
    repeat (30) @(posedge clk_reg);
    reg_drop();
    repeat (10) @(posedge clk_reg);
    if (reg_ack !== 1'b0)
      fail("reg_ack high after rst_reg_n without a new request");

    // pulse after reg_ack rose, reg_req still high
    reg_raise(1'b0, 4'h1, 16'h0000);
    reg_wait_ack(value);
    reg_reset(10);
    repeat (20) @(posedge clk_reg);
    reg_drop();
    repeat (10) @(posedge clk_reg);

    // request raised in the first clk_reg cycle after the reset
    @(posedge clk_reg);
    rst_reg_n <= 1'b0;
    repeat (10) @(posedge clk_reg);
    rst_reg_n <= 1'b1;
    reg_we <= 1'b1;
    reg_addr <= 4'h0;
    reg_wdata <= 16'h0000;
    reg_req <= 1'b1;
    reg_wait_ack(value);
    reg_drop();
    @(posedge clk_reg);
    reg_wait_ack_low();
    reg_check_once();
    reg_expect(4'h0, 16'h0000);
    reg_write(4'h0, 16'h0001);

    // request raised at each clk_reg edge of a 10-cycle reset, edge 0 being the one at which
    // rst_reg_n falls: one sampled low at edge 2 or later is performed once after the reset,
    // one sampled high at edge 2 and held is ignored until it falls
    for (int raise = 0; raise <= 11; raise++) begin
      @(posedge clk_reg);
      rst_reg_n <= 1'b0;
      for (int edge_index = 0; edge_index <= 11; edge_index++) begin
        if (edge_index > 0)
          @(posedge clk_reg);
        if (edge_index == raise) begin
          reg_we <= 1'b0;
          reg_addr <= raise[0] ? 4'h4 : 4'h0;
          reg_req <= 1'b1;
        end
        if (edge_index == 10)
          rst_reg_n <= 1'b1;
      end
      if (raise >= 2) begin
        reg_wait_ack(value);
        if (value !== (raise[0] ? CONFIG_VALUE : 16'h0001))
          fail($sformatf("read raised at edge %0d of rst_reg_n returns %h", raise, value));
        reg_drop();
        @(posedge clk_reg);
        reg_wait_ack_low();
        reg_check_once();
      end else begin
        repeat (30) @(posedge clk_reg);
        if (reg_ack !== 1'b0)
          fail($sformatf("reg_ack for a request raised at edge %0d of rst_reg_n and held", raise));
        reg_drop();
        repeat (10) @(posedge clk_reg);
        if (reg_ack !== 1'b0)
          fail($sformatf("reg_ack after a request raised at edge %0d of rst_reg_n fell", raise));
      end
    end

    // rst_reg_n falls while a read is in flight and reg_req falls with it, so that the completion
    // reaches the port at edge 1 or 2 of the reset with reg_req low; the monitor fails on a reg_ack
    // that rises then. Both change between clk_reg edges, so that the RTL, a netlist and the monitor
    // read reg_req at the same edge
    for (int lead = 0; lead <= 8; lead++) begin
      reg_raise(1'b0, 4'h4, 16'h0000);
      repeat (lead) @(posedge clk_reg);
      @(negedge clk_reg);
      if (reg_ack === 1'b1) begin
        reg_drop();
        @(posedge clk_reg);
        reg_wait_ack_low();
      end else begin
        rst_reg_n <= 1'b0;
        reg_req <= 1'b0;
        repeat (10) @(posedge clk_reg);
        @(negedge clk_reg);
        rst_reg_n <= 1'b1;
        repeat (4) @(posedge clk_reg);
        if (reg_ack !== 1'b0)
          fail($sformatf("reg_ack high after rst_reg_n fell %0d edges after a request that fell with it", lead));
      end
      @(posedge clk_reg);
    end

    wait_done(7);
    wait_quiet();
    reg_expect(4'h2, 16'(loaded_count));
    reg_expect(4'h3, 16'(done_count));
    finish_run();
  endtask

  task automatic test_pass_gaps();
    int kinds [4];
    string line;
    max_cycles = 120000;
    for (int k = 0; k < GAP_KINDS; k++)
      for (int i = 0; i < GAP_COUNT; i++)
        gap_windows[k][i] = -1;
    gap_sweep = 1'b1;
    carrier_in_flight = 2;
    reg_write(4'h0, 16'h0001);
    carrier_active = 1'b1;
    carrier_budget = 96;
    wait_done(96);

    // every offset after each kind of pass change, pass 1 before pass 2 of another group among them
    kinds = '{1, 4, 5, 8};
    foreach (kinds[k])
      for (int i = 0; i < GAP_COUNT; i++)
        if (gap_windows[kinds[k]][i] < 0)
          fail($sformatf("no pass %0d followed a pass %0d with its first posterior beat %0d cycles late",
                         kinds[k] % 3, kinds[k] / 3, GAP_FIRST + i));
    line = "";
    for (int i = 0; i < GAP_COUNT; i++)
      line = {line, $sformatf(" %0d", gap_windows[5][i])};
    $display("windows that pass 2 waited after pass 1 for a first posterior beat %0d to %0d cycles late:%s",
             GAP_FIRST, GAP_FIRST + GAP_COUNT - 1, line);
    $display("%0d late pass starts", gap_late_starts);
    finish_run();
  endtask

  task automatic test_ldpc_hold();
    max_cycles = 80000;
    ldpc_hold = 1'b1;
    ldpc_latency_min = 1;
    ldpc_latency_max = 60;
    post_valid_percent = 80;
    ext_ready_percent = 60;
    long_stalls = 1'b1;
    reg_write(4'h0, 16'h0001);
    carrier_active = 1'b1;
    carrier_budget = 12;
    wait_done(12);
    $display("%0d rounds with all %0d groups waiting for posteriors", hold_rounds, SLOTS);
    if (hold_rounds < 6)
      fail($sformatf("only %0d rounds had all four groups waiting for posteriors", hold_rounds));
    finish_run();
  endtask

  // a core reset of the minimum length falls delay clk cycles after an anchor edge of clk_reg,
  // and the request rises two clk_reg edges after the anchor
  task automatic access_under_reset(input int delay, input bit write, input logic [3:0] address,
                                    input logic [15:0] data, output logic [15:0] read_data);
    logic [15:0] value;
    @(posedge clk_reg);
    fork
      begin
        wait_cycles(delay);
        core_reset(8);
      end
      begin
        @(posedge clk_reg);
        reg_raise(write, address, data);
        met_ready_seen = 1'b0;
        watch_met_ready = 1'b1;
        reg_wait_ack(value);
      end
    join
    read_data = value;
    reg_drop();
    @(posedge clk_reg);
    reg_wait_ack_low();
    reg_check_once();
  endtask

  task automatic test_reset_crossing();
    logic [15:0] value;
    bit done_first;
    bit asked_late;
    int hits;
    int during;
    max_cycles = 150000;
    ldpc_latency_min = 20;
    ldpc_latency_max = 150;
    carrier_active = 1'b1;
    carrier_budget = 1000;

    // write of run from 0: a write done before the reset leaves run at 0, one done after sets it
    hits = 0;
    during = 0;
    for (int delay = 0; delay < 80; delay++) begin
      access_under_reset(delay, 1'b1, 4'h0, 16'h0001, value);
      done_first = reset_fall_time > request_time && (met_ready_seen || ack_time < reset_rise_time);
      asked_late = reset_fall_time < request_time + RESET_FIRST_NS;
      if (done_first && ack_time > reset_fall_time)
        hits++;
      if (ack_time > reset_fall_time && ack_time < reset_rise_time)
        during++;
      reg_read(4'h0, value);
      if (done_first && value != 16'h0000)
        fail($sformatf("write of run done before the core reset was done again after it (delay %0d)", delay));
      if (asked_late && value != 16'h0001)
        fail($sformatf("write of run requested after the core reset fell was lost (delay %0d)", delay));
      if (value != 16'h0000)
        core_reset(8);
    end
    $display("write of run: %0d resets inside the completion crossing, %0d acknowledges while rst_n was low", hits, during);
    if (hits == 0)
      fail("no core reset fell between the write of run and its acknowledge");

    // read of control with run at 1: 1 if read before the reset, 0 after it
    hits = 0;
    during = 0;
    for (int delay = 0; delay < 80; delay++) begin
      reg_write(4'h0, 16'h0001);
      access_under_reset(delay, 1'b0, 4'h0, 16'h0000, value);
      done_first = reset_fall_time > request_time && ack_time < reset_rise_time;
      asked_late = reset_fall_time < request_time + RESET_FIRST_NS;
      if (value != 16'h0000 && value != 16'h0001)
        fail($sformatf("read of control returns %h under a core reset (delay %0d)", value, delay));
      if (done_first && value != 16'h0001)
        fail($sformatf("read of control acknowledged before the core reset ended returns %h (delay %0d)", value, delay));
      if (asked_late && value != 16'h0000)
        fail($sformatf("read of control requested after the core reset fell returns %h (delay %0d)", value, delay));
      if (value == 16'h0001 && ack_time > reset_fall_time)
        hits++;
      if (ack_time > reset_fall_time && ack_time < reset_rise_time)
        during++;
      reg_expect(4'h0, 16'h0000);
    end
    $display("read of control: %0d resets inside the completion crossing, %0d acknowledges while rst_n was low", hits, during);
    if (hits == 0)
      fail("no core reset fell between the read of control and its acknowledge");

    // write of the read-only config register
    for (int delay = 0; delay < 80; delay++) begin
      access_under_reset(delay, 1'b1, 4'h4, 16'h0000, value);
      reg_expect(4'h4, CONFIG_VALUE);
      reg_expect(4'h0, 16'h0000);
    end

    // traffic from the first clk_reg cycle after a last reset
    carrier_budget = carrier_groups;
    core_reset(8);
    reg_write(4'h0, 16'h0001);
    carrier_budget = carrier_groups + 3;
    wait_done(3);
    reg_expect_count(4'h2);
    reg_expect_count(4'h3);
    finish_run();
  endtask

  // group_state of slot 0 that the bench can tell for certain over the access, else -1
  function automatic int known_state(longint from, longint to);
    if (to < first_word_cycle)
      return 0;
    if (first_word_cycle != NEVER && from >= first_word_cycle + 8 && to < last_word_cycle)
      return 1;
    for (int p = 0; p < 3; p++) begin
      if (pass_first_cycle[p] != NEVER && from >= pass_first_cycle[p] && to + 64 < pass_last_cycle[p])
        return 3 | (p << 2);
      if (p < 2 && pass_last_cycle[p] != NEVER && from >= pass_last_cycle[p] + 8 && to < frame_first_cycle[p])
        return 2 | ((p + 1) << 2);
    end
    if (pass_last_cycle[2] != NEVER && from >= pass_last_cycle[2] + 8)
      return 0;
    return -1;
  endfunction

  task automatic test_registers();
    logic [15:0] value;
    logic [15:0] reset_value [16];
    int code;
    int known;
    int rank;
    int last_rank;
    int seen;
    bit read_done;
    longint from;
    int started;
    int waited;
    int cleared_in_load;
    int cleared_at_start;
    int cleared_between;
    int run_in_pass;
    int ranks [16];
    max_cycles = 150000;
    cleared_in_load = 0;
    cleared_at_start = 0;
    cleared_between = 0;
    run_in_pass = 0;
    ranks = '{0, 1, 2, 3, -1, -1, 4, 5, -1, -1, 6, 7, -1, -1, -1, -1};

    // reset values
    for (int a = 0; a < 16; a++) begin
      reg_read(4'(a), reset_value[a]);
      if (reset_value[a] !== (a == 4 ? CONFIG_VALUE : 16'h0000))
        fail($sformatf("register %0d reads %h after reset", a, reset_value[a]));
    end

    // read-only and unused addresses ignore writes
    for (int a = 1; a < 16; a++)
      reg_write(4'(a), 16'hffff);
    for (int a = 1; a < 16; a++)
      reg_expect(4'(a), reset_value[a]);

    // control keeps bit 0 only, and run 0 starts nothing
    carrier_valid_percent = 25;
    ldpc_latency_min = 600;
    ldpc_latency_max = 600;
    carrier_active = 1'b1;
    carrier_budget = 1;
    reg_write(4'h0, 16'hfffe);
    reg_expect(4'h0, 16'h0000);
    wait_cycles(200);
    if (load_count != 0)
      fail("a group was accepted while run was 0");
    reg_write(4'h0, 16'hffff);
    reg_expect(4'h0, 16'h0001);

    // group_state over the life of one group, with the counters between reads
    last_rank = 0;
    seen = 0;
    read_done = 1'b0;
    while (done_count < 1) begin
      reg_expect_count(read_done ? 4'h3 : 4'h2);
      read_done = !read_done;
      from = cycle;
      reg_read(4'h1, value);
      code = value[3:0];
      if (value[15:4] != 0)
        fail($sformatf("group_state %h: slots 1 to 3 hold no group and must read 0", value));
      if (ranks[code] < 0)
        fail($sformatf("group_state code %0d is not a valid state", code));
      known = known_state(from, cycle);
      if (known >= 0 && code != known)
        fail($sformatf("group_state code %0d, expected %0d", code, known));
      rank = (code == 0 && last_rank > 0) ? 8 : ranks[code];
      if (rank < last_rank)
        fail($sformatf("group_state went back to code %0d", code));
      last_rank = rank;
      seen |= 1 << code;
    end
    reg_expect(4'h1, 16'h0000);
    foreach (ranks[c])
      if (ranks[c] > 0 && c != 2 && !seen[c])
        fail($sformatf("group_state code %0d never seen during the group", c));

    // counters after a few groups
    carrier_valid_percent = 100;
    ldpc_latency_min = 50;
    ldpc_latency_max = 150;
    carrier_budget = 6;
    wait_done(6);
    wait_quiet();
    reg_expect(4'h2, 16'd6);
    reg_expect(4'h3, 16'd6);
    reg_expect(4'h1, 16'h0000);
    for (int a = 1; a < 5; a++)
      reg_write(4'(a), 16'h0000);
    reg_expect(4'h2, 16'd6);
    reg_expect(4'h3, 16'd6);
    reg_expect(4'h4, CONFIG_VALUE);

    // run cleared at every phase of loading and passes: the groups that the loader has started,
    // as met_ready shows at their boundary, are loaded and decoded, and no other group starts.
    // Every second step writes run back while passes still run.
    carrier_budget = carrier_groups + 1000;
    carrier_gap = 150;
    for (int step = 0; step < RUN_STEPS; step++) begin
      if (pass_open)
        run_in_pass++;
      reg_write(4'h0, 16'h0001);
      wait_cycles(RUN_STEP_CYCLES * step);
      reg_raise(1'b1, 4'h0, 16'h0000);
      reg_wait_ack(value);
      started = (groups_started > load_count) ? groups_started : load_count;
      if (carrier_word != 0)
        cleared_in_load++;
      else if (started > load_count)
        cleared_at_start++;
      else
        cleared_between++;
      reg_drop();
      @(posedge clk_reg);
      reg_wait_ack_low();
      reg_check_once();

      waited = 0;
      while ((step % 2 == 0) ? (done_count < started || busy_slots() > 0)
                             : (load_count < started || carrier_word != 0 || waited < 600)) begin
        @(negedge clk);
        waited++;
        if (waited > 8000)
          fail($sformatf("%0d groups started before run was cleared, %0d loaded and %0d done", started, loaded_count, done_count));
      end
      if (step % 2 == 0)
        wait_cycles(200);
      if (load_count != started)
        fail($sformatf("%0d groups accepted after run was cleared, %0d had started", load_count, started));
    end
    $display("run cleared %0d times while a group loaded, %0d at a started group's boundary and %0d between groups, and set %0d times during a pass",
             cleared_in_load, cleared_at_start, cleared_between, run_in_pass);
    if (cleared_in_load == 0 || cleared_at_start == 0 || cleared_between == 0 || run_in_pass == 0)
      fail("the writes of run missed a phase of the loader or the passes");

    // a word that carrier recovery still offers is taken once run is set again
    carrier_budget = carrier_groups + 1;
    reg_write(4'h0, 16'h0001);
    wait_quiet();
    reg_expect(4'h2, 16'(loaded_count));
    reg_expect(4'h3, 16'(done_count));
    finish_run();
  endtask

  initial begin
    clear_checker();
    for (int g = 0; g < MAX_GROUPS; g++)
      done_time[g] = 0.0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      frame_group[i] = 0;
      frame_pass[i] = 0;
      frame_index[i] = -1;
      frame_time[i] = 0;
      order_slot[i] = 0;
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("ldpc_room=%d", ldpc_room_frames));
    void'($urandom(seed));
    load_vectors();
    power_up();
`ifdef SRAM_MONITOR
    check_probes();
`endif
    case (test_name)
      "sustained": test_sustained();
      "idle": test_idle();
      "halfload": test_halfload();
      "latency": test_latency();
      "stalls": test_stalls();
      "reset_core": test_reset_core();
      "reset_reg": test_reset_reg();
      "registers": test_registers();
      "pass_gaps": test_pass_gaps();
      "ldpc_hold": test_ldpc_hold();
      "reset_crossing": test_reset_crossing();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
  end

endmodule
