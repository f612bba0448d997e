// =============================================================================
// bma_top_tb.sv : self-checking testbench of bma_top
// =============================================================================

`timescale 1ns/1ps

module bma_top_tb;

  import bma_bench_pkg::*;

  // ===========================================================================
  // Bench limits and margins
  // ===========================================================================

  localparam int    CORE_RELEASE_CYCLES = 3;
  localparam int    PORT_RELEASE_CYCLES = 14;

  // A port counts its first sample 10 to 14 port cycles after a release, so the
  // valid words driven in the first seven cycles must be ignored
  localparam int    EARLY_EDGES         = 7;
  localparam int    RING_RELEASE_CYCLES = 3;
  localparam int    ALIVE_CYCLES        = 4;
  localparam real   CORE_RESET_NS       = 16.0;
  localparam real   PORT_RESET_NS       = 16.0;
  localparam real   RING_RESET_NS       = 40.0;

  // Margins in core cycles for what the bench cannot see inside the block
  localparam int    TRAILER_MARGIN      = 128;
  localparam int    GRANT_MARGIN        = 48;
  localparam int    EPOCH_MARGIN        = 24;
  localparam int    EVENT_MARGIN        = 600;
  localparam int    BURST_LATENCY       = 16;

  localparam int    PLAN_LEAD           = 160;
  localparam int    MAX_WINDOWS         = 512;
  localparam int    MAX_EVENTS          = 1024;
  localparam int    MAX_RESETS          = 512;
  localparam int    MAX_ERRORS_SHOWN    = 30;

  // Window outcomes
  localparam int    OUTCOME_SERVE       = 0;
  localparam int    OUTCOME_NO_CREDIT   = 1;
  localparam int    OUTCOME_LATE        = 2;
  localparam int    OUTCOME_NEVER       = 3;
  localparam int    OUTCOME_MAYBE       = 4;
  localparam int    OUTCOME_WAIT        = 5;
  localparam int    OUTCOME_COUNTED     = 6;
  localparam int    OUTCOME_CLOSED      = 7;

  // ===========================================================================
  // Run settings
  // ===========================================================================

  string test_name;
  int    seed;
  real   core_period;
  real   pf_period  [PORTS];
  real   ph_period  [PORTS];
  real   pf_phase   [PORTS];
  real   ph_phase   [PORTS];
  real   ring_period;
  real   scan_period;
  real   watchdog_us;
  bit    configured;
  int    valid_percent [PORTS];
  int    ready_percent;
  int    tag_base;
  int    filler_salt;

  int    errors;

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_ERRORS_SHOWN) begin
      $display("%t ERROR %s", $realtime, message);
    end
  endfunction

  // ===========================================================================
  // Ports of the design
  // ===========================================================================

  logic            clk_core;
  logic            clk_ring;
  logic            clk_scan;
  logic            clk_pf [PORTS];
  logic            clk_ph [PORTS];
  logic            rst_core_n;
  logic            rst_ring_n;
  logic            rst_port_n [PORTS];
  logic [3:0]      rate_sel;
  logic [511:0]    ch_data  [PORTS];
  logic            ch_valid [PORTS];
  logic [63:0]     sched_data;
  logic            sched_valid;
  wire             sched_ready_pin;
  wire  [255:0]    est_data_pin;
  wire             est_valid_pin;
  logic            est_ready;
  logic [15:0]     ring_in;
  wire  [15:0]     ring_out_pin;
  logic            scan_mode;
  logic            scan_en;
  logic [71:0]     scan_in;
  wire  [71:0]     scan_out;
  logic [1023:0]   bus_in;
  wire  [1023:0]   bus_out_pin;

  // Outputs are sampled at the falling edge and inputs change a little after the
  // rising edge, so the bench never races the clock roots inside the design.
  localparam real DRIVE_DELAY = 0.05;

  logic            sched_ready;
  logic [255:0]    est_data;
  logic            est_valid;
  logic [15:0]     ring_out;
  logic [1023:0]   bus_out;

  always @(negedge clk_core) begin
    sched_ready = sched_ready_pin;
    est_data = est_data_pin;
    est_valid = est_valid_pin;
    bus_out = bus_out_pin;
  end

  always @(negedge clk_ring) begin
    ring_out = ring_out_pin;
  end

  bma_top dut (
    .ch0_data    (ch_data[0]),
    .ch1_data    (ch_data[1]),
    .ch2_data    (ch_data[2]),
    .ch3_data    (ch_data[3]),
    .ch0_valid   (ch_valid[0]),
    .ch1_valid   (ch_valid[1]),
    .ch2_valid   (ch_valid[2]),
    .ch3_valid   (ch_valid[3]),
    .clk_pf0     (clk_pf[0]),
    .clk_pf1     (clk_pf[1]),
    .clk_pf2     (clk_pf[2]),
    .clk_pf3     (clk_pf[3]),
    .clk_ph0     (clk_ph[0]),
    .clk_ph1     (clk_ph[1]),
    .clk_ph2     (clk_ph[2]),
    .clk_ph3     (clk_ph[3]),
    .rst_port0_n (rst_port_n[0]),
    .rst_port1_n (rst_port_n[1]),
    .rst_port2_n (rst_port_n[2]),
    .rst_port3_n (rst_port_n[3]),
    .rate_sel    (rate_sel),
    .sched_data  (sched_data),
    .sched_valid (sched_valid),
    .sched_ready (sched_ready_pin),
    .est_data    (est_data_pin),
    .est_valid   (est_valid_pin),
    .est_ready   (est_ready),
    .ring_in     (ring_in),
    .ring_out    (ring_out_pin),
    .clk_core    (clk_core),
    .clk_ring    (clk_ring),
    .clk_scan    (clk_scan),
    .rst_core_n  (rst_core_n),
    .rst_ring_n  (rst_ring_n),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .bus_in      (bus_in),
    .bus_out     (bus_out_pin)
  );

  // ===========================================================================
  // Case data
  // ===========================================================================

  logic [31:0]  case_index     [INDEX_WORDS];
  logic [511:0] case_samples   [DATASETS * DATASET_WORDS];
  logic [127:0] case_trailers  [DATASETS * THRESHOLDS];
  logic [255:0] case_estimates [DATASETS * THRESHOLDS * SUBCARRIERS];
  logic [159:0] case_expect    [DATASETS];
  logic [255:0] case_settings  [SETTINGS * DATASETS * SUBCARRIERS];

  localparam logic [15:0] FLOOR_DEFAULT = 16'h0040;

  int threshold_value [THRESHOLDS];
  int dataset_kind    [DATASETS];
  int default_mu0;
  int default_lambda_shift;
  int default_threshold;

  initial begin : load_cases
    $readmemh(CASE_INDEX, case_index);
    $readmemh(CASE_SAMPLES, case_samples);
    $readmemh(CASE_TRAILERS, case_trailers);
    $readmemh(CASE_ESTIMATES, case_estimates);
    $readmemh(CASE_EXPECT, case_expect);
    $readmemh(CASE_SETTINGS, case_settings);
    for (int t = 0; t < THRESHOLDS; t++) begin
      threshold_value[t] = case_index[INDEX_THRESHOLD + t];
    end
    for (int d = 0; d < DATASETS; d++) begin
      dataset_kind[d] = case_index[INDEX_KIND + d];
    end
    default_mu0 = case_index[INDEX_MU0];
    default_lambda_shift = case_index[INDEX_LAMBDA_SHIFT];
    default_threshold = (4 * case_index[INDEX_CORR_LEN]) / 3;
  end

  localparam int KIND_BURSTS = -1;

  localparam int EST_DETECTED = 223;
  localparam int EST_PEAK_LSB = 224;

  // KIND_BURSTS takes the normal and the offset windows in turn
  function automatic int pick_dataset(int kind, int choice);
    int found [$];
    for (int d = 0; d < DATASETS; d++) begin
      if (dataset_kind[d] == kind
          || (kind == KIND_BURSTS && (dataset_kind[d] == KIND_NORMAL || dataset_kind[d] == KIND_OFFSET))) begin
        found.push_back(d);
      end
    end
    if (found.size() == 0) begin
      fail($sformatf("bench: no dataset of kind %0d", kind));
      return 0;
    end
    return found[choice % found.size()];
  endfunction

  function automatic logic [7:0] dataset_floor(int dataset);
    return 8'(case_index[INDEX_FLOOR + dataset]);
  endfunction

  // A fault dataset of the given floor, searched from the given one on
  function automatic int pick_floor(logic [7:0] floor_value, int from = 0);
    for (int d = from; d < DATASETS; d++) begin
      if (dataset_kind[d] == KIND_FAULT && dataset_floor(d) == floor_value) begin
        return d;
      end
    end
    fail($sformatf("bench: no fault dataset at floor %02x", floor_value));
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

  initial begin : ring_clock
    clk_ring = 1'b0;
    wait (configured);
    #(3.3);
    forever begin
      #(ring_period / 2.0) clk_ring = 1'b1;
      #(ring_period / 2.0) clk_ring = 1'b0;
    end
  end

  initial begin : scan_clock
    clk_scan = 1'b0;
    wait (configured);
    #(1.1);
    forever begin
      #(scan_period / 2.0) clk_scan = 1'b1;
      #(scan_period / 2.0) clk_scan = 1'b0;
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : port_clocks
    initial begin : full_rate
      clk_pf[p] = 1'b0;
      wait (configured);
      #(pf_phase[p]);
      forever begin
        clk_pf[p] = 1'b1;
        #(half_high(pf_period[p]));
        clk_pf[p] = 1'b0;
        #(pf_period[p] - half_high(pf_period[p]));
      end
    end

    initial begin : reduced_rate
      clk_ph[p] = 1'b0;
      wait (configured);
      #(ph_phase[p]);
      forever begin
        clk_ph[p] = 1'b1;
        #(half_high(ph_period[p]));
        clk_ph[p] = 1'b0;
        #(ph_period[p] - half_high(ph_period[p]));
      end
    end
  end

  // ===========================================================================
  // Time and reset bookkeeping
  // ===========================================================================

  function automatic real now();
    return $realtime;
  endfunction

  // Reset edges
  // A reset can change in the same time step as a clock edge, and the order in
  // which the design's synchronous clear and a bench check then see the level is
  // free. The checks read only the times of the changes, so an edge at which a
  // reset falls never counts as held, whatever the simulator's order.
  real core_reset_fall = 0.0;
  real core_reset_rise = -1.0;
  real ring_reset_fall = 0.0;
  real ring_reset_rise = -1.0;

  always @(negedge rst_core_n) core_reset_fall = now();
  always @(posedge rst_core_n) core_reset_rise = now();
  always @(negedge rst_ring_n) ring_reset_fall = now();
  always @(posedge rst_ring_n) ring_reset_rise = now();

  function automatic bit held_since_before(real fall, real rise);
    return fall < now() && (rise < fall || rise >= now());
  endfunction

  function automatic real cycles(real count);
    return count * core_period;
  endfunction

  function automatic real port_period(int port);
    return rate_sel[port] ? ph_period[port] : pf_period[port];
  endfunction

  // Reset history, used to judge events and windows near a reset
  real reset_assert_time  [MAX_RESETS];
  real reset_release_time [MAX_RESETS];
  int  reset_kind         [MAX_RESETS];
  int  reset_count;

  // Floor register of each port, as written over the ring
  logic [7:0] floor_setting [PORTS];

  function automatic void floors_to_default();
    for (int p = 0; p < PORTS; p++) begin
      floor_setting[p] = FLOOR_DEFAULT[7:0];
    end
  endfunction

  localparam int RESET_KIND_CORE = 4;
  localparam int RESET_KIND_RING = 5;

  real core_release_time;
  real port_release_time [PORTS];
  bit  port_reset_alone  [PORTS];
  real ring_release_time;
  int  epoch;

  // Estimator timeline of the current core epoch
  real round_zero_time;
  bit  round_timing_fixed;
  int  bursts_done;

  // Credit and buffer state of each port, as seen from the ports
  real alive_time       [PORTS];
  real buffer_free_low  [PORTS];
  real buffer_free_high [PORTS];

  // ===========================================================================
  // Windows and events
  // ===========================================================================

  int          window_count;
  int          window_port      [MAX_WINDOWS];
  int unsigned window_start     [MAX_WINDOWS];
  int          window_dataset   [MAX_WINDOWS];
  int          window_threshold [MAX_WINDOWS];
  int          window_setting   [MAX_WINDOWS];
  int          window_outcome   [MAX_WINDOWS];
  int          window_epoch     [MAX_WINDOWS];
  int          window_round_low [MAX_WINDOWS];
  int          window_round_high[MAX_WINDOWS];
  real         window_open_low  [MAX_WINDOWS];
  real         window_open_high [MAX_WINDOWS];
  real         window_last_low  [MAX_WINDOWS];
  real         window_done_high [MAX_WINDOWS];
  logic [15:0] window_served    [MAX_WINDOWS];
  int          window_served_round [MAX_WINDOWS];
  bit          window_placed    [MAX_WINDOWS];
  real         window_release_low  [MAX_WINDOWS];
  real         window_release_high [MAX_WINDOWS];

  int  event_count;
  int  event_port      [MAX_EVENTS];
  int  event_kind      [MAX_EVENTS];
  real event_low       [MAX_EVENTS];
  real event_high      [MAX_EVENTS];
  int  event_state     [MAX_EVENTS];
  int  event_window    [MAX_EVENTS];

  localparam int EVENT_DISCARD = 3;

  function automatic void add_event(int port, int kind, real low, real high, bit sure, int window = -1);
    if (event_count >= MAX_EVENTS) begin
      fail("bench: event table full");
      return;
    end
    event_window[event_count] = window;
    event_port[event_count] = port;
    event_kind[event_count] = kind;
    event_low[event_count] = low;
    event_high[event_count] = high;
    event_state[event_count] = sure ? 2 : 1;
    event_count++;
  endfunction

  function automatic int window_tag(int id);
    return (tag_base + id) & 16'hFFFF;
  endfunction

  // ===========================================================================
  // Round prediction
  // ===========================================================================

  function automatic real slot_time(int round, int slot);
    return round_zero_time + cycles(real'(round) * ROUND_CYCLES + real'(slot) * SLOT_CYCLES);
  endfunction

  // First round whose slot 16p starts after the given time
  function automatic int take_round(int port, real done, real margin);
    int round;
    round = 0;
    while (slot_time(round, 16 * port) + margin < done) begin
      round++;
    end
    return round;
  endfunction

  function automatic real release_time(int port, int round);
    return slot_time(round, 16 * port + 16);
  endfunction

  // ===========================================================================
  // Channelizer drivers
  // ===========================================================================

  int unsigned sample_count   [PORTS];
  int          release_edges  [PORTS];
  bit          port_live      [PORTS];
  bit          hold_valid     [PORTS];
  int          placed [PORTS][$];

  function automatic logic [511:0] stream_word(int port, int unsigned count);
    while (placed[port].size() > 0 && count > window_start[placed[port][0]] + WINDOW_SAMPLES - 1) begin
      void'(placed[port].pop_front());
    end
    if (placed[port].size() > 0) begin
      int id;
      int unsigned first;
      id = placed[port][0];
      first = window_start[id];
      if (count + LEAD_SAMPLES >= first) begin
        return case_samples[window_dataset[id] * DATASET_WORDS + int'(count + LEAD_SAMPLES - first)];
      end
    end
    return filler_word(port, count, filler_salt);
  endfunction

  for (genvar p = 0; p < PORTS; p++) begin : drivers
    wire drive_clock = rate_sel[p] ? clk_ph[p] : clk_pf[p];

    always @(posedge drive_clock) begin
      if (!rst_port_n[p] || !rst_core_n) begin
        release_edges[p] = 0;
        port_live[p] = 1'b0;
        sample_count[p] = 0;
        placed[p].delete();
        ch_valid[p] <= #(DRIVE_DELAY) 1'($urandom_range(0, 1));
        ch_data[p] <= #(DRIVE_DELAY) filler_word(p, $urandom, filler_salt + 1);
      end else begin
        if (!port_live[p]) begin
          release_edges[p]++;
          if (release_edges[p] >= PORT_RELEASE_CYCLES - 1) begin
            port_live[p] = 1'b1;
          end
        end
        if (port_live[p] && !hold_valid[p] && $urandom_range(0, 99) < valid_percent[p]) begin
          ch_valid[p] <= #(DRIVE_DELAY) 1'b1;
          ch_data[p] <= #(DRIVE_DELAY) stream_word(p, sample_count[p]);
          sample_count[p]++;
        end else if (!port_live[p] && release_edges[p] <= EARLY_EDGES) begin
          ch_valid[p] <= #(DRIVE_DELAY) 1'($urandom_range(0, 1));
          ch_data[p] <= #(DRIVE_DELAY) filler_word(p, $urandom, filler_salt + 3);
        end else begin
          ch_valid[p] <= #(DRIVE_DELAY) 1'b0;
          ch_data[p] <= #(DRIVE_DELAY) filler_word(p, $urandom, filler_salt + 2);
        end
      end
    end
  end

  // ===========================================================================
  // Schedule stream
  // ===========================================================================

  logic [63:0] sched_queue [$];
  int          sched_stall_cycles;
  int          sched_accepted;

  bit  burst_watch;
  real burst_first_accept [PORTS];
  real burst_last_accept  [PORTS];
  int  burst_accepted     [PORTS];

  always @(posedge clk_core) begin
    if (sched_valid && sched_ready) begin
      if (burst_watch) begin
        int port;
        port = sched_queue[0][49:48];
        if (burst_accepted[port] == 0) begin
          burst_first_accept[port] = now();
        end
        burst_last_accept[port] = now();
        burst_accepted[port]++;
      end
      void'(sched_queue.pop_front());
      sched_accepted++;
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

  function automatic void send_entry(logic [63:0] entry);
    sched_queue.push_back(entry);
  endfunction

  // ===========================================================================
  // Window planning
  // ===========================================================================

  // Credit is sure from credit_from and impossible before credit_none
  function automatic real credit_from(int port);
    real from;
    from = alive_time[port];
    if (buffer_free_high[port] > from) begin
      from = buffer_free_high[port];
    end
    return from + cycles(GRANT_MARGIN);
  endfunction

  function automatic real credit_none(int port);
    real none;
    none = port_release_time[port];
    if (buffer_free_low[port] > none) begin
      none = buffer_free_low[port];
    end
    return none;
  endfunction

  // Plan a window that opens lead samples after the next one driven, or after the
  // given hold of a stream whose valid is held low
  function automatic int plan_window(int port, int lead, int dataset, int threshold, real hold = 0.0);
    int  id;
    real base;
    real gap;
    real open_low;
    real open_high;
    real last_low;
    real done_high;

    id = window_count;
    if (id >= MAX_WINDOWS) begin
      fail("bench: window table full");
      return 0;
    end
    window_count++;
    if (port_reset_alone[port] && now() < alive_time[port]) begin
      fail($sformatf("bench: entry for port %0d sent before win_alive can be high", port));
    end
    if (floor_setting[port] != dataset_floor(dataset)) begin
      fail($sformatf("bench: dataset %0d needs floor %02x, port %0d has %02x",
                     dataset, dataset_floor(dataset), port, floor_setting[port]));
    end

    // A port still leaving reset drives its first sample PORT_RELEASE_CYCLES after the release
    base = now();
    if (!port_live[port]) begin
      base = port_release_time[port] + port_period(port) * PORT_RELEASE_CYCLES;
    end
    base += hold;
    gap = (valid_percent[port] < 100) ? 1.3 * 100.0 / valid_percent[port] : 1.0;
    open_low = base + port_period(port) * (lead - 1);
    open_high = base + port_period(port) * gap * (lead + 1) + cycles(4);
    last_low = open_low + port_period(port) * (WINDOW_SAMPLES - 1);
    done_high = open_high + port_period(port) * gap * WINDOW_SAMPLES + cycles(TRAILER_MARGIN);

    window_port[id] = port;
    window_start[id] = sample_count[port] + lead;
    window_dataset[id] = dataset;
    window_threshold[id] = threshold;
    window_setting[id] = -1;
    window_epoch[id] = epoch;
    window_open_low[id] = open_low;
    window_open_high[id] = open_high;
    window_last_low[id] = last_low;
    window_done_high[id] = done_high;
    window_served[id] = '0;
    window_served_round[id] = -1;
    window_placed[id] = 1'b1;

    if (open_low >= credit_from(port)) begin
      int round_low;
      int round_high;
      round_low = take_round(port, last_low, cycles(EPOCH_MARGIN));
      round_high = take_round(port, done_high, -cycles(EPOCH_MARGIN));
      window_outcome[id] = OUTCOME_SERVE;
      window_round_low[id] = round_low;
      window_round_high[id] = round_high;
      window_release_low[id] = release_time(port, round_low) - cycles(EPOCH_MARGIN);
      window_release_high[id] = release_time(port, round_high) + cycles(EPOCH_MARGIN);
      buffer_free_low[port] = window_release_low[id];
      buffer_free_high[port] = window_release_high[id];
      add_event(port, EVENT_CAPTURED, last_low, done_high, 1'b1, id);
    end else if (open_high < credit_none(port)) begin
      window_outcome[id] = OUTCOME_NO_CREDIT;
      add_event(port, EVENT_NO_CREDIT, open_low, open_high + cycles(16), 1'b1, id);
    end else begin
      window_outcome[id] = OUTCOME_MAYBE;
      window_round_low[id] = take_round(port, last_low, cycles(EPOCH_MARGIN));
      window_round_high[id] = take_round(port, done_high, -cycles(EPOCH_MARGIN));
      window_release_low[id] = open_low;
      window_release_high[id] = release_time(port, window_round_high[id]) + cycles(EPOCH_MARGIN);
      buffer_free_high[port] = window_release_high[id];
      add_event(port, EVENT_CAPTURED, last_low, done_high, 1'b0, id);
      add_event(port, EVENT_NO_CREDIT, open_low, open_high + cycles(16), 1'b0, id);
      $display("%t note: window %0d of port %0d planned without a sure credit state", $realtime, id, port);
    end

    placed[port].push_back(id);
    send_entry(schedule_entry(window_start[id], 16'(window_tag(id)), 2'(port)));
    return id;
  endfunction

  // Plan a window whose trailer is sure to reach the top by the given time
  task automatic plan_done_by(int port, real done, int dataset, int threshold, output int id);
    plan_at(port, done - port_period(port) * WINDOW_SAMPLES - cycles(TRAILER_MARGIN + 8), dataset, threshold, id);
  endtask

  // A window whose service falls after the end of the run is judged by its counter only
  function automatic void count_only(int id);
    if (window_outcome[id] == OUTCOME_SERVE) begin
      window_outcome[id] = OUTCOME_COUNTED;
    end
  endfunction

  // Plan a window to open near the given time
  task automatic plan_at(int port, real open_time, int dataset, int threshold, output int id);
    wait_until(open_time - port_period(port) * (PLAN_LEAD - 1));
    if (port_reset_alone[port]) begin
      wait_until(alive_time[port]);
    end
    id = plan_window(port, PLAN_LEAD, dataset, threshold);
  endtask

  // An entry with a raw start value and a stated outcome, with no window data
  function automatic int plan_raw(int port, int unsigned start, int outcome);
    int id;
    id = window_count;
    if (id >= MAX_WINDOWS) begin
      fail("bench: window table full");
      return 0;
    end
    window_count++;
    window_port[id] = port;
    window_start[id] = start;
    window_dataset[id] = 0;
    window_threshold[id] = 0;
    window_setting[id] = -1;
    window_epoch[id] = epoch;
    window_outcome[id] = outcome;
    window_served[id] = '0;
    window_placed[id] = 1'b0;
    window_open_low[id] = now();
    window_open_high[id] = now();
    if (outcome == OUTCOME_LATE) begin
      add_event(port, EVENT_LATE, now(), now() + cycles(400), 1'b1, id);
    end
    send_entry(schedule_entry(start, 16'(window_tag(id)), 2'(port)));
    return id;
  endfunction

  // An entry whose start has already passed
  function automatic int plan_late(int port, int behind);
    return plan_raw(port, sample_count[port] - behind, OUTCOME_LATE);
  endfunction

  // ===========================================================================
  // Effects of resets on the plan
  // ===========================================================================

  function automatic void windows_after_port_reset(int port, real when);
    real busy_low;
    real busy_high;
    busy_low = when;
    busy_high = when;
    for (int id = 0; id < window_count; id++) begin
      if (window_port[id] != port || window_epoch[id] != epoch) begin
        continue;
      end
      if (window_outcome[id] == OUTCOME_SERVE || window_outcome[id] == OUTCOME_MAYBE
          || window_outcome[id] == OUTCOME_COUNTED) begin
        if (when < window_last_low[id]) begin
          window_outcome[id] = OUTCOME_NEVER;
        end else if (when <= window_done_high[id] + cycles(8)) begin
          window_outcome[id] = OUTCOME_MAYBE;
        end
      end else if (window_outcome[id] == OUTCOME_WAIT) begin
        window_outcome[id] = OUTCOME_NEVER;
      end

      // A held or taken buffer keeps its state over the reset
      if (window_release_high[id] > when) begin
        if (window_outcome[id] == OUTCOME_SERVE || window_outcome[id] == OUTCOME_COUNTED) begin
          busy_low = window_release_low[id];
          busy_high = window_release_high[id];
        end else if (window_outcome[id] == OUTCOME_MAYBE) begin
          busy_high = window_release_high[id];
        end
      end
    end
    buffer_free_low[port] = busy_low;
    buffer_free_high[port] = busy_high;
  endfunction

  // An event planned after a reset of its sender never happens, one near it may be lost
  function automatic void events_after_reset(int port, real when);
    for (int e = 0; e < event_count; e++) begin
      if (event_kind[e] == EVENT_DISCARD ? port != RESET_KIND_CORE : event_port[e] != port) begin
        continue;
      end
      if (when < event_low[e]) begin
        event_state[e] = 0;
      end else if (when <= event_high[e] + cycles(EVENT_MARGIN) && event_state[e] == 2) begin
        event_state[e] = 1;
      end
    end
  endfunction

  // ===========================================================================
  // Reset control
  // ===========================================================================

  function automatic void note_reset(int kind, real asserted, real released);
    if (reset_count < MAX_RESETS) begin
      reset_kind[reset_count] = kind;
      reset_assert_time[reset_count] = asserted;
      reset_release_time[reset_count] = released;
      reset_count++;
    end
  endfunction

  function automatic void start_epoch();
    epoch++;
    round_zero_time = core_release_time + cycles(CORE_RELEASE_CYCLES);
    round_timing_fixed = 1'b1;
    bursts_done = 0;
    for (int p = 0; p < PORTS; p++) begin
      buffer_free_low[p] = core_release_time;
      buffer_free_high[p] = core_release_time;
    end
  endfunction

  // Windows of the old epoch can no longer be served
  function automatic void close_epoch(real when);
    for (int id = 0; id < window_count; id++) begin
      if (window_epoch[id] != epoch) begin
        continue;
      end
      if (window_outcome[id] == OUTCOME_SERVE && window_served[id] != 16'hFFFF
          && window_round_high[id] < bursts_done) begin
        fail($sformatf("window %0d (port %0d, tag %04x) was due in round %0d and never served",
                       id, window_port[id], window_tag(id), window_round_high[id]));
      end
      if (window_outcome[id] == OUTCOME_SERVE || window_outcome[id] == OUTCOME_MAYBE
          || window_outcome[id] == OUTCOME_WAIT || window_outcome[id] == OUTCOME_COUNTED) begin
        if (window_served[id] == 16'hFFFF) begin
          continue;
        end
        window_outcome[id] = OUTCOME_CLOSED;
        window_epoch[id] = -1;
      end
    end
  endfunction

  task automatic core_reset(real length = CORE_RESET_NS);
    real asserted;
    #($urandom_range(0, 700) / 1000.0);
    asserted = now();
    rst_core_n = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      windows_after_port_reset(p, asserted);
      events_after_reset(p, asserted);
    end
    events_after_reset(RESET_KIND_CORE, asserted);
    close_epoch(asserted);
    #(length);
    rst_core_n = 1'b1;
    core_release_time = now();
    for (int p = 0; p < PORTS; p++) begin
      port_reset_alone[p] = 1'b0;
      if (rst_port_n[p]) begin
        port_release_time[p] = now();
        alive_time[p] = now() + port_period(p) * (PORT_RELEASE_CYCLES + 1) + cycles(ALIVE_CYCLES);
      end
    end
    note_reset(RESET_KIND_CORE, asserted, now());
    start_epoch();
  endtask

  task automatic port_reset(int port, real length = PORT_RESET_NS);
    real asserted;
    #($urandom_range(0, 700) / 1000.0);
    asserted = now();
    rst_port_n[port] = 1'b0;
    windows_after_port_reset(port, asserted);
    events_after_reset(port, asserted);
    #(length);
    rst_port_n[port] = 1'b1;
    port_reset_alone[port] = 1'b1;
    port_release_time[port] = now();
    alive_time[port] = now() + port_period(port) * (PORT_RELEASE_CYCLES + 1) + cycles(ALIVE_CYCLES);
    note_reset(port, asserted, now());
  endtask

  task automatic ring_reset(real length = RING_RESET_NS);
    real asserted;
    #($urandom_range(0, 700) / 1000.0);
    asserted = now();
    rst_ring_n = 1'b0;
    #(length);
    rst_ring_n = 1'b1;
    ring_release_time = now();
    floors_to_default();
    note_reset(RESET_KIND_RING, asserted, now());
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_until(real when);
    while (now() < when) begin
      @(posedge clk_core);
    end
  endtask

  // ===========================================================================
  // Core reset checks
  // ===========================================================================

  int core_reset_edges;

  always @(posedge clk_core) begin
    if (held_since_before(core_reset_fall, core_reset_rise)) begin
      core_reset_edges++;
      if (core_reset_edges >= 2) begin
        if (sched_ready !== 1'b0) begin
          fail("sched_ready is not low during a core reset");
        end
        if (est_valid !== 1'b0) begin
          fail("est_valid is not low during a core reset");
        end
      end
    end else begin
      core_reset_edges = 0;
    end
  end

  // ===========================================================================
  // Estimate stream
  // ===========================================================================

  int          word_index;
  real         burst_start [0:255];
  bit          burst_open;
  bit          est_held;
  logic [255:0] est_held_data;
  int          fresh_words;
  int          stale_words;
  int          word_checks;
  bit          hold_ready;
  bit          stream_held;
  logic [15:0] segment_tag;
  bit          segment_fresh;

  // The flag and peak against the outcome that the specification gives each subcarrier.
  // At the higher threshold a burst due at its end may also be missed.
  function automatic void check_rule(logic [255:0] word, int id, int subcarrier);
    int  rule;
    int  peak_end;
    bit  detected;
    bit  at_end;
    bit  met;
    rule = int'(case_expect[window_dataset[id]][128 + 2 * subcarrier +: 2]);
    peak_end = int'(case_expect[window_dataset[id]][8 * subcarrier +: 8]);
    detected = word[EST_DETECTED];
    at_end = detected && int'(word[EST_PEAK_LSB +: 7]) == peak_end;
    case (rule)
      RULE_AT_END:      met = at_end || (window_threshold[id] != 0 && !detected);
      RULE_NONE:        met = !detected;
      RULE_NONE_OR_END: met = at_end || !detected;
      default:          met = 1'b1;
    endcase
    if (!met) begin
      fail($sformatf("window %0d (dataset %0d) subcarrier %0d: flag %0d at %0d breaks rule %0d, end %0d",
                     id, window_dataset[id], subcarrier, detected, word[EST_PEAK_LSB +: 7], rule, peak_end));
    end
  endfunction

  function automatic void check_estimate(logic [255:0] word, int burst, int index);
    int          port;
    int          subcarrier;
    logic [15:0] tag;
    int          id;
    logic [255:0] expected;

    port = index / SUBCARRIERS;
    subcarrier = index % SUBCARRIERS;
    tag = word[EST_TAG_LSB +: 16];
    word_checks++;

    if (word[EST_INDEX_LSB +: 6] !== 6'(index)) begin
      fail($sformatf("burst %0d word %0d carries index %0d", burst, index, word[EST_INDEX_LSB +: 6]));
    end
    if (word[255:EST_ZERO_LSB] !== '0) begin
      fail($sformatf("burst %0d word %0d has reserved bits set", burst, index));
    end

    if (subcarrier == 0) begin
      segment_fresh = word[EST_FRESH];
      segment_tag = tag;
    end else if (word[EST_FRESH] !== segment_fresh || (segment_fresh && tag !== segment_tag)) begin
      fail($sformatf("burst %0d port %0d mixes windows within its 16 words", burst, port));
    end

    if (word[EST_FRESH] !== 1'b1) begin
      stale_words++;
      expected = '0;
      expected[EST_INDEX_LSB +: 6] = 6'(index);
      if (word !== expected) begin
        fail($sformatf("burst %0d word %0d: stale word %064x, expected %064x", burst, index, word, expected));
      end
      for (int w = 0; w < window_count; w++) begin
        if (subcarrier == 0 && window_epoch[w] == epoch && window_port[w] == port
            && window_outcome[w] == OUTCOME_SERVE && window_round_high[w] == burst
            && window_served[w] == '0) begin
          fail($sformatf("burst %0d: port %0d has no fresh words, window %0d (tag %04x) was due",
                         burst, port, w, window_tag(w)));
        end
      end
      return;
    end

    fresh_words++;
    id = int'(16'(tag - 16'(tag_base)));
    if (id >= window_count || !window_placed[id]) begin
      fail($sformatf("burst %0d word %0d: fresh word with unknown tag %04x", burst, index, tag));
      return;
    end
    if (window_port[id] != port) begin
      fail($sformatf("burst %0d word %0d: tag %04x belongs to port %0d", burst, index, tag, window_port[id]));
      return;
    end
    if (window_epoch[id] != epoch) begin
      fail($sformatf("burst %0d word %0d: window %0d (tag %04x) served after a core reset", burst, index, id, tag));
      return;
    end
    case (window_outcome[id])
      OUTCOME_SERVE: begin
        if (burst < window_round_low[id] || burst > window_round_high[id]) begin
          fail($sformatf("window %0d (port %0d, tag %04x) served in round %0d, expected %0d to %0d",
                         id, port, tag, burst, window_round_low[id], window_round_high[id]));
        end
        if (!stream_held && slot_time(burst, 16 * port) - window_done_high[id] > cycles(SERVICE_LIMIT)) begin
          fail($sformatf("window %0d (port %0d) served more than %0d cycles after its trailer",
                         id, port, SERVICE_LIMIT));
        end
      end
      OUTCOME_MAYBE, OUTCOME_COUNTED: begin
      end
      default: begin
        fail($sformatf("window %0d (port %0d, tag %04x, outcome %0d) must not be served",
                       id, port, tag, window_outcome[id]));
      end
    endcase
    if (window_served[id][subcarrier]) begin
      fail($sformatf("window %0d subcarrier %0d served twice (round %0d)", id, subcarrier, burst));
    end
    window_served[id][subcarrier] = 1'b1;
    window_served_round[id] = burst;

    check_rule(word, id, subcarrier);
    if (window_setting[id] >= 0) begin
      expected = case_settings[(window_setting[id] * DATASETS + window_dataset[id]) * SUBCARRIERS + subcarrier];
    end else begin
      expected = case_estimates[(window_dataset[id] * THRESHOLDS + window_threshold[id]) * SUBCARRIERS + subcarrier];
    end
    expected[EST_TAG_LSB +: 16] = tag;
    expected[EST_INDEX_LSB +: 6] = 6'(index);
    if (word !== expected) begin
      fail($sformatf("burst %0d word %0d (window %0d, dataset %0d): got %064x expected %064x",
                     burst, index, id, window_dataset[id], word, expected));
    end
  endfunction

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      word_index = 0;
      burst_open = 1'b0;
      est_held = 1'b0;
    end else begin
      if (est_held && (est_valid !== 1'b1 || est_data !== est_held_data)) begin
        fail("est_data changed or est_valid fell before the word was accepted");
      end
      est_held = est_valid && !est_ready;
      est_held_data = est_data;
      if (est_valid === 1'b1 && !burst_open) begin
        burst_open = 1'b1;
        burst_start[bursts_done] = now();
        check_burst_time(bursts_done);
      end
      if (est_valid === 1'b1 && est_ready) begin
        check_estimate(est_data, bursts_done, word_index);
        word_index++;
        if (word_index == 64) begin
          word_index = 0;
          burst_open = 1'b0;
          bursts_done++;
        end
      end
    end
    if (hold_ready) begin
      stream_held = 1'b1;
      est_ready <= #(DRIVE_DELAY) 1'b0;
    end else begin
      est_ready <= #(DRIVE_DELAY) ($urandom_range(0, 99) < ready_percent);
    end
  end

  // Burst b follows the end of round b
  function automatic void check_burst_time(int burst);
    real expected;
    if (!round_timing_fixed) begin
      round_zero_time = burst_start[burst] - cycles(real'(burst + 1) * ROUND_CYCLES);
      round_timing_fixed = 1'b1;
      return;
    end
    expected = round_zero_time + cycles(real'(burst + 1) * ROUND_CYCLES);
    if (burst_start[burst] < expected - cycles(EPOCH_MARGIN)
        || burst_start[burst] > expected + cycles(EPOCH_MARGIN + BURST_LATENCY)) begin
      fail($sformatf("burst %0d starts %0.1f cycles from its expected time", burst,
                     (burst_start[burst] - expected) / core_period));
    end
    if (burst > 0) begin
      real spacing;
      spacing = (burst_start[burst] - burst_start[burst - 1]) / core_period;
      if (spacing < ROUND_CYCLES - 0.5 || spacing > ROUND_CYCLES + 0.5) begin
        fail($sformatf("burst %0d follows the previous one after %0.1f cycles", burst, spacing));
      end
    end
    round_zero_time = burst_start[burst] - cycles(real'(burst + 1) * ROUND_CYCLES);
  endfunction

  // Wait until the given number of bursts of this epoch has been received
  task automatic wait_bursts(int count);
    while (bursts_done < count) begin
      @(posedge clk_core);
    end
  endtask

  // ===========================================================================
  // Ring
  // ===========================================================================

  int ring_reset_edges;

  always @(posedge clk_ring) begin
    if (held_since_before(ring_reset_fall, ring_reset_rise)) begin
      ring_reset_edges++;
      if (ring_reset_edges >= 2 && ring_out !== 16'h0000) begin
        fail($sformatf("ring_out is %04x during a ring reset", ring_out));
      end
    end else begin
      ring_reset_edges = 0;
    end
  end

  // Header, data and one idle frame; the node passes each on one cycle later
  task automatic ring_access(bit write, logic [5:0] node, logic [7:0] address,
                             logic [15:0] value, output logic [15:0] result);
    logic [15:0] header;
    header = {1'b1, write, node, address};

    // The header is driven after the second ring edge from a release and taken at the third.
    // Each frame is driven with a blocking delay, which is how Verilator runs a delayed
    // nonblocking drive in a task, so that both simulators return from it at the same time.
    @(posedge clk_ring);
    while (!rst_ring_n || now() <= ring_release_time + ring_period * (RING_RELEASE_CYCLES - 2)) begin
      @(posedge clk_ring);
    end
    ring_in = #(DRIVE_DELAY) header;
    @(posedge clk_ring);
    ring_in = #(DRIVE_DELAY) value;
    @(posedge clk_ring);
    ring_in = #(DRIVE_DELAY) {1'b0, 15'($urandom)};
    if (ring_out !== header) begin
      fail($sformatf("ring header %04x came back as %04x", header, ring_out));
    end
    @(posedge clk_ring);
    ring_in = #(DRIVE_DELAY) 16'h0000;
    result = ring_out;
    if ((write || node != 0) && result !== value) begin
      fail($sformatf("ring data %04x after header %04x came back as %04x", value, header, result));
    end
  endtask

  task automatic ring_read(logic [7:0] address, output logic [15:0] value);
    ring_access(1'b0, 6'd0, address, 16'($urandom), value);
  endtask

  task automatic ring_write(logic [7:0] address, logic [15:0] value);
    logic [15:0] unused;
    ring_access(1'b1, 6'd0, address, value, unused);
    if (address >= 8'h0C && address <= 8'h0F) begin
      floor_setting[address - 8'h0C] = value[7:0];
    end
  endtask

  task automatic ring_expect(logic [7:0] address, logic [15:0] expected, string what);
    logic [15:0] value;
    ring_read(address, value);
    if (value !== expected) begin
      fail($sformatf("ring register %02x (%s) reads %04x, expected %04x", address, what, value, expected));
    end
  endtask

  // ===========================================================================
  // Event counters
  // ===========================================================================

  real counter_base_time;

  function automatic bit ring_reset_near(real low, real high);
    for (int r = 0; r < reset_count; r++) begin
      if (reset_kind[r] == RESET_KIND_RING && reset_release_time[r] >= low && reset_assert_time[r] <= high) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Counters restart from zero at a ring reset; compare each with its events since then
  task automatic check_counters(string when);
    logic [15:0] value;
    for (int kind = 0; kind < 4; kind++) begin
      for (int p = 0; p < ((kind == EVENT_DISCARD) ? 1 : PORTS); p++) begin
        int low;
        int high;
        int address;
        low = 0;
        high = 0;
        for (int e = 0; e < event_count; e++) begin
          bit sure;
          if (event_kind[e] != kind || (kind != EVENT_DISCARD && event_port[e] != p)) begin
            continue;
          end
          if (event_state[e] == 0 || event_high[e] + cycles(EVENT_MARGIN) < counter_base_time
              || event_low[e] > now()) begin
            continue;
          end
          sure = event_state[e] == 2 && event_low[e] > counter_base_time
                 && event_high[e] + cycles(EVENT_MARGIN) < now()
                 && !ring_reset_near(event_low[e], event_high[e] + cycles(EVENT_MARGIN));
          if (event_window[e] >= 0) begin
            if (window_outcome[event_window[e]] == OUTCOME_NEVER) begin
              continue;
            end
            if (window_outcome[event_window[e]] == OUTCOME_MAYBE) begin
              sure = 1'b0;
            end
          end
          low += int'(sure);
          high++;
        end
        address = (kind == EVENT_DISCARD) ? 8'h1C : 8'h10 + 4 * kind + p;
        ring_read(8'(address), value);
        if (value < low || value > high) begin
          fail($sformatf("%s: event counter %02x reads %0d, expected %0d to %0d", when, address, value, low, high));
        end
      end
    end
  endtask

  // ===========================================================================
  // Bus pipeline
  // ===========================================================================

  logic [1023:0] bus_history [3];
  int            bus_edges;
  int            bus_checks;
  logic [63:0]   bus_seed;

  always @(posedge clk_core) begin
    if (scan_mode) begin
      bus_edges = 0;
    end
    if (bus_edges >= 3) begin
      bus_checks++;
      if (bus_out !== bus_history[2]) begin
        fail("bus_out differs from bus_in of three edges before");
      end
    end
    bus_history[2] = bus_history[1];
    bus_history[1] = bus_history[0];
    bus_history[0] = bus_in;
    bus_edges++;
    for (int lane = 0; lane < 16; lane++) begin
      bus_seed = mix64(bus_seed + 64'h9e3779b97f4a7c15);
      bus_in[64*lane +: 64] <= #(DRIVE_DELAY) bus_seed;
    end
  end

  // ===========================================================================
  // Window completeness
  // ===========================================================================

  // Every window due by the last finished round must be served in full
  function automatic void check_windows(string when);
    for (int id = 0; id < window_count; id++) begin
      if (window_epoch[id] != epoch || window_outcome[id] != OUTCOME_SERVE) begin
        continue;
      end
      if (window_round_high[id] >= bursts_done) begin
        fail($sformatf("%s: window %0d (port %0d) is due in round %0d, after the last checked round %0d",
                       when, id, window_port[id], window_round_high[id], bursts_done - 1));
      end else if (window_served[id] != 16'hFFFF) begin
        fail($sformatf("%s: window %0d (port %0d, tag %04x) served %04x of its subcarriers",
                       when, id, window_port[id], window_tag(id), window_served[id]));
      end
    end
  endfunction

  // ===========================================================================
  // Start-up
  // ===========================================================================

  task automatic power_on();
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      rst_port_n[p] = 1'b0;
    end
    #(60.0);
    rst_ring_n = 1'b1;
    ring_release_time = now();
    floors_to_default();
    counter_base_time = now();
    #(7.3);
    for (int p = 0; p < PORTS; p++) begin
      rst_port_n[p] = 1'b1;
    end
    #(0.31);
    rst_core_n = 1'b1;
    core_release_time = now();
    for (int p = 0; p < PORTS; p++) begin
      port_release_time[p] = now();
      alive_time[p] = now() + port_period(p) * (PORT_RELEASE_CYCLES + 1) + cycles(ALIVE_CYCLES);
    end
    note_reset(RESET_KIND_CORE, 0.0, now());
    note_reset(RESET_KIND_RING, 0.0, ring_release_time);
    start_epoch();
    wait_cycles(4);
  endtask

  initial begin : settings
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 0.709;
    end
    void'($urandom(seed));
    ring_period = 10.0;
    scan_period = 8.0;
    watchdog_us = 100.0;
    ready_percent = 100;
    tag_base = $urandom_range(0, 65535);
    filler_salt = $urandom;
    bus_seed = {$urandom, $urandom};
    rate_sel = 4'b0000;
    for (int p = 0; p < PORTS; p++) begin
      pf_period[p] = 0.709;
      ph_period[p] = 0.943;
      pf_phase[p] = $urandom_range(0, 708) / 1000.0;
      ph_phase[p] = $urandom_range(0, 942) / 1000.0;
      valid_percent[p] = 100;
    end

    case (test_name)
      "workload": begin
        ready_percent = 80;
        watchdog_us = 40.0;
        valid_percent[2] = 95;
      end
      "resets":   watchdog_us = 30.0;
      "transfer": watchdog_us = 20.0;
      "settings": watchdog_us = 30.0;
      "schedule": watchdog_us = 30.0;
      "detection": begin
        watchdog_us = 30.0;
        rate_sel = 4'b0011;
      end
      "credit": begin
        watchdog_us = 40.0;
        rate_sel = 4'b1100;
        for (int p = 0; p < PORTS; p++) begin
          pf_period[p] = 0.702;
        end
      end
      default: ;
    endcase

    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    ring_in = 16'h0000;
    est_ready = 1'b0;
    sched_valid = 1'b0;
    sched_data = '0;
    bus_in = '0;

    // The resets fall 1 ps after the start, before any clock runs. A reset whose
    // start value is already low makes no edge, and the asynchronous clears of the
    // synchronizer cells act only on an edge.
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      rst_port_n[p] = 1'b1;
    end
    #(0.001);
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      rst_port_n[p] = 1'b0;
    end
    configured = 1'b1;
  end

  initial begin : watchdog
    wait (configured);
    #(watchdog_us * 1000.0);
    $display("%t ERROR watchdog: run %s did not finish", $realtime, test_name);
    $display("BENCH FAIL");
    $finish;
  end

  // ===========================================================================
  // Runs
  // ===========================================================================

  // Keep every port busy: each window opens as soon as its port holds a credit
  // The first two windows of a port at the default threshold hold the edge datasets
  task automatic keep_ports_busy(int last_round, int kind, int threshold [PORTS], int first_choice);
    bit  active [PORTS];
    int  planned [PORTS];
    int  choice;
    int  id;
    choice = first_choice;
    for (int p = 0; p < PORTS; p++) begin
      active[p] = 1'b1;
      planned[p] = 0;
    end
    forever begin
      int  port;
      real open_time;
      port = -1;
      for (int p = 0; p < PORTS; p++) begin
        if (active[p] && (port < 0 || credit_from(p) < credit_from(port))) begin
          port = p;
        end
      end
      if (port < 0) begin
        break;
      end
      open_time = credit_from(port) + cycles(16);
      if (open_time < now() + port_period(port) * PLAN_LEAD) begin
        open_time = now() + port_period(port) * PLAN_LEAD;
      end
      if (take_round(port, open_time + port_period(port) * WINDOW_SAMPLES + cycles(TRAILER_MARGIN),
                     -cycles(EPOCH_MARGIN)) > last_round) begin
        active[port] = 1'b0;
        continue;
      end
      if (threshold[port] == 0 && planned[port] < 2) begin
        plan_at(port, open_time, pick_dataset(KIND_EDGE, planned[port]), 0, id);
      end else begin
        plan_at(port, open_time, pick_dataset(kind, choice), threshold[port], id);
        choice++;
      end
      planned[port]++;
    end
  endtask

  // Each register is read twice, because a read must leave it as it was
  task automatic check_identity();
    ring_expect(8'h00, 16'hB3A1, "identity");
    for (int repeat_read = 0; repeat_read < 2; repeat_read++) begin
      for (int p = 0; p < PORTS; p++) begin
        ring_expect(8'(8'h04 + p), 16'(default_threshold), "threshold default");
        ring_expect(8'(8'h0C + p), FLOOR_DEFAULT, "floor default");
      end
      ring_expect(8'h08, 16'(default_mu0), "step default");
      ring_expect(8'h09, 16'(default_lambda_shift), "forgetting default");
    end
  endtask

  task automatic read_latency(output int latency);
    logic [15:0] value;
    ring_read(8'h21, value);
    latency = value;
    if (latency == 0 || latency > 300) begin
      fail($sformatf("estimate latency register reads %0d cycles, limit 300", latency));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sustained workload
  // ---------------------------------------------------------------------------

  task automatic run_workload();
    int          round_cycles;
    int          latency;
    logic [15:0] value;

    check_identity();

    // Ports 1 and 3 detect at the higher threshold, where flags depend on the ratio
    ring_write(8'h05, 16'(threshold_value[1]));
    ring_write(8'h07, 16'(threshold_value[1]));
    keep_ports_busy(2, KIND_BURSTS, '{0, 1, 0, 1}, 0);
    wait_bursts(3);
    check_windows("workload");

    // Rounds 1 and 2 have a window taken at every port
    for (int b = 1; b <= 2; b++) begin
      for (int p = 0; p < PORTS; p++) begin
        bit fresh;
        fresh = 1'b0;
        for (int id = 0; id < window_count; id++) begin
          if (window_port[id] == p && window_served_round[id] == b && window_served[id] == 16'hFFFF) begin
            fresh = 1'b1;
          end
        end
        if (!fresh) begin
          fail($sformatf("workload: port %0d held no window in round %0d", p, b));
        end
      end
    end

    round_cycles = $rtoi((burst_start[2] - burst_start[1]) / core_period + 0.5);
    ring_read(8'h20, value);
    if (value != round_cycles) begin
      fail($sformatf("round length register reads %0d, the stream gives %0d", value, round_cycles));
    end
    read_latency(latency);
    check_counters("workload");
    $display("FIGURE round_cycles %0d", round_cycles);
    $display("FIGURE estimate_latency_cycles %0d", latency);
  endtask

  // ---------------------------------------------------------------------------
  // Each reset alone, and port resets in every buffer state
  // ---------------------------------------------------------------------------

  task automatic run_resets();
    int  taken_window;
    int  held_window;
    int  filling_window;
    int  id;

    check_identity();

    // Port 3 detects at the higher threshold, where an energy left over from before its
    // reset would change the flags
    ring_write(8'h07, 16'(threshold_value[1]));

    // Port 1 takes its window at slot 16 and port 2 holds its own until slot 32
    plan_at(1, credit_from(1) + cycles(16), pick_dataset(KIND_BURSTS, 0), 0, taken_window);
    plan_at(2, credit_from(2) + cycles(16), pick_dataset(KIND_BURSTS, 1), 0, held_window);

    // Port 0 reset while its credit is unused, then a window with the new credit
    wait_until(slot_time(0, 3));
    port_reset(0);
    plan_at(0, credit_from(0) + cycles(16), pick_dataset(KIND_BURSTS, 2), 0, id);
    count_only(id);

    // Port 3 reset while its window is filling, then a window with the new credit
    plan_at(3, now() + cycles(PLAN_LEAD + 200), pick_dataset(KIND_BURSTS, 3), 1, filling_window);
    wait_until(window_open_high[filling_window] + cycles(60));
    port_reset(3);
    if (window_outcome[filling_window] != OUTCOME_NEVER) begin
      fail("bench: the filling window was not marked as dropped");
    end
    plan_at(3, credit_from(3) + cycles(16), pick_dataset(KIND_BURSTS, 4), 1, id);
    wait_until(window_done_high[id]);

    // Port 2 reset while its window is held, then a window that finds no credit
    wait_until(slot_time(0, 10));
    port_reset(2);
    plan_at(2, alive_time[2] + cycles(GRANT_MARGIN + 16), pick_dataset(KIND_BURSTS, 5), 0, id);
    if (window_outcome[id] != OUTCOME_NO_CREDIT) begin
      fail("bench: port 2 window after its reset should find no credit");
    end

    // Ring reset alone in mid-traffic, then a read in the first cycle it can take
    ring_reset();
    counter_base_time = ring_release_time;
    ring_expect(8'h00, 16'hB3A1, "identity after ring reset");
    check_identity();

    // Port 1 reset while its buffer is taken, then a window that finds no credit
    wait_until(slot_time(0, 20));
    port_reset(1);
    if (window_outcome[taken_window] != OUTCOME_SERVE) begin
      fail("bench: the taken window was not kept");
    end
    plan_at(1, alive_time[1] + cycles(GRANT_MARGIN + 16), pick_dataset(KIND_BURSTS, 6), 0, id);
    if (window_outcome[id] != OUTCOME_NO_CREDIT) begin
      fail("bench: port 1 window after its reset should find no credit");
    end

    wait_bursts(1);
    check_windows("resets");
    check_counters("resets");
  endtask

  // ---------------------------------------------------------------------------
  // Core reset in every cycle of a window transfer
  // ---------------------------------------------------------------------------

  task automatic run_transfer();
    localparam int SPAN = 200;
    int  id;
    int  iterations;
    real hit;

    check_identity();
    iterations = (SPAN + PORTS - 1) / PORTS;
    for (int k = 0; k <= iterations; k++) begin
      int order [PORTS];
      int offset [PORTS];

      // Every port sees each offset of the sweep once in four iterations
      for (int p = 0; p < PORTS; p++) begin
        offset[p] = PORTS * k + ((p + k) % PORTS);
      end
      hit = 0.0;
      for (int p = 0; p < PORTS; p++) begin
        if (credit_from(p) + cycles(SPAN + 16) > hit) begin
          hit = credit_from(p) + cycles(SPAN + 16);
        end
      end

      // Entries go out in order of opening time
      for (int p = 0; p < PORTS; p++) begin
        order[p] = p;
      end
      for (int i = 0; i < PORTS; i++) begin
        for (int j = i + 1; j < PORTS; j++) begin
          if (offset[order[j]] > offset[order[i]]) begin
            int swap;
            swap = order[i];
            order[i] = order[j];
            order[j] = swap;
          end
        end
      end
      for (int i = 0; i < PORTS; i++) begin
        int p;
        p = order[i];
        id = plan_window(p, PLAN_LEAD + int'((hit - cycles(offset[p]) - now() - port_period(p) * PLAN_LEAD)
                                             / port_period(p)),
                         pick_dataset(KIND_NORMAL, k + p), 0);
        if (window_outcome[id] != OUTCOME_SERVE) begin
          fail($sformatf("bench: transfer window %0d has no sure credit", id));
        end
      end
      if (k == iterations) begin
        break;
      end
      wait_until(hit);
      core_reset();
    end

    // Credit came back after every core reset, and no entry was discarded
    wait_cycles(800);
    check_counters("core resets");

    // All resets together from the state the sweep left, then one window a port, judged by
    // the counters and a ring read in the first cycle the ring domain takes
    wait_until(window_open_high[id] + cycles(40));
    all_resets();
    counter_base_time = ring_release_time;
    check_identity();
    for (int p = 0; p < PORTS; p++) begin
      plan_at(p, credit_from(p) + cycles(16), pick_dataset(KIND_BURSTS, p + 3), 0, id);
      count_only(id);
    end
    wait_until(window_done_high[id] + cycles(EVENT_MARGIN));
    check_counters("all resets");
    scan_start();
  endtask

  // In scan mode every domain runs on clk_scan, the port domains included, so
  // sched_ready rises only once each port has left reset on its scan clock
  task automatic scan_start();
    real released;
    real ready_time;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      rst_port_n[p] = 1'b0;
    end
    #(RING_RESET_NS);
    scan_mode = 1'b1;
    #(2.0 * scan_period);
    rst_ring_n = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      rst_port_n[p] = 1'b1;
    end
    rst_core_n = 1'b1;
    released = now();
    ready_time = -1.0;
    while (now() < released + 60.0 * scan_period) begin
      @(posedge clk_core);
      if (ready_time < 0.0 && sched_ready === 1'b1) begin
        ready_time = now();
      end
    end
    if (ready_time < 0.0) begin
      fail("scan mode: sched_ready stays low, a port domain has no clock");
    end else if (ready_time < released + 10.0 * scan_period) begin
      fail($sformatf("scan mode: sched_ready rose %0.1f ns after the release, before the port domains on clk_scan",
                     ready_time - released));
    end
    if (est_valid !== 1'b0) begin
      fail("scan mode: est_valid is high with no round finished");
    end
  endtask

  // Every reset asserted in one instant, each held for its minimum length
  task automatic all_resets();
    real asserted;
    #($urandom_range(0, 700) / 1000.0);
    asserted = now();
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      rst_port_n[p] = 1'b0;
    end
    for (int p = 0; p < PORTS; p++) begin
      windows_after_port_reset(p, asserted);
      events_after_reset(p, asserted);
    end
    events_after_reset(RESET_KIND_CORE, asserted);
    close_epoch(asserted);
    #(CORE_RESET_NS);
    rst_core_n = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      rst_port_n[p] = 1'b1;
    end
    core_release_time = now();
    for (int p = 0; p < PORTS; p++) begin
      port_reset_alone[p] = 1'b0;
      port_release_time[p] = now();
      alive_time[p] = now() + port_period(p) * (PORT_RELEASE_CYCLES + 1) + cycles(ALIVE_CYCLES);
      note_reset(p, asserted, now());
    end
    note_reset(RESET_KIND_CORE, asserted, now());
    start_epoch();
    #(RING_RESET_NS - CORE_RESET_NS);
    rst_ring_n = 1'b1;
    ring_release_time = now();
    floors_to_default();
    note_reset(RESET_KIND_RING, asserted, now());
  endtask

  // ---------------------------------------------------------------------------
  // Schedule stream
  // ---------------------------------------------------------------------------

  task automatic run_schedule();
    int id;
    int first;
    int follower;
    int stalls;
    int ahead;
    int head;

    check_identity();

    // Port 3 written three times and port 2 twice, then a ring reset alone: every port
    // returns to the default, whatever the number of writes. Port 3 loads it when
    // ring_alive rises, and port 2 again after its own reset. A floor of 0 left in
    // either partition would clear every flag of its later windows.
    ring_write(8'h07, 16'(threshold_value[1]));
    ring_write(8'h07, 16'(threshold_value[1]));
    ring_write(8'h0F, 16'h0000);
    ring_write(8'h06, 16'(threshold_value[1]));
    ring_write(8'h0E, 16'h0000);
    ring_expect(8'h0E, 16'h0000, "floor written");
    ring_reset();
    counter_base_time = ring_release_time;
    check_identity();
    port_reset(2);

    // Threshold change on port 1
    ring_write(8'h05, 16'(threshold_value[1]));
    ring_expect(8'h05, 16'(threshold_value[1]), "threshold written");

    // Seven entries for port 1 fill its path, so the entry for port 2 waits behind them
    plan_at(1, credit_from(1) + cycles(16), pick_dataset(KIND_THRESHOLD, 0), 1, first);
    for (int i = 1; i < 7; i++) begin
      id = plan_window(1, PLAN_LEAD + 180 * i, pick_dataset(KIND_NORMAL, i), 0);
      if (window_outcome[id] != OUTCOME_NO_CREDIT) begin
        fail("bench: queued port 1 entries should find no credit");
      end
    end
    follower = plan_window(2, PLAN_LEAD + 180 * 7 + 200, pick_dataset(KIND_THRESHOLD, 1), 0);
    stalls = sched_stall_cycles;
    wait_until(window_open_low[first] - cycles(20));
    if (sched_stall_cycles - stalls < 100) begin
      fail($sformatf("schedule stream stalled %0d cycles for a full port, expected head of line",
                     sched_stall_cycles - stalls));
    end

    // Late entries on port 2, on both sides of the late limit
    wait_until(window_open_high[follower] + cycles(40));
    id = plan_late(2, 100);
    id = plan_raw(2, sample_count[2] - 32'h7FFF_FFFF + 400, OUTCOME_LATE);
    id = plan_raw(2, sample_count[2] + 32'h8000_0000 + 2000, OUTCOME_LATE);

    // An early entry on port 3, and a second entry with its start, which is late
    ahead = plan_window(3, 2400, pick_dataset(KIND_THRESHOLD, 2), 0);
    id = plan_raw(3, window_start[ahead], OUTCOME_LATE);
    event_low[event_count - 1] = window_open_low[ahead];
    event_high[event_count - 1] = window_open_high[ahead] + cycles(400);

    // Entries for port 0 in reset are discarded and stall no other port
    #(1.3);
    rst_port_n[0] = 1'b0;
    windows_after_port_reset(0, now());
    events_after_reset(0, now());
    wait_cycles(12);
    for (int i = 0; i < 3; i++) begin
      id = plan_raw(0, 32'(1000 * i), OUTCOME_NEVER);
      add_event(0, EVENT_DISCARD, now(), now() + cycles(200), 1'b1);
    end
    id = plan_late(2, 50);
    wait_cycles(60);
    rst_port_n[0] = 1'b1;
    port_reset_alone[0] = 1'b1;
    port_release_time[0] = now();
    alive_time[0] = now() + port_period(0) * (PORT_RELEASE_CYCLES + 1) + cycles(ALIVE_CYCLES);
    note_reset(0, now() - cycles(72), now());

    // An entry exactly 2^31 behind waits and holds the next one, until a port reset clears both
    wait_until(credit_from(0));
    id = plan_raw(0, sample_count[0] - 32'h8000_0000, OUTCOME_WAIT);
    id = plan_window(0, PLAN_LEAD, pick_dataset(KIND_NORMAL, 9), 0);
    window_outcome[id] = OUTCOME_WAIT;
    wait_cycles(PLAN_LEAD + WINDOW_SAMPLES + 200);
    port_reset(0);

    // Four late entries wait behind a window on port 0 and are dropped back to back when
    // it opens, then three entries open while it is open and find no credit
    plan_at(0, credit_from(0) + cycles(16), pick_dataset(KIND_NORMAL, 10), 0, head);
    count_only(head);
    for (int i = 0; i < 4; i++) begin
      id = plan_raw(0, window_start[head] - 40 - i, OUTCOME_LATE);
      event_low[event_count - 1] = window_open_low[head];
      event_high[event_count - 1] = window_open_high[head] + cycles(400);
    end
    wait_until(window_open_high[head] + cycles(8));
    for (int i = 1; i <= 3; i++) begin
      id = plan_window(0, 30 * i, pick_dataset(KIND_NORMAL, i), 0);
      if (window_outcome[id] != OUTCOME_NO_CREDIT) begin
        fail("bench: entries during the port 0 window should find no credit");
      end
    end

    wait_bursts(1);
    check_windows("schedule");
    wait_cycles(400);
    check_counters("schedule");
    late_burst();
  endtask

  // Late entries for every port in turn, faster than the toggles can leave, so each
  // pending count stops at its limit of 255. From the first late drop a toggle leaves
  // every 32 port cycles, so a port counts 255 plus those sent while entries arrive.
  task automatic late_burst();
    localparam int ENTRIES = 400;
    localparam int SLACK   = 24;
    logic [15:0] count_before [PORTS];
    logic [15:0] count_after;

    for (int p = 0; p < PORTS; p++) begin
      ring_read(8'(8'h18 + p), count_before[p]);
      burst_accepted[p] = 0;
    end
    burst_watch = 1'b1;
    for (int i = 0; i < ENTRIES; i++) begin
      for (int p = 0; p < PORTS; p++) begin
        send_entry(schedule_entry(sample_count[p] - 32'd1000 - 32'(i), 16'(i), 2'(p)));
      end
    end
    while (sched_queue.size() > 0) begin
      @(posedge clk_core);
    end
    burst_watch = 1'b0;
    wait_cycles(64);
    wait_until(now() + port_period(0) * 32.0 * 260.0 + cycles(EVENT_MARGIN));

    for (int p = 0; p < PORTS; p++) begin
      real span;
      int  sent_low;
      int  sent_high;
      int  count;
      span = burst_last_accept[p] - burst_first_accept[p];
      sent_low = $rtoi((span - cycles(SLACK)) / (32.0 * port_period(p)));
      sent_high = $rtoi((span + cycles(SLACK)) / (32.0 * port_period(p))) + 2;
      ring_read(8'(8'h18 + p), count_after);
      count = int'(16'(count_after - count_before[p]));
      if (burst_accepted[p] != ENTRIES || 255 + sent_high >= ENTRIES) begin
        fail($sformatf("bench: late burst on port %0d took %0d entries and cannot reach the pending limit",
                       p, burst_accepted[p]));
      end else if (count < 254 + sent_low || count > 255 + sent_high) begin
        fail($sformatf("late burst on port %0d counted %0d late entries of %0d, expected %0d to %0d",
                       p, count, ENTRIES, 254 + sent_low, 255 + sent_high));
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Credit, rounds and a held estimate stream
  // ---------------------------------------------------------------------------

  task automatic run_credit();
    int  id;
    real release_hold;

    check_identity();
    for (int p = 2; p < PORTS; p++) begin
      valid_percent[p] = 90;
    end
    ring_write(8'h06, 16'(threshold_value[1]));

    // Hold est_ready in burst 0 past the end of round 1, so the banks must wait
    fork
      begin
        wait_until(slot_time(1, 0));
        while (!(est_valid && word_index >= 10)) begin
          @(posedge clk_core);
        end
        hold_ready = 1'b1;
        wait_until(slot_time(2, 0) + cycles(700));
        round_timing_fixed = 1'b0;
        release_hold = now();
        hold_ready = 1'b0;
      end
    join_none

    // Round 0: port 0 completes inside its own slots and waits a round, port 1 just
    // before its first slot, port 2 inside its slots, port 3 at its first slot (either
    // round). Each is followed by a window that finds no credit.
    plan_at(0, credit_from(0) + cycles(16), pick_dataset(KIND_EARLY, 1), 0, id);
    plan_at(0, now() + cycles(PLAN_LEAD + 400), pick_dataset(KIND_NORMAL, 1), 0, id);
    plan_done_by(1, slot_time(0, 16) - cycles(EPOCH_MARGIN + 8), pick_dataset(KIND_OFFSET, 0), 0, id);
    plan_at(1, now() + cycles(PLAN_LEAD + 400), pick_dataset(KIND_NORMAL, 2), 0, id);
    plan_done_by(2, slot_time(0, 32) + cycles(2000), pick_dataset(KIND_EARLY, 0), 1, id);
    plan_at(2, now() + cycles(PLAN_LEAD + 400), pick_dataset(KIND_NORMAL, 3), 1, id);
    plan_done_by(3, slot_time(0, 48) + cycles(100), pick_dataset(KIND_EARLY, 1), 0, id);
    if (window_round_low[id] != 0 || window_round_high[id] != 1) begin
      fail("bench: port 3 window does not straddle its first slot");
    end

    // Round 1: ports 1 and 3 again once their buffers are free, port 0 inside the hold
    plan_at(1, credit_from(1) + cycles(16), pick_dataset(KIND_OFFSET, 1), 0, id);
    plan_at(0, credit_from(0) + cycles(16), pick_dataset(KIND_OFFSET, 2), 0, id);
    count_only(id);
    if (credit_from(3) < slot_time(1, 48) - cycles(1200)) begin
      plan_at(3, credit_from(3) + cycles(16), pick_dataset(KIND_NORMAL, 4), 0, id);
    end

    wait_bursts(2);
    if (burst_start[1] < release_hold || burst_start[1] > release_hold + cycles(64 + 40)) begin
      fail($sformatf("burst 1 started %0.1f cycles after the held stream was released",
                     (burst_start[1] - release_hold) / core_period));
    end
    check_windows("credit");
    check_counters("credit");
  endtask

  // ---------------------------------------------------------------------------
  // Detection settings over the ring
  // ---------------------------------------------------------------------------

  // The load of a threshold or floor written while a window is open waits for its
  // trailer, so the write is started once the window is sure to be open
  task automatic write_during(int id, logic [7:0] address, logic [15:0] value);
    wait_until(window_open_high[id]);
    ring_write(address, value);
    if (now() > window_last_low[id]) begin
      fail($sformatf("bench: write to %02x ended after window %0d closed", address, id));
    end
  endtask

  // The ring node changes cfg_data at the third ring edge of a write and toggles
  // cfg_load one edge later. A window whose first sample is driven 2 ns after the
  // data change opens before the toggle arrives, so it must keep the old value.
  task automatic write_at_open(int port, int dataset, int threshold, logic [7:0] address,
                               logic [15:0] value, output int id);
    real data_change;
    int  lead;
    @(posedge clk_ring);
    data_change = now() + 3.0 * ring_period;
    @(posedge (rate_sel[port] ? clk_ph[port] : clk_pf[port]));
    lead = $rtoi((data_change + 2.0 - now()) / port_period(port));
    id = plan_window(port, lead, dataset, threshold);
    ring_write(address, value);
  endtask

  // A window planned while its port holds no credit, for the counters
  function automatic void plan_without_credit(int port, int dataset);
    int id;
    id = plan_window(port, PLAN_LEAD + 60, dataset, 0);
    if (window_outcome[id] != OUTCOME_NO_CREDIT) begin
      fail($sformatf("bench: detection window %0d on port %0d should find no credit", id, port));
    end
  endfunction

  task automatic run_detection();
    logic [7:0] floor_value [PORTS];
    int         floor_equal;
    int         floor_over;
    int         zero_window;
    int         id;

    check_identity();

    // The floor pair shares its samples, whose symbol power lies on the lower floor
    floor_equal = pick_floor(8'd100);
    floor_over = pick_floor(8'd101);
    if (case_samples[floor_equal * DATASET_WORDS + 40] !== case_samples[floor_over * DATASET_WORDS + 40]) begin
      fail("bench: the floor datasets do not share their samples");
    end

    // Floor registers keep bits 7:0 of the data frame. Port 0 gets a floor of 0,
    // under which no sample forms a guard, and port 3 is written twice.
    floor_value[0] = 8'h00;
    floor_value[1] = FLOOR_DEFAULT[7:0];
    floor_value[2] = dataset_floor(floor_equal);
    floor_value[3] = 8'h33;
    for (int p = 0; p < PORTS; p++) begin
      ring_write(8'(8'h0C + p), {8'(8'hA5 + 8'(17 * p)), floor_value[p]});
    end
    for (int p = 0; p < PORTS; p++) begin
      ring_expect(8'(8'h0C + p), {8'h00, floor_value[p]}, "floor written");
      ring_expect(8'(8'h04 + p), 16'(default_threshold), "threshold beside a floor write");
    end
    ring_write(8'h0F, {8'hC3, FLOOR_DEFAULT[7:0]});
    ring_expect(8'h0F, FLOOR_DEFAULT, "floor written again");

    // Port 3 leaves reset with its stream held, so its window opens at count 0
    hold_valid[3] = 1'b1;
    port_reset(3);
    wait_until(credit_from(3));
    zero_window = plan_window(3, 0, pick_dataset(KIND_ZERO, 0), 0, cycles(24) + port_period(3) * 24);
    wait_until(window_open_low[zero_window]);
    hold_valid[3] = 1'b0;

    // Port 1 changes its threshold and port 2 its floor while a window is open, and
    // each window keeps the old value
    plan_at(1, now() + cycles(PLAN_LEAD), pick_dataset(KIND_THRESHOLD, 0), 0, id);
    write_during(id, 8'h05, 16'(threshold_value[1]));
    plan_without_credit(1, pick_dataset(KIND_NORMAL, 2));
    plan_at(2, now() + cycles(PLAN_LEAD), floor_equal, 0, id);
    write_during(id, 8'h0E, 16'(dataset_floor(floor_over)));
    plan_without_credit(2, floor_over);
    ring_expect(8'h05, 16'(threshold_value[1]), "threshold written in a window");
    ring_expect(8'h0E, 16'(dataset_floor(floor_over)), "floor written in a window");

    // Port 0 changes its floor as its window opens, so the window keeps the floor of 0
    wait_until(window_done_high[zero_window]);
    plan_without_credit(3, pick_dataset(KIND_NORMAL, 3));
    write_at_open(0, pick_floor(8'h00), 0, 8'h0C, FLOOR_DEFAULT, id);
    plan_without_credit(0, pick_dataset(KIND_NORMAL, 4));

    // The next windows see the new values, except on port 3, whose threshold
    // changes as its window opens
    plan_at(1, credit_from(1) + cycles(16), pick_dataset(KIND_THRESHOLD, 1), 1, id);
    plan_at(2, credit_from(2) + cycles(16), floor_over, 0, id);
    wait_until(credit_from(3));
    write_at_open(3, pick_dataset(KIND_THRESHOLD, 2), 0, 8'h07, 16'(threshold_value[1]), id);

    wait_bursts(2);
    check_windows("detection");
    check_counters("detection");
  endtask

  // ---------------------------------------------------------------------------
  // Step and forgetting shift
  // ---------------------------------------------------------------------------

  // Bits outside each field are written as ones and must read back as zero
  task automatic write_setting(int setting);
    logic [7:0] step;
    logic [2:0] shift;
    step = 8'(case_index[INDEX_SETTINGS + setting] >> 8);
    shift = 3'(case_index[INDEX_SETTINGS + setting]);
    ring_write(8'h08, {8'hFF, step});
    ring_write(8'h09, {13'h1FFF, shift});
    ring_expect(8'h08, {8'h00, step}, "step written");
    ring_expect(8'h09, {13'h0000, shift}, "forgetting written");
  endtask

  // A setting may change only in slots that read no buffer, so each write falls
  // in the slots of an idle port and must end before the next port's slots
  task automatic setting_between(int round, int idle_port, int setting);
    wait_until(slot_time(round, 16 * idle_port) + cycles(EPOCH_MARGIN));
    write_setting(setting);
    if (now() > slot_time(round, 16 * idle_port + 16) - cycles(EPOCH_MARGIN)) begin
      fail($sformatf("bench: setting %0d written after the slots of port %0d", setting, idle_port));
    end
  endtask

  task automatic settings_window(int round, int port, int choice, int setting);
    int id;
    plan_done_by(port, slot_time(round, 16 * port) - cycles(EPOCH_MARGIN + 8),
                 pick_dataset(KIND_BURSTS, choice), 0, id);
    window_setting[id] = setting;
    if (window_outcome[id] != OUTCOME_SERVE || window_round_low[id] != round || window_round_high[id] != round) begin
      fail($sformatf("bench: settings window %0d of port %0d is not sure to be served in round %0d", id, port, round));
    end
  endtask

  // Round 0 serves port 1 under setting 0 and port 3 under setting 1, round 1
  // port 0 under setting 1 and port 2 under setting 2
  task automatic run_settings();
    check_identity();

    setting_between(0, 0, 0);
    settings_window(0, 1, 0, 0);
    setting_between(0, 2, 1);
    settings_window(0, 3, 1, 1);
    settings_window(1, 0, 2, 1);
    setting_between(1, 1, 2);
    settings_window(1, 2, 3, 2);
    wait_bursts(2);
    check_windows("settings");
    check_counters("settings");

    // A ring reset returns both registers to their defaults
    ring_reset();
    ring_expect(8'h08, 16'(default_mu0), "step after a ring reset");
    ring_expect(8'h09, 16'(default_lambda_shift), "forgetting after a ring reset");
  endtask

  // Every estimate word carries its own subcarrier index, so a short file shows
  function automatic bit case_files_loaded();
    if (case_index[INDEX_CORR_LEN] < 6 || case_index[INDEX_CORR_LEN] > 18 || case_index[INDEX_DATASETS] !== DATASETS
        || case_index[INDEX_THRESHOLDS] !== THRESHOLDS || case_index[INDEX_THRESHOLD] !== default_threshold) begin
      return 1'b0;
    end
    for (int w = 0; w < DATASETS * THRESHOLDS * SUBCARRIERS; w++) begin
      if (case_estimates[w][EST_INDEX_LSB +: 6] !== 6'(w % SUBCARRIERS) || case_estimates[w][EST_FRESH] !== 1'b1) begin
        return 1'b0;
      end
    end
    for (int w = 0; w < SETTINGS * DATASETS * SUBCARRIERS; w++) begin
      if (case_settings[w][EST_INDEX_LSB +: 6] !== 6'(w % SUBCARRIERS) || case_settings[w][EST_FRESH] !== 1'b1) begin
        return 1'b0;
      end
    end
    return case_samples[DATASETS * DATASET_WORDS - 1] != '0 && case_samples[0] != '0
           && case_expect[0] != '0 && case_expect[DATASETS - 1] != '0;
  endfunction

  initial begin : main
    wait (configured);
    #(0.001);
    $display("run %s, seed %0d, clk_core %0.3f ns", test_name, seed, core_period);
    if (!case_files_loaded()) begin
      fail("case files are missing or do not match the bench");
    end
    power_on();
    case (test_name)
      "workload": run_workload();
      "resets":   run_resets();
      "transfer": run_transfer();
      "schedule": run_schedule();
      "credit":   run_credit();
      "detection": run_detection();
      "settings": run_settings();
      default:    fail($sformatf("unknown run %s", test_name));
    endcase
    $display("%0d estimate words checked (%0d fresh, %0d stale), %0d bus words, %0d entries",
             word_checks, fresh_words, stale_words, bus_checks, sched_accepted);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
