// =============================================================================
// bma_port_tb.sv : self-checking testbench of the bma_port partition
// =============================================================================

`timescale 1ns/1ps

module bma_port_tb;

  import bma_bench_pkg::*;

  // ===========================================================================
  // Bench limits
  // ===========================================================================

  localparam int  PORT_RELEASE_CYCLES = 14;
  localparam real RESET_NS            = 16.0;
  localparam int  GRANT_SETTLE        = 24;
  localparam int  TRAILER_LIMIT       = 64;
  localparam int  MAX_WINDOWS         = 256;
  localparam int  MAX_ERRORS_SHOWN    = 30;

  localparam int  OUTCOME_CAPTURE     = 0;
  localparam int  OUTCOME_NO_CREDIT   = 1;
  localparam int  OUTCOME_LATE        = 2;
  localparam int  OUTCOME_LOST        = 3;
  localparam int  OUTCOME_WAIT        = 4;

  // ===========================================================================
  // Run settings
  // ===========================================================================

  string test_name;
  int    seed;
  real   core_period;
  real   pf_period;
  real   ph_period;
  real   ring_period;
  real   watchdog_us;
  bit    configured = 1'b0;
  int    valid_percent;
  int    filler_salt;
  int    tag_base;
  int    errors;

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_ERRORS_SHOWN) begin
      $display("%t ERROR %s", $realtime, message);
    end
  endfunction

  // ===========================================================================
  // Ports of the partition
  // ===========================================================================

  logic         clk_core;
  logic         clk_pf;
  logic         clk_ph;
  logic         clk_ring;
  logic         clk_scan;
  logic         rst_port_n;
  logic         rst_core_n;
  logic         rate_sel;
  logic [511:0] ch_data;
  logic         ch_valid;
  wire  [511:0] win_data_pin;
  wire          win_valid_pin;
  wire          win_first_pin;
  wire          win_last_pin;
  logic         win_grant;
  wire          win_alive_pin;
  logic [63:0]  sched_data;
  logic         sched_valid;
  wire          sched_ready_pin;
  logic [15:0]  cfg_data;
  logic         cfg_load;
  logic         ring_alive;
  wire  [2:0]   stat_event_pin;
  logic         scan_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;

  // Outputs are sampled at the falling edge of clk_core and inputs change a
  // little after the rising edge, so the bench never races the clock roots.
  localparam real DRIVE_DELAY = 0.05;

  logic [511:0] win_data;
  logic         win_valid;
  logic         win_first;
  logic         win_last;
  logic         win_alive;
  logic         sched_ready;
  logic [2:0]   stat_event;

  always @(negedge clk_core) begin
    win_data = win_data_pin;
    win_valid = win_valid_pin;
    win_first = win_first_pin;
    win_last = win_last_pin;
    win_alive = win_alive_pin;
    sched_ready = sched_ready_pin;
    stat_event = stat_event_pin;
  end

  bma_port dut (
    .ch_data     (ch_data),
    .ch_valid    (ch_valid),
    .clk_pf      (clk_pf),
    .clk_ph      (clk_ph),
    .rst_port_n  (rst_port_n),
    .rate_sel    (rate_sel),
    .win_data    (win_data_pin),
    .win_valid   (win_valid_pin),
    .win_first   (win_first_pin),
    .win_last    (win_last_pin),
    .win_grant   (win_grant),
    .win_alive   (win_alive_pin),
    .sched_data  (sched_data),
    .sched_valid (sched_valid),
    .sched_ready (sched_ready_pin),
    .cfg_data    (cfg_data),
    .cfg_load    (cfg_load),
    .ring_alive  (ring_alive),
    .stat_event  (stat_event_pin),
    .clk_core    (clk_core),
    .clk_scan    (clk_scan),
    .rst_core_n  (rst_core_n),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ===========================================================================
  // Case data
  // ===========================================================================

  logic [31:0]  case_index    [INDEX_WORDS];
  logic [511:0] case_samples  [DATASETS * DATASET_WORDS];
  logic [127:0] case_trailers [DATASETS * THRESHOLDS];
  logic [159:0] case_expect   [DATASETS];
  int           threshold_value [THRESHOLDS];
  int           dataset_kind    [DATASETS];
  logic [15:0]  dataset_cut     [DATASETS];
  logic [7:0]   dataset_floor   [DATASETS];

  initial begin : load_cases
    $readmemh(CASE_INDEX, case_index);
    $readmemh(CASE_SAMPLES, case_samples);
    $readmemh(CASE_TRAILERS, case_trailers);
    $readmemh(CASE_EXPECT, case_expect);
    for (int t = 0; t < THRESHOLDS; t++) begin
      threshold_value[t] = case_index[INDEX_THRESHOLD + t];
    end
    for (int d = 0; d < DATASETS; d++) begin
      dataset_kind[d] = case_index[INDEX_KIND + d];
      dataset_cut[d] = case_index[INDEX_CUT + d][15:0];
      dataset_floor[d] = case_index[INDEX_FLOOR + d][7:0];
    end
  end

  function automatic int pick_dataset(int kind, int choice);
    int found [$];
    for (int d = 0; d < DATASETS; d++) begin
      if (dataset_kind[d] == kind) begin
        found.push_back(d);
      end
    end
    if (found.size() == 0) begin
      fail($sformatf("bench: no dataset of kind %0d", kind));
      return 0;
    end
    return found[choice % found.size()];
  endfunction

  function automatic int floor_zero_dataset();
    for (int d = 0; d < DATASETS; d++) begin
      if (dataset_kind[d] == KIND_FAULT && dataset_floor[d] == 8'h00) begin
        return d;
      end
    end
    fail("bench: no dataset with a floor of 0");
    return 0;
  endfunction

  // ===========================================================================
  // Clocks
  // ===========================================================================

  function automatic real half_high(real period);
    return $floor(period * 500.0 + 0.5) / 1000.0;
  endfunction

  initial begin : core_clock
    clk_core = 1'b0;
    wait (configured);
    forever begin
      #(half_high(core_period)) clk_core = 1'b1;
      #(core_period - half_high(core_period)) clk_core = 1'b0;
    end
  end

  initial begin : full_rate_clock
    clk_pf = 1'b0;
    wait (configured);
    #($urandom_range(1, 708) / 1000.0);
    forever begin
      clk_pf = 1'b1;
      #(half_high(pf_period));
      clk_pf = 1'b0;
      #(pf_period - half_high(pf_period));
    end
  end

  initial begin : reduced_rate_clock
    clk_ph = 1'b0;
    wait (configured);
    #($urandom_range(1, 942) / 1000.0);
    forever begin
      clk_ph = 1'b1;
      #(half_high(ph_period));
      clk_ph = 1'b0;
      #(ph_period - half_high(ph_period));
    end
  end

  initial begin : ring_clock
    clk_ring = 1'b0;
    wait (configured);
    #(2.7);
    forever begin
      #(ring_period / 2.0) clk_ring = 1'b1;
      #(ring_period / 2.0) clk_ring = 1'b0;
    end
  end

  initial begin : scan_clock
    clk_scan = 1'b0;
    wait (configured);
    forever begin
      #(4.0) clk_scan = 1'b1;
      #(4.0) clk_scan = 1'b0;
    end
  end

  function automatic real port_period();
    return rate_sel ? ph_period : pf_period;
  endfunction

  // ===========================================================================
  // Windows
  // ===========================================================================

  int          window_count;
  int unsigned window_start     [MAX_WINDOWS];
  int          window_dataset   [MAX_WINDOWS];
  int          window_threshold [MAX_WINDOWS];
  int          window_outcome   [MAX_WINDOWS];
  bit          window_placed    [MAX_WINDOWS];
  bit          window_seen      [MAX_WINDOWS];
  int          expected_windows [$];
  int          placed [$];
  int          expected_events [3];
  int          counted_events  [3];

  function automatic int window_tag(int id);
    return (tag_base + id) & 16'hFFFF;
  endfunction

  // ===========================================================================
  // Channelizer driver
  // ===========================================================================

  int unsigned sample_count;
  int          release_edges;
  bit          port_live;
  bit          stream_hold;

  function automatic logic [511:0] stream_word(int unsigned count);
    while (placed.size() > 0 && count > window_start[placed[0]] + WINDOW_SAMPLES - 1) begin
      void'(placed.pop_front());
    end
    if (placed.size() > 0) begin
      int id;
      id = placed[0];
      if (count + LEAD_SAMPLES >= window_start[id]) begin
        return case_samples[window_dataset[id] * DATASET_WORDS + int'(count + LEAD_SAMPLES - window_start[id])];
      end
    end
    return filler_word(0, count, filler_salt);
  endfunction

  wire drive_clock = rate_sel ? clk_ph : clk_pf;

  always @(posedge drive_clock) begin
    if (!rst_port_n || !rst_core_n) begin
      release_edges = 0;
      port_live = 1'b0;
      sample_count = 0;
      placed.delete();
      ch_valid <= #(DRIVE_DELAY) 1'($urandom_range(0, 1));
      ch_data <= #(DRIVE_DELAY) filler_word(1, $urandom, filler_salt);
    end else begin
      if (!port_live) begin
        release_edges++;
        if (release_edges >= PORT_RELEASE_CYCLES - 1) begin
          port_live = 1'b1;
        end
      end
      if (port_live && !stream_hold && $urandom_range(0, 99) < valid_percent) begin
        ch_valid <= #(DRIVE_DELAY) 1'b1;
        ch_data <= #(DRIVE_DELAY) stream_word(sample_count);
        sample_count++;
      end else begin
        ch_valid <= #(DRIVE_DELAY) 1'b0;
        ch_data <= #(DRIVE_DELAY) filler_word(2, $urandom, filler_salt);
      end
    end
  end

  // ===========================================================================
  // Schedule stream
  // ===========================================================================

  logic [63:0] sched_queue [$];
  int          sched_stall_cycles;

  always @(posedge clk_core) begin
    if (sched_valid && sched_ready) begin
      void'(sched_queue.pop_front());
    end else if (sched_valid) begin
      sched_stall_cycles++;
    end
    if (sched_queue.size() > 0) begin
      sched_valid <= #(DRIVE_DELAY) 1'b1;
      sched_data <= #(DRIVE_DELAY) sched_queue[0];
    end else begin
      sched_valid <= #(DRIVE_DELAY) 1'b0;
      sched_data <= #(DRIVE_DELAY) {$urandom, $urandom};
    end
  end

  // Reset state checks of the outputs
  // In scan mode the partition's core side runs on clk_scan, which the
  // count of clk_core edges does not follow.
  int core_side_reset_edges;

  always @(posedge clk_core) begin
    if (scan_mode) begin
      core_side_reset_edges = 0;
    end else if (!rst_core_n || !rst_port_n) begin
      core_side_reset_edges++;
      if (core_side_reset_edges >= 3) begin
        if (win_alive !== 1'b0) fail("win_alive is high during a reset");
        if (sched_ready !== 1'b0) fail("sched_ready is high during a reset");
        if (win_valid !== 1'b0) fail("win_valid is high during a reset");
      end
    end else begin
      core_side_reset_edges = 0;
    end
  end

  // ===========================================================================
  // Grant, configuration and events
  // ===========================================================================

  task automatic give_grant();
    @(posedge clk_core);
    win_grant <= #(DRIVE_DELAY) ~win_grant;
    repeat (GRANT_SETTLE) @(posedge clk_core);
  endtask

  // Events are counted at the ring clock, as the ring node does
  logic [2:0] event_seen;

  // A clock set low at the start can fall before the bench has configured
  // anything, so nothing is counted until it has.
  always @(negedge clk_ring) begin
    if (!configured || !rst_port_n || !rst_core_n || !win_alive) begin
      event_seen = stat_event;
    end else begin
      for (int b = 0; b < 3; b++) begin
        if (stat_event[b] !== event_seen[b]) begin
          counted_events[b]++;
        end
      end
      event_seen = stat_event;
    end
  end

  // The settings that the bench expects the partition to hold, {floor, threshold}
  logic [15:0] loaded_settings;

  function automatic logic [15:0] dataset_settings(int dataset, int threshold);
    return {dataset_floor[dataset], 8'(threshold_value[threshold])};
  endfunction

  task automatic config_write(logic [15:0] value);
    @(posedge clk_ring);
    cfg_data <= #(DRIVE_DELAY) value;
    @(posedge clk_ring);
    cfg_load <= #(DRIVE_DELAY) ~cfg_load;
    repeat (4) @(posedge clk_ring);
    if (ring_alive) begin
      loaded_settings = value;
    end
  endtask

  task automatic use_settings(int dataset, int threshold);
    if (loaded_settings !== dataset_settings(dataset, threshold)) begin
      config_write(dataset_settings(dataset, threshold));
    end
  endtask

  // ===========================================================================
  // Window monitor
  // ===========================================================================

  int           current;
  int           word_number;
  int           windows_checked;
  logic [511:0] last_word;
  bit           last_known;

  // Promised outcome of each subcarrier. At the higher threshold a burst due
  // at its true end may also go unflagged.
  function automatic void check_rule(int id, int k, logic flag, logic [6:0] index);
    logic [1:0] rule;
    logic [6:0] true_end;
    bit         at_end;
    rule = case_expect[window_dataset[id]][128 + 2 * k +: 2];
    true_end = case_expect[window_dataset[id]][8 * k +: 7];
    at_end = flag && index == true_end;
    case (rule)
      2'(RULE_AT_END):
        if (window_threshold[id] == 0 ? !at_end : flag && !at_end) begin
          fail($sformatf("window %0d subcarrier %0d: flag %0d at index %0d, due at its true end %0d",
                         id, k, flag, index, true_end));
        end
      2'(RULE_NONE):
        if (flag) begin
          fail($sformatf("window %0d subcarrier %0d: flagged at index %0d, due unflagged%s", id, k, index,
                         dataset_cut[window_dataset[id]][k] ? " (preamble cut by the window edge)" : ""));
        end
      2'(RULE_NONE_OR_END):
        if (flag && !at_end) begin
          fail($sformatf("window %0d subcarrier %0d: flagged at index %0d, due unflagged or at %0d",
                         id, k, index, true_end));
        end
      default: ;
    endcase
  endfunction

  // win_data holds its last word while win_valid is low
  always @(posedge clk_core) begin
    if (!rst_core_n || !rst_port_n) begin
      last_known = 1'b0;
    end else if (win_valid === 1'b1) begin
      last_word = win_data;
      last_known = 1'b1;
    end else if (last_known && win_data !== last_word) begin
      fail("win_data changed while win_valid was low");
      last_word = win_data;
    end
  end

  always @(posedge clk_core) begin
    if (!rst_core_n || !rst_port_n) begin
      current = -1;
    end else if (win_valid === 1'b1) begin
      if (win_first && win_last) begin
        fail("win_first and win_last on one word");
      end
      if (win_first) begin
        if (current >= 0) begin
          fail($sformatf("window %0d restarted after %0d words", current, word_number));
        end
        if (expected_windows.size() == 0) begin
          fail("a window arrived that was not expected");
          current = -2;
        end else begin
          current = expected_windows.pop_front();
        end
        word_number = 0;
      end
      if (current == -1) begin
        fail("a window word arrived outside a window");
      end else if (current >= 0) begin
        if (win_last) begin
          logic [511:0] trailer;
          trailer = '0;
          trailer[127:0] = case_trailers[window_dataset[current] * THRESHOLDS + window_threshold[current]];
          trailer[143:128] = 16'(window_tag(current));
          trailer[175:144] = window_start[current];
          if (word_number != WINDOW_SAMPLES) begin
            fail($sformatf("window %0d ended after %0d samples", current, word_number));
          end
          if (win_data !== trailer) begin
            fail($sformatf("window %0d trailer %0h, expected %0h", current, win_data[175:0], trailer[175:0]));
          end
          for (int k = 0; k < SUBCARRIERS; k++) begin
            check_rule(current, k, win_data[8 * k + 7], win_data[8 * k +: 7]);
          end
          window_seen[current] = 1'b1;
          windows_checked++;
          current = -1;
        end else begin
          logic [511:0] sample;
          sample = case_samples[window_dataset[current] * DATASET_WORDS + LEAD_SAMPLES + word_number];
          if (word_number >= WINDOW_SAMPLES) begin
            fail($sformatf("window %0d has more than 128 samples", current));
          end else if (win_data !== sample) begin
            fail($sformatf("window %0d word %0d differs from the stream", current, word_number));
          end
          word_number++;
        end
      end else if (win_last) begin
        current = -1;
      end
    end
  end

  // ===========================================================================
  // Planning
  // ===========================================================================

  function automatic int plan(int lead, int dataset, int threshold, int outcome);
    int id;
    id = window_count;
    window_count++;
    if (loaded_settings !== dataset_settings(dataset, threshold)) begin
      fail($sformatf("bench: window %0d planned under settings %4h, its dataset needs %4h", id, loaded_settings,
                     dataset_settings(dataset, threshold)));
    end
    window_start[id] = sample_count + lead;
    window_dataset[id] = dataset;
    window_threshold[id] = threshold;
    window_outcome[id] = outcome;
    window_placed[id] = 1'b1;
    window_seen[id] = 1'b0;
    placed.push_back(id);
    if (outcome == OUTCOME_CAPTURE) begin
      expected_windows.push_back(id);
      expected_events[EVENT_CAPTURED]++;
    end else if (outcome == OUTCOME_NO_CREDIT) begin
      expected_events[EVENT_NO_CREDIT]++;
    end else if (outcome == OUTCOME_LATE) begin
      expected_events[EVENT_LATE]++;
    end
    sched_queue.push_back(schedule_entry(window_start[id], 16'(window_tag(id)), 2'd0));
    return id;
  endfunction

  function automatic int plan_raw(int unsigned start, int outcome);
    int id;
    id = window_count;
    window_count++;
    window_start[id] = start;
    window_dataset[id] = 0;
    window_threshold[id] = 0;
    window_outcome[id] = outcome;
    window_placed[id] = 1'b0;
    if (outcome == OUTCOME_LATE) begin
      expected_events[EVENT_LATE]++;
    end
    sched_queue.push_back(schedule_entry(start, 16'(window_tag(id)), 2'($urandom)));
    return id;
  endfunction

  task automatic wait_samples(int unsigned count);
    while (sample_count < count) begin
      @(posedge clk_core);
    end
  endtask

  task automatic wait_window_done(int id);
    wait_samples(window_start[id] + WINDOW_SAMPLES);
    repeat (int'(TRAILER_LIMIT * port_period() / core_period) + 24) @(posedge clk_core);
  endtask

  task automatic wait_alive();
    while (win_alive !== 1'b1 || !port_live) begin
      @(posedge clk_core);
    end
    repeat (4) @(posedge clk_core);
  endtask

  // Event counts take 32 port cycles a pending event plus the receiver
  task automatic check_events(string when);
    repeat (int'(40 * 9 * port_period() / core_period)) @(posedge clk_core);
    for (int b = 0; b < 3; b++) begin
      if (counted_events[b] != expected_events[b]) begin
        fail($sformatf("%s: stat_event[%0d] changed %0d times, expected %0d", when, b,
                       counted_events[b], expected_events[b]));
      end
    end
  endtask

  task automatic check_windows(string when);
    if (expected_windows.size() != 0) begin
      fail($sformatf("%s: %0d expected windows never arrived", when, expected_windows.size()));
      expected_windows.delete();
    end
  endtask

  // Resets drop what is in flight; counts restart from the ones seen so far
  task automatic pulse_reset(bit core, real length = RESET_NS);
    #($urandom_range(0, 700) / 1000.0);
    if (core) begin
      rst_core_n = 1'b0;
    end else begin
      rst_port_n = 1'b0;
    end
    expected_windows.delete();
    #(length);
    rst_core_n = 1'b1;
    rst_port_n = 1'b1;
  endtask

  task automatic settle_events();
    repeat (int'(40 * 9 * port_period() / core_period)) @(posedge clk_core);
    for (int b = 0; b < 3; b++) begin
      expected_events[b] = counted_events[b];
    end
  endtask

  // ===========================================================================
  // Runs
  // ===========================================================================

  // A window with a grant for each dataset that opens in a running stream,
  // under the dataset's own floor
  task automatic windows_with_grants(int count, int threshold);
    int id;
    int dataset;
    dataset = 0;
    for (int i = 0; i < count; i++) begin
      while (dataset_kind[dataset % DATASETS] == KIND_ZERO) begin
        dataset++;
      end
      use_settings(dataset % DATASETS, threshold);
      give_grant();
      id = plan(60 + $urandom_range(0, 40), dataset % DATASETS, threshold, OUTCOME_CAPTURE);
      dataset++;
      if (i % 4 == 3) begin
        wait_window_done(id);
      end else begin
        wait_samples(window_start[id] + WINDOW_SAMPLES + 2);
        repeat (int'(TRAILER_LIMIT * port_period() / core_period) + 24) @(posedge clk_core);
      end
    end
  endtask

  task automatic run_stream();
    int id;
    int first;

    // Windows of every dataset, each with its own grant
    windows_with_grants(DATASETS - 1, 0);
    use_settings(0, 0);

    // No grant: the window is dropped and counted
    id = plan(80, 0, 0, OUTCOME_NO_CREDIT);
    wait_window_done(id);

    // Four late entries in a row, then one that opens
    for (int i = 0; i < 4; i++) begin
      id = plan_raw(sample_count - 200 - i, OUTCOME_LATE);
    end
    give_grant();
    first = plan(150, 3, 0, OUTCOME_CAPTURE);

    // Four late entries wait behind it and are dropped back to back when it opens
    for (int i = 0; i < 4; i++) begin
      id = plan_raw(window_start[first] - 40 - i, OUTCOME_LATE);
    end

    wait_window_done(first);

    // A second entry with the same start finds d = 1 and is late
    give_grant();
    first = plan(150, 6, 0, OUTCOME_CAPTURE);
    id = plan_raw(window_start[first], OUTCOME_LATE);
    wait_window_done(first);

    // A credit is held across an idle stretch and used once
    give_grant();
    repeat (300) @(posedge clk_core);
    id = plan(60, 4, 0, OUTCOME_CAPTURE);
    id = plan(60 + WINDOW_SAMPLES + 40, 5, 0, OUTCOME_NO_CREDIT);
    wait_window_done(id);

    check_windows("stream");
    check_events("stream");
  endtask

  task automatic run_config();
    int id;
    int sensitive;
    int normal;
    int empty;
    sensitive = pick_dataset(KIND_THRESHOLD, 0);
    normal = pick_dataset(KIND_NORMAL, 0);
    empty = floor_zero_dataset();

    // Loads on cfg_load changes
    config_write(dataset_settings(sensitive, 1));
    give_grant();
    id = plan(80, sensitive, 1, OUTCOME_CAPTURE);
    wait_window_done(id);
    config_write(dataset_settings(sensitive, 0));
    give_grant();
    id = plan(80, pick_dataset(KIND_THRESHOLD, 1), 0, OUTCOME_CAPTURE);
    wait_window_done(id);

    // With ring_alive low a cfg_load change is ignored, and the rise loads cfg_data
    @(posedge clk_ring);
    ring_alive <= #(DRIVE_DELAY) 1'b0;
    repeat (3) @(posedge clk_ring);
    config_write(dataset_settings(sensitive, 1));
    give_grant();
    id = plan(80, sensitive, 0, OUTCOME_CAPTURE);
    wait_window_done(id);
    @(posedge clk_ring);
    ring_alive <= #(DRIVE_DELAY) 1'b1;
    repeat (6) @(posedge clk_ring);
    loaded_settings = cfg_data;
    give_grant();
    id = plan(80, sensitive, 1, OUTCOME_CAPTURE);
    wait_window_done(id);

    // A load still waiting for its trailer when the partition is reset is
    // dropped. With ring_alive low the partition then keeps its own defaults,
    // which are those of the ring registers, over two windows whatever
    // cfg_data holds.
    config_write(dataset_settings(normal, 0));
    give_grant();
    id = plan(80, normal, 0, OUTCOME_CAPTURE);
    wait_samples(window_start[id] + 2);
    @(posedge clk_ring);
    cfg_data <= #(DRIVE_DELAY) dataset_settings(empty, 1);
    @(posedge clk_ring);
    cfg_load <= #(DRIVE_DELAY) ~cfg_load;
    repeat (2) @(posedge clk_ring);
    ring_alive <= #(DRIVE_DELAY) 1'b0;
    pulse_reset(1'b0);
    wait_alive();
    settle_events();
    loaded_settings = dataset_settings(normal, 0);
    for (int i = 0; i < 2; i++) begin
      give_grant();
      id = plan(80, normal, 0, OUTCOME_CAPTURE);
      wait_window_done(id);
    end

    // The rise of ring_alive then loads the floor of 0, under which nothing is found
    @(posedge clk_ring);
    ring_alive <= #(DRIVE_DELAY) 1'b1;
    repeat (6) @(posedge clk_ring);
    loaded_settings = cfg_data;
    give_grant();
    id = plan(80, empty, 1, OUTCOME_CAPTURE);
    wait_window_done(id);

    // A partition reset loads cfg_data once, whatever the number of cfg_load changes
    @(posedge clk_ring);
    cfg_data <= #(DRIVE_DELAY) dataset_settings(sensitive, 0);
    repeat (3) @(posedge clk_ring);
    settle_events();
    pulse_reset(1'b0);
    wait_alive();
    loaded_settings = cfg_data;
    give_grant();
    id = plan(80, sensitive, 0, OUTCOME_CAPTURE);
    wait_window_done(id);

    // A load during a core reset is taken when the partition leaves reset
    settle_events();
    fork
      pulse_reset(1'b1, 60.0);
      begin
        #(5.0);
        @(posedge clk_ring);
        cfg_data <= #(DRIVE_DELAY) dataset_settings(sensitive, 1);
        cfg_load <= #(DRIVE_DELAY) ~cfg_load;
      end
    join
    wait_alive();
    loaded_settings = cfg_data;
    give_grant();
    id = plan(80, sensitive, 1, OUTCOME_CAPTURE);
    wait_window_done(id);

    check_windows("config");
    check_events("config");
  endtask

  task automatic run_resets();
    int id;

    // Port reset and core reset in the middle of a window
    for (int r = 0; r < 6; r++) begin
      bit core;
      core = r[0];
      give_grant();
      id = plan(60, r, 0, OUTCOME_CAPTURE);
      wait_samples(window_start[id] + 20 * r + 5);
      pulse_reset(core);
      wait_alive();
      settle_events();

      // The first sample after the release is counted as 0
      give_grant();
      id = plan(40, r + 2, 0, OUTCOME_CAPTURE);
      wait_window_done(id);
      id = plan(40, r + 1, 0, OUTCOME_NO_CREDIT);
      wait_window_done(id);
    end

    // A grant during a reset is void, and the level is taken as seen
    fork
      pulse_reset(1'b0, 40.0);
      begin
        #(10.0);
        @(posedge clk_core);
        win_grant <= #(DRIVE_DELAY) ~win_grant;
      end
    join
    wait_alive();
    settle_events();
    id = plan(60, 7, 0, OUTCOME_NO_CREDIT);
    wait_window_done(id);
    give_grant();
    id = plan(60, 8, 0, OUTCOME_CAPTURE);
    wait_window_done(id);

    // Both resets together at their minimum length
    fork
      pulse_reset(1'b0);
      pulse_reset(1'b1);
    join
    wait_alive();
    settle_events();
    give_grant();
    id = plan(60, 9, 0, OUTCOME_CAPTURE);
    wait_window_done(id);

    // A start in scan mode runs both partition domains on clk_scan. scan_mode
    // changes only while every reset is asserted, and the stream is held
    // because the port domain is not on the channelizer clock.
    stream_hold = 1'b1;
    settle_events();
    rst_port_n = 1'b0;
    rst_core_n = 1'b0;
    expected_windows.delete();
    #(RESET_NS);
    scan_mode = 1'b1;
    #(RESET_NS);
    rst_port_n = 1'b1;
    rst_core_n = 1'b1;
    begin
      realtime released;
      released = $realtime;
      while (win_alive !== 1'b1 || sched_ready !== 1'b1) begin
        @(posedge clk_core);
        if ($realtime - released > 100 * 8.0) begin
          fail("win_alive and sched_ready did not rise within 100 clk_scan cycles of a start in scan mode");
          break;
        end
      end
      if ($realtime - released < 10 * 8.0) begin
        fail($sformatf("win_alive and sched_ready rose %0.1f ns after a start in scan mode, sooner than ten clk_scan cycles",
                       $realtime - released));
      end
    end
    rst_port_n = 1'b0;
    rst_core_n = 1'b0;
    #(RESET_NS);
    scan_mode = 1'b0;
    #(RESET_NS);
    rst_port_n = 1'b1;
    rst_core_n = 1'b1;
    stream_hold = 1'b0;
    wait_alive();
    settle_events();
    give_grant();
    id = plan(60, 10, 0, OUTCOME_CAPTURE);
    wait_window_done(id);

    check_windows("resets");
    check_events("resets");
  endtask

  task automatic run_schedule();
    int id;
    int late_before;
    int stalls;
    int waiting;

    // One entry in the controller and four in the FIFO; the sixth waits for room
    give_grant();
    id = plan(600, 0, 0, OUTCOME_CAPTURE);
    for (int i = 1; i < 6; i++) begin
      id = plan(600 + 140 * i, i, 0, OUTCOME_NO_CREDIT);
    end
    stalls = sched_stall_cycles;
    repeat (200) @(posedge clk_core);
    if (sched_stall_cycles - stalls < 150) begin
      fail($sformatf("the sixth entry was taken with five waiting (stalled %0d cycles)",
                     sched_stall_cycles - stalls));
    end
    wait_window_done(id);

    // Late limit on both sides of 2^31
    id = plan_raw(sample_count - 32'h7FFF_FFFF + 300, OUTCOME_LATE);
    id = plan_raw(sample_count + 32'h8000_0000 + 1000, OUTCOME_LATE);
    give_grant();
    id = plan(3000, 6, 0, OUTCOME_CAPTURE);
    wait_window_done(id);

    // Exactly 2^31 behind waits and holds the entries behind it, until a reset
    waiting = plan_raw(sample_count - 32'h8000_0000, OUTCOME_WAIT);
    give_grant();
    id = plan(200, 7, 0, OUTCOME_LOST);
    wait_window_done(id);
    settle_events();
    pulse_reset(1'b0);
    wait_alive();
    give_grant();
    id = plan(100, 8, 0, OUTCOME_CAPTURE);
    wait_window_done(id);
    check_events("schedule");

    // 300 late entries back to back: every event up to 255 pending is counted
    late_before = counted_events[EVENT_LATE];
    for (int i = 0; i < 300; i++) begin
      id = plan_raw(sample_count - 100, OUTCOME_LOST);
    end
    while (sched_queue.size() > 0) begin
      @(posedge clk_core);
    end
    repeat (int'(40 * 310 * port_period() / core_period)) @(posedge clk_core);
    if (counted_events[EVENT_LATE] - late_before < 256 || counted_events[EVENT_LATE] - late_before > 300) begin
      fail($sformatf("300 late drops counted as %0d, expected 256 to 300", counted_events[EVENT_LATE] - late_before));
    end

    check_windows("schedule");
  endtask

  // Preambles cut by either window edge, at both thresholds, must not be detected
  task automatic run_early();
    int id;
    for (int t = THRESHOLDS - 1; t >= 0; t--) begin
      for (int choice = 0; choice < 2; choice++) begin
        use_settings(pick_dataset(KIND_EARLY, choice), t);
        give_grant();
        id = plan(80, pick_dataset(KIND_EARLY, choice), t, OUTCOME_CAPTURE);
        wait_window_done(id);
      end
    end
    check_windows("early");
    check_events("early");
  endtask

  // Each fault dataset under its own floor at both thresholds, then windows
  // opened at count 0 after a port reset and after a core reset
  task automatic run_faults();
    int id;
    int zero;
    for (int d = 0; d < DATASETS; d++) begin
      if (dataset_kind[d] == KIND_FAULT) begin
        for (int t = 0; t < THRESHOLDS; t++) begin
          use_settings(d, t);
          give_grant();
          id = plan(40 + $urandom_range(0, 40), d, t, OUTCOME_CAPTURE);
          wait_window_done(id);
        end
      end
    end
    check_windows("faults");
    check_events("faults");

    zero = pick_dataset(KIND_ZERO, 0);
    for (int r = 0; r < 2; r++) begin
      use_settings(zero, r);
      stream_hold = 1'b1;
      settle_events();
      pulse_reset(r[0]);
      wait_alive();
      settle_events();
      give_grant();
      if (sample_count != 0) begin
        fail($sformatf("bench: the stream reached count %0d before the window at count 0", sample_count));
      end
      id = plan(0, zero, r, OUTCOME_CAPTURE);
      while (sched_queue.size() > 0) begin
        @(posedge clk_core);
      end
      repeat (40) @(posedge clk_core);
      stream_hold = 1'b0;
      wait_window_done(id);
    end
    check_windows("count 0");
    check_events("count 0");
  endtask

  // A load while a window is open or its trailer pending waits for the
  // trailer, and the next window sees it. The settings swap between a normal
  // dataset under the default floor and the same samples under a floor of 0,
  // so a load taken early changes the trailer.
  task automatic run_loads();
    int id;
    int normal;
    int empty;
    int dataset;
    int threshold;
    int unsigned load_at [8] = '{2, 6, 40, 100, 118, 124, 127, 128};
    normal = pick_dataset(KIND_NORMAL, 0);
    empty = floor_zero_dataset();
    use_settings(normal, 0);
    for (int i = 0; i < 8; i++) begin
      dataset = i % 2 == 0 ? normal : empty;
      threshold = i % 2;
      give_grant();
      id = plan(40 + $urandom_range(0, 30), dataset, threshold, OUTCOME_CAPTURE);
      wait_samples(window_start[id] + load_at[i]);
      config_write(dataset_settings(i % 2 == 0 ? empty : normal, 1 - threshold));
      wait_window_done(id);
    end

    // The floor alone decides: the normal dataset under its floor at the
    // higher threshold, then under a floor of 0 at the default one
    config_write(dataset_settings(normal, 1));
    give_grant();
    id = plan(60, normal, 1, OUTCOME_CAPTURE);
    wait_window_done(id);
    config_write(dataset_settings(empty, 0));
    give_grant();
    id = plan(60, empty, 0, OUTCOME_CAPTURE);
    wait_window_done(id);

    check_windows("loads");
    check_events("loads");
  endtask

  // ===========================================================================
  // Start-up
  // ===========================================================================

  initial begin : settings
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "stream";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    // The design's first clock is clk_pf
    if (!$value$plusargs("period_ns=%f", pf_period)) begin
      pf_period = 0.709;
    end
    void'($urandom(seed));
    core_period = 0.709;
    ph_period = 0.943;
    ring_period = 10.0;
    watchdog_us = 30.0;
    valid_percent = 100;
    filler_salt = $urandom;
    tag_base = $urandom_range(0, 65535);
    rate_sel = 1'b0;
    case (test_name)
      "stream":   valid_percent = 90;
      "reduced": begin
        rate_sel = 1'b1;
        valid_percent = 95;
      end
      default: ;
    endcase
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    win_grant = 1'b0;
    sched_valid = 1'b0;
    sched_data = '0;
    cfg_data = '0;
    cfg_load = 1'b0;
    ring_alive = 1'b0;

    // The resets fall 1 ps after the start, before any clock edge, so that
    // the asynchronous clears see an edge whatever the start values are.
    rst_port_n = 1'b1;
    rst_core_n = 1'b1;
    #(0.001);
    rst_port_n = 1'b0;
    rst_core_n = 1'b0;
    configured = 1'b1;
  end

  initial begin : watchdog
    wait (configured);
    #(watchdog_us * 1000.0);
    $display("%t ERROR watchdog: run %s did not finish", $realtime, test_name);
    $display("BENCH FAIL");
    $finish;
  end

  function automatic bit case_files_loaded();
    if (case_index[INDEX_CORR_LEN] < 6 || case_index[INDEX_CORR_LEN] > 18 || case_index[INDEX_DATASETS] !== DATASETS
        || case_index[INDEX_THRESHOLDS] !== THRESHOLDS) begin
      return 1'b0;
    end
    return case_samples[DATASETS * DATASET_WORDS - 1] != '0 && case_samples[0] != '0
           && case_trailers[DATASETS * THRESHOLDS - 1] !== 128'hx && case_expect[DATASETS - 1] !== 160'hx;
  endfunction

  initial begin : main
    wait (configured);
    #(0.001);
    $display("run %s, seed %0d, clk_pf %0.3f ns", test_name, seed, pf_period);
    if (!case_files_loaded()) begin
      fail("case files are missing or do not match the bench");
    end
    cfg_data = dataset_settings(0, 0);
    loaded_settings = cfg_data;
    stream_hold = 1'b0;
    #(20.0);
    ring_alive = 1'b1;
    #(20.0);
    rst_port_n = 1'b1;
    #(0.4);
    rst_core_n = 1'b1;
    wait_alive();
    case (test_name)
      "stream":   run_stream();
      "reduced": begin
        windows_with_grants(24, 0);
        check_windows("reduced");
        check_events("reduced");
      end
      "config":   run_config();
      "resets":   run_resets();
      "schedule": run_schedule();
      "early":    run_early();
      "faults":   run_faults();
      "loads":    run_loads();
      default:    fail($sformatf("unknown run %s", test_name));
    endcase
    $display("%0d windows checked", windows_checked);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
