// =============================================================================
// crossings_unit_tb.sv : port clock, reset and crossing units
// =============================================================================

`timescale 1ps/1fs

module crossings_unit_tb #(
  parameter int CORR_LEN = 6
);

  // ---------------------------------------------------------------------------
  // Clocks and controls
  // ---------------------------------------------------------------------------

  // clk_pf runs 1% faster than clk_core, the worst case for the window FIFO
  localparam real PF_HALF   = 351.0;
  localparam real PH_HALF   = 471.5;
  localparam real CORE_HALF = 354.5;
  localparam real SCAN_HALF = 4000.0;
  localparam real RING_HALF = 5000.0;

  logic clk_pf = 1'b0;
  logic clk_ph = 1'b0;
  logic clk_core = 1'b0;
  logic clk_scan = 1'b0;
  logic clk_ring = 1'b0;
  logic scan_mode = 1'b0;
  logic rate_sel = 1'b0;
  logic rst_port_n = 1'b1;
  logic rst_core_n = 1'b1;
  logic overflow_run = 1'b0;

  int unsigned seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    overflow_run = $test$plusargs("overflow");
    void'($urandom(seed));
  end

  initial begin
    #($urandom_range(700));
    forever #(PF_HALF) clk_pf = ~clk_pf;
  end

  initial begin
    #($urandom_range(940));
    forever #(PH_HALF) clk_ph = ~clk_ph;
  end

  initial begin
    #($urandom_range(700));
    forever #(CORE_HALF) clk_core = ~clk_core;
  end

  initial begin
    #($urandom_range(7000));
    forever #(SCAN_HALF) clk_scan = ~clk_scan;
  end

  initial begin
    #($urandom_range(9000));
    forever #(RING_HALF) clk_ring = ~clk_ring;
  end

  // ---------------------------------------------------------------------------
  // Units under test, connected as in the partition
  // ---------------------------------------------------------------------------

  logic         clk_port;
  logic         rst_n_port;
  logic         rst_n_core;
  logic         win_alive;
  logic         write_enable = 1'b0;
  logic [513:0] write_word = '0;
  logic         read_valid;
  logic [513:0] read_word;
  logic         sched_valid = 1'b0;
  logic [63:0]  sched_data = '0;
  logic         sched_ready;
  logic         entry_valid;
  logic [63:0]  entry_data;
  logic         entry_pop = 1'b0;
  logic         win_grant = 1'b0;
  logic         grant;
  // Threshold default of the partition, CORR_LEN / 8 in unsigned 4.4
  localparam logic [7:0] THRESHOLD_DEFAULT = 8'(2 * CORR_LEN);

  logic [15:0]  cfg_data = 16'(THRESHOLD_DEFAULT);
  logic         cfg_load = 1'b0;
  logic         ring_alive = 1'b0;
  logic [7:0]   threshold;
  logic [7:0]   floor;
  logic         window_busy = 1'b0;
  logic [2:0]   event_pulse = '0;
  logic [2:0]   stat_event;

  port_clock_mux u_mux (
    .clk_pf     (clk_pf),
    .clk_ph     (clk_ph),
    .clk_scan   (clk_scan),
    .scan_mode  (scan_mode),
    .rate_sel   (rate_sel),
    .rst_port_n (rst_port_n),
    .clk_out    (clk_port)
  );

  partition_reset u_reset (
    .clk_port   (clk_port),
    .clk_core   (clk_core),
    .rst_port_n (rst_port_n),
    .rst_core_n (rst_core_n),
    .rst_n_port (rst_n_port),
    .rst_n_core (rst_n_core),
    .win_alive  (win_alive)
  );

  window_fifo u_window (
    .write_clk    (clk_port),
    .write_rst_n  (rst_n_port),
    .write_enable (write_enable),
    .write_word   (write_word),
    .read_clk     (clk_core),
    .read_rst_n   (rst_n_core),
    .read_valid   (read_valid),
    .read_word    (read_word),
    .test_enable  (1'b0)
  );

  schedule_fifo u_schedule (
    .write_clk   (clk_core),
    .write_rst_n (rst_n_core),
    .write_valid (sched_valid),
    .write_data  (sched_data),
    .write_ready (sched_ready),
    .read_clk    (clk_port),
    .read_rst_n  (rst_n_port),
    .read_valid  (entry_valid),
    .read_data   (entry_data),
    .read_pop    (entry_pop)
  );

  grant_receiver u_grant (
    .clk       (clk_port),
    .rst_n     (rst_n_port),
    .win_grant (win_grant),
    .grant     (grant)
  );

  port_config #(
    .THRESHOLD_DEFAULT (THRESHOLD_DEFAULT)
  ) u_config (
    .clk         (clk_port),
    .rst_n       (rst_n_port),
    .cfg_data    (cfg_data),
    .cfg_load    (cfg_load),
    .ring_alive  (ring_alive),
    .window_busy (window_busy),
    .threshold   (threshold),
    .floor       (floor),
    .event_pulse (event_pulse),
    .stat_event  (stat_event)
  );

  // ---------------------------------------------------------------------------
  // Results
  // ---------------------------------------------------------------------------

  int passed = 0;
  int failed = 0;
  bit judging = 1'b0;

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("MISS %s at %0t ps", name, $time);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Port clock pulse widths
  // ---------------------------------------------------------------------------

  // Every high or low phase of clk_port must last at least the shortest
  // source phase (351 ps).
  realtime last_port_edge = 0;
  realtime shortest_pulse = 1.0e9;
  int      short_pulses = 0;
  int      unknown_port_clock = 0;
  bit      watch_pulses = 1'b0;

  always @(clk_port) begin
    if (watch_pulses) begin
      if ($isunknown(clk_port)) begin
        unknown_port_clock++;
      end else if (last_port_edge > 0) begin
        if ($realtime - last_port_edge < shortest_pulse) begin
          shortest_pulse = $realtime - last_port_edge;
        end
        if ($realtime - last_port_edge < PF_HALF - 0.5) begin
          short_pulses++;
          $display("short port clock phase of %0.1f ps at %0t ps", $realtime - last_port_edge, $time);
        end
      end
    end
    last_port_edge = $realtime;
  end

  // ---------------------------------------------------------------------------
  // Window FIFO traffic
  // ---------------------------------------------------------------------------

  logic [513:0] window_expected [$];
  bit           window_flush = 1'b0;
  int           window_words_read = 0;
  int           window_stale_words = 0;
  int           window_mismatches = 0;
  int           window_occupancy_max = 0;

  function automatic logic [513:0] window_word_value(input int burst, input int index);
    logic [511:0] data;
    for (int lane = 0; lane < 16; lane++) begin
      data[32*lane +: 32] = $urandom();
    end
    data[31:0] = burst;
    data[63:32] = index;
    return {index == 128, index == 0, data};
  endfunction

  // Write one window of 128 samples and a trailer, with valid_percent of the
  // port cycles carrying a word.
  task automatic send_window(input int burst, input int valid_percent, input int words);
    int           index = 0;
    logic [513:0] word;
    while (index < words) begin
      @(posedge clk_port);
      #10;
      if (!rst_n_port) begin
        write_enable = 1'b0;
        return;
      end
      if ($urandom_range(99) < valid_percent) begin
        word = window_word_value(burst, index);
        write_word = word;
        write_enable = 1'b1;
        window_expected.push_back(word);
        index++;
      end else begin
        write_enable = 1'b0;
      end
    end
    @(posedge clk_port);
    #10;
    write_enable = 1'b0;
  endtask

  // From the second clk_core edge of a reset on, nothing may be read until a
  // new window is written.
  bit flush_armed = 1'b0;

  always @(posedge clk_core) begin
    if (window_flush) begin
      window_expected.delete();
      if (flush_armed && read_valid) begin
        window_stale_words++;
      end
      if (!rst_n_core) begin
        flush_armed = 1'b1;
      end
    end else if (judging && read_valid) begin
      flush_armed = 1'b0;
      window_words_read++;
      if (window_expected.size() == 0) begin
        window_stale_words++;
      end else begin
        if (read_word !== window_expected[0]) begin
          if (window_mismatches < 3) begin
            $display("window word %0d of burst %0d read as word %0d of burst %0d", window_expected[0][63:32],
                     window_expected[0][31:0], read_word[63:32], read_word[31:0]);
          end
          window_mismatches++;
        end
        void'(window_expected.pop_front());
      end
    end
  end

  // Occupancy from the true pointers of both sides
  always @(posedge clk_port or posedge clk_core) begin
    if (judging && rst_n_port && rst_n_core && u_window.read_active) begin
      if (int'(4'(u_window.write_binary - u_window.read_binary)) > window_occupancy_max) begin
        window_occupancy_max = int'(4'(u_window.write_binary - u_window.read_binary));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Schedule FIFO traffic
  // ---------------------------------------------------------------------------

  logic [63:0] entry_expected [$];
  bit          schedule_run = 1'b0;
  bit          schedule_flush = 1'b0;
  int          entries_sent = 0;
  int          entries_taken = 0;
  int          entry_mismatches = 0;
  int          entries_stale = 0;
  int          ready_in_reset = 0;
  logic        core_reset_seen = 1'b0;
  logic [3:0]  port_reset_history = '0;

  // write_ready is a register, so it falls at the first clk_core edge in a
  // reset. It must stay low while the port side is in reset, allowing three
  // clk_core edges for that to be seen.
  always @(posedge clk_core) begin
    if (judging && !rst_n_core && core_reset_seen && sched_ready) begin
      ready_in_reset++;
    end
    if (judging && (&port_reset_history) && sched_ready) begin
      ready_in_reset++;
    end
    core_reset_seen <= !rst_n_core;
    port_reset_history <= {port_reset_history[2:0], !rst_n_port};
    if (schedule_flush) begin
      sched_valid <= 1'b0;
      entry_expected.delete();
    end else begin
      if (sched_valid && sched_ready) begin
        entry_expected.push_back(sched_data);
        entries_sent++;
        sched_data <= {$urandom(), $urandom()};
        sched_valid <= schedule_run && ($urandom_range(3) != 0);
      end else if (!sched_valid) begin
        sched_data <= {$urandom(), $urandom()};
        sched_valid <= schedule_run && ($urandom_range(3) != 0);
      end
    end
  end

  always @(posedge clk_port) begin
    if (entry_pop && entry_valid) begin
      if (schedule_flush || entry_expected.size() == 0) begin
        entries_stale++;
      end else begin
        if (entry_data !== entry_expected[0]) begin
          entry_mismatches++;
        end
        void'(entry_expected.pop_front());
        entries_taken++;
      end
    end
    entry_pop <= ($urandom_range(2) == 0);
  end

  // ---------------------------------------------------------------------------
  // Grant toggles
  // ---------------------------------------------------------------------------

  bit grant_run = 1'b0;
  int grant_toggles = 0;
  int grant_pulses = 0;
  int grant_wait = 0;

  always @(posedge clk_core) begin
    if (grant_run && win_alive) begin
      if (grant_wait == 0) begin
        win_grant <= ~win_grant;
        grant_toggles++;
        grant_wait = $urandom_range(20, 2);
      end else begin
        grant_wait--;
      end
    end
  end

  // A grant at an edge where the port domain is still in reset reaches no
  // one, because the capture controller resets at that edge.
  always @(posedge clk_port) begin
    if (judging && rst_n_port && grant) begin
      if (!grant_run) begin
        $display("grant pulse outside the grant test at %0t ps", $time);
      end
      grant_pulses++;
    end
  end

  // ---------------------------------------------------------------------------
  // Ring side of the configuration
  // ---------------------------------------------------------------------------

  // The receiver takes stat_event through three stages and win_alive through
  // two, and follows the level until win_alive has been seen high for two
  // ring cycles.
  logic [2:0] event_stage [3];
  logic [2:0] event_seen;
  logic [1:0] alive_stage;
  logic [1:0] alive_history;
  int         ring_counts [3];

  initial begin
    foreach (ring_counts[kind]) begin
      ring_counts[kind] = 0;
    end
  end

  always @(posedge clk_ring) begin
    event_stage[0] <= stat_event;
    event_stage[1] <= event_stage[0];
    event_stage[2] <= event_stage[1];
    alive_stage <= {alive_stage[0], win_alive};
    alive_history <= {alive_history[0], alive_stage[1]};
    if (judging && alive_stage[1] && (&alive_history)) begin
      for (int kind = 0; kind < 3; kind++) begin
        if (event_stage[2][kind] !== event_seen[kind]) begin
          ring_counts[kind]++;
        end
      end
    end
    event_seen <= event_stage[2];
  end

  task automatic ring_write(input logic [15:0] value);
    @(posedge clk_ring);
    #10;
    cfg_data = value;
    @(posedge clk_ring);
    #10;
    cfg_load = ~cfg_load;
  endtask

  task automatic ring_reset();
    @(posedge clk_ring);
    #10;
    ring_alive = 1'b0;
    cfg_data = THRESHOLD_DEFAULT;
    cfg_load = 1'b0;
    repeat (4) @(posedge clk_ring);
    #10;
    ring_alive = 1'b1;
  endtask

  // Event toggle spacing, seen in the port domain
  int      port_cycle = 0;
  int      last_toggle_cycle [3];
  int      toggle_spacing_min = 1 << 30;
  int      reset_release_cycle = 0;
  int      toggle_after_reset_min = 1 << 30;
  int      port_toggles [3];
  logic [2:0] stat_event_last = '0;

  initial begin
    foreach (last_toggle_cycle[kind]) begin
      last_toggle_cycle[kind] = -1;
      port_toggles[kind] = 0;
    end
  end

  always @(posedge clk_port) begin
    port_cycle++;
    if (!rst_n_port || !judging) begin
      reset_release_cycle = port_cycle;
      foreach (last_toggle_cycle[kind]) begin
        last_toggle_cycle[kind] = -1;
      end
    end else begin
      for (int kind = 0; kind < 3; kind++) begin
        if (stat_event[kind] !== stat_event_last[kind]) begin
          port_toggles[kind]++;
          if (last_toggle_cycle[kind] >= 0 && port_cycle - last_toggle_cycle[kind] < toggle_spacing_min) begin
            toggle_spacing_min = port_cycle - last_toggle_cycle[kind];
          end
          if (last_toggle_cycle[kind] < 0 && port_cycle - reset_release_cycle < toggle_after_reset_min) begin
            toggle_after_reset_min = port_cycle - reset_release_cycle;
          end
          last_toggle_cycle[kind] = port_cycle;
        end
      end
    end
    stat_event_last <= stat_event;
  end

  task automatic pulse_events(input int kind, input int count);
    repeat (count) begin
      @(posedge clk_port);
      #10;
      event_pulse[kind] = 1'b1;
    end
    @(posedge clk_port);
    #10;
    event_pulse[kind] = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------------

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_alive();
    while (!win_alive) @(posedge clk_core);
    wait_core(4);
  endtask

  // The registers behind load_now change only on rising edges, so a falling
  // edge with load_now high names the next rising edge as the load's own.
  task automatic wait_load_arrival(output bit arrived);
    arrived = 1'b0;
    repeat (100) begin
      @(negedge clk_port);
      if (u_config.load_now === 1'b1) begin
        arrived = 1'b1;
        break;
      end
    end
  endtask

  // Count port clock edges from a reset release to the rise of rst_n_port
  task automatic measure_port_release(output int edges, output realtime delay);
    realtime start;
    start = $realtime;
    edges = 0;
    forever begin
      @(posedge clk_port);
      edges++;
      #1;
      if (rst_n_port) begin
        break;
      end
    end
    delay = $realtime - 1 - start;
  endtask

  // Switch the port clock and time the first edge of the new source
  task automatic switch_source(input logic new_scan_mode, input logic new_rate_sel, input string name,
                               input real slower_period);
    realtime start;
    realtime done;
    @(posedge clk_pf);
    #($urandom_range(700));
    start = $realtime;
    scan_mode = new_scan_mode;
    rate_sel = new_rate_sel;
    if (new_scan_mode) begin
      @(posedge u_mux.gated_scan);
    end else if (new_rate_sel) begin
      @(posedge u_mux.gated_ph);
    end else begin
      @(posedge u_mux.gated_pf);
    end
    done = $realtime;
    $display("switch %s took %0.0f ps", name, done - start);
    check(done - start <= 8.0 * slower_period, {"switch ", name, " within eight cycles of the slower source"});
    repeat (6) @(posedge clk_port);
    check(int'(u_mux.enable_pf) + int'(u_mux.enable_ph) + int'(u_mux.enable_scan) == 1, {"one source enabled after ", name});
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  int      edges;
  realtime delay;
  realtime release_time;
  int      words_before;
  logic [7:0] saturated;
  int      toggles_before;
  bit      arrived;
  int      early_changes;
  logic [15:0] settings_before;
  logic [15:0] settings_written;
  logic [15:0] settings_after;
  int      held_cycles [8] = '{0, 1, 2, 3, 4, 5, 130, 131};

  initial begin
    // Power-up from whatever state the registers hold, then both resets. The
    // resets fall after time zero so that every simulator sees the clear.
    ring_alive = 1'b1;
    cfg_data = 8'h35;
    #1000;
    rst_core_n = 1'b0;
    rst_port_n = 1'b0;
    #20000;
    judging = 1'b1;
    watch_pulses = 1'b1;
    rst_core_n = 1'b1;
    rst_port_n = 1'b1;
    measure_port_release(edges, delay);
    check(edges >= 10 && edges <= 11, "port domain leaves reset after ten port clock edges");
    check(delay <= 14.0 * 2.0 * PF_HALF, "port domain leaves reset within 14 port cycles of rst_port_n");
    wait_alive();
    check(win_alive === 1'b1, "win_alive high after reset");
    check(threshold === 8'h35, "threshold loaded once after reset");
    check(!$isunknown({win_alive, read_valid, read_word[513:512], sched_ready, entry_valid, grant, stat_event,
                       threshold, rst_n_port, rst_n_core}), "no control output unknown after reset");

    // Clock mux, every ordered pair of sources
    switch_source(1'b0, 1'b1, "pf to ph", 4.0 * PH_HALF);
    switch_source(1'b0, 1'b0, "ph to pf", 4.0 * PH_HALF);
    switch_source(1'b1, 1'b0, "pf to scan", 2.0 * SCAN_HALF);
    switch_source(1'b0, 1'b1, "scan to ph", 2.0 * SCAN_HALF);
    switch_source(1'b1, 1'b1, "ph to scan", 2.0 * SCAN_HALF);
    switch_source(1'b0, 1'b0, "scan to pf", 2.0 * SCAN_HALF);

    // Port reset 50 ps into a clk_pf high phase must not shorten it
    @(posedge clk_pf);
    #50;
    rst_port_n = 1'b0;
    #20000;
    check(u_mux.enable_pf === 1'b0 && clk_port === 1'b0, "port clock stopped in port reset");
    release_time = $realtime;
    rst_port_n = 1'b1;
    measure_port_release(edges, delay);
    $display("port domain left a port reset %0.0f ps after its release, at port clock edge %0d", delay, edges);
    check(delay <= 14.0 * 2.0 * PF_HALF, "port domain leaves reset within 14 cycles after a port reset");
    wait_alive();

    // Core reset alone, from the core side
    @(posedge clk_core);
    #100;
    rst_core_n = 1'b0;
    wait_core(2);
    check(win_alive === 1'b0 && rst_n_port === 1'b0, "core reset clears win_alive and the port domain");
    #16000;
    rst_core_n = 1'b1;
    measure_port_release(edges, delay);
    check(edges >= 10 && edges <= 11, "port domain leaves a core reset after ten port clock edges");
    wait_alive();

    // Window FIFO, back-to-back words with clk_pf 1% fast
    for (int burst = 1; burst <= 6; burst++) begin
      send_window(burst, 100, 129);
      wait_core(40);
    end
    check(window_mismatches == 0 && window_stale_words == 0, "window words arrive in order and intact");
    check(window_words_read == 6 * 129, "every window word is read");
    $display("window words read %0d of %0d", window_words_read, 6 * 129);
    check(window_occupancy_max <= 6, "window FIFO occupancy stays at most 6");
    $display("window FIFO occupancy maximum %0d words", window_occupancy_max);

    // Window FIFO, sparse words
    send_window(7, 40, 129);
    wait_core(40);
    check(window_mismatches == 0 && window_words_read == 7 * 129, "sparse window arrives intact");

    // Window FIFO, reset in mid-window, then a clean window
    fork
      send_window(8, 100, 129);
      begin
        wait_core(30);
        window_flush = 1'b1;
        rst_core_n = 1'b0;
        #16000;
        rst_core_n = 1'b1;
      end
    join
    wait_alive();
    window_flush = 1'b0;
    wait_core(20);
    words_before = window_words_read;
    check(window_expected.size() == 0, "no window word left after the core reset");
    send_window(9, 100, 129);
    wait_core(40);
    check(window_mismatches == 0 && window_stale_words == 0 && window_words_read == words_before + 129,
          "window after a core reset arrives alone and intact");

    // A port reset stops the port clock, which restarts after two falling
    // edges of its source, so a slower source leaves a stale write pointer
    // longer.
    for (int rate = 0; rate < 3; rate++) begin
      if (rate == 1) begin
        switch_source(1'b0, 1'b1, "pf to ph before a port reset", 4.0 * PH_HALF);
      end else if (rate == 2) begin
        switch_source(1'b1, 1'b1, "ph to scan before a port reset", 2.0 * SCAN_HALF);
      end
      fork
        send_window(10 + 2 * rate, 100, 129);
        begin
          wait_core(50);
          window_flush = 1'b1;
          rst_port_n = 1'b0;
          #16000;
          rst_port_n = 1'b1;
        end
      join
      wait_alive();
      window_flush = 1'b0;
      wait_core(20);
      words_before = window_words_read;
      send_window(11 + 2 * rate, 100, 129);
      wait_core(40);
      check(window_mismatches == 0 && window_stale_words == 0 && window_words_read == words_before + 129,
            rate == 0 ? "window after a port reset arrives alone and intact" :
            rate == 1 ? "window after a port reset on clk_ph arrives alone and intact" :
                        "window after a port reset on clk_scan arrives alone and intact");
    end
    switch_source(1'b0, 1'b0, "scan to pf", 2.0 * SCAN_HALF);

    // Writer that never stops, to show the overflow check
    if (overflow_run) begin
      send_window(16, 100, 2000);
      wait_core(40);
    end

    // Schedule FIFO, random traffic on both sides
    schedule_run = 1'b1;
    wait_core(600);
    schedule_run = 1'b0;
    wait_core(60);
    check(entries_sent > 100, "schedule entries flow");
    check(entry_mismatches == 0 && entries_stale == 0 && entries_taken == entries_sent,
          "schedule entries arrive in order and intact");

    // Schedule FIFO, either reset in mid-traffic
    for (int which = 0; which < 2; which++) begin
      schedule_run = 1'b1;
      wait_core(100 + $urandom_range(50));
      schedule_flush = 1'b1;
      if (which == 0) begin
        rst_core_n = 1'b0;
      end else begin
        rst_port_n = 1'b0;
      end
      #16000;
      rst_core_n = 1'b1;
      rst_port_n = 1'b1;
      wait_alive();
      schedule_flush = 1'b0;
      entries_sent = 0;
      entries_taken = 0;
      wait_core(300);
      schedule_run = 1'b0;
      wait_core(60);
      check(entries_stale == 0 && entry_mismatches == 0 && entries_taken == entries_sent && entries_sent > 20,
            which == 0 ? "schedule FIFO replays nothing after a core reset" :
                         "schedule FIFO replays nothing after a port reset");
    end
    check(ready_in_reset == 0, "schedule FIFO not ready while either side is in reset");

    // Grant toggles, one pulse each
    grant_run = 1'b1;
    wait_core(400);
    grant_run = 1'b0;
    wait_core(20);
    check(grant_toggles > 20 && grant_pulses == grant_toggles, "one grant pulse per win_grant change");
    $display("grant toggles %0d, pulses %0d", grant_toggles, grant_pulses);

    // A change just before a port reset is void, and leaving reset makes none
    @(posedge clk_core);
    #10;
    win_grant = ~win_grant;
    rst_port_n = 1'b0;
    #16000;
    rst_port_n = 1'b1;
    grant_pulses = 0;
    wait_alive();
    wait_core(20);
    check(grant_pulses == 0, "no grant pulse from a change made across a port reset");

    // Threshold loads
    ring_write(8'h47);
    wait_core(40);
    check(threshold === 8'h47, "threshold follows a ring write");
    ring_write(8'h51);
    ring_write(8'h52);
    wait_core(40);
    check(threshold === 8'h52, "threshold follows two quick ring writes");

    // A load that falls in a window waits for the window to end
    @(posedge clk_port);
    #0.1;
    window_busy = 1'b1;
    ring_write(16'hA455);
    wait_core(40);
    check(threshold === 8'h52 && floor !== 8'hA4, "no load while a window is open");
    @(posedge clk_port);
    #0.1;
    window_busy = 1'b0;
    wait_core(4);
    check(threshold === 8'h55 && floor === 8'hA4, "a held load is taken when the window ends");

    // Held loads, window ending an odd or even number of cycles after the load
    foreach (held_cycles[index]) begin
      settings_before = {floor, threshold};
      settings_written = {8'hC0 + 8'(index), 8'h20 + 8'(index)};
      @(posedge clk_port);
      #0.1;
      window_busy = 1'b1;
      ring_write(settings_written);
      wait_load_arrival(arrived);
      check(arrived, "cfg_load toggle reaches the load logic");
      early_changes = 0;
      repeat (held_cycles[index] + 1) begin
        @(posedge clk_port);
        #0.1;
        if ({floor, threshold} !== settings_before) begin
          early_changes++;
        end
      end
      window_busy = 1'b0;
      check(early_changes == 0,
            $sformatf("no load while a window is open, %0d busy cycles after the load", held_cycles[index]));
      @(posedge clk_port);
      #0.1;
      settings_after = {floor, threshold};
      check(settings_after === settings_written,
            $sformatf("load taken at the first cycle after a window ending %0d busy cycles after the load",
                      held_cycles[index]));

      // A second load would take cfg_data moved ahead of its next toggle
      cfg_data = ~settings_written;
      repeat (20) @(posedge clk_port);
      check({floor, threshold} === settings_after,
            $sformatf("held load taken once, %0d busy cycles after the load", held_cycles[index]));
      cfg_data = settings_written;
      repeat (4) @(posedge clk_port);
    end

    // Windows without a load, with cfg_data changed ahead of its toggle as the
    // ring node does for one ring cycle
    for (int length = 1; length <= 6; length++) begin
      ring_write({8'hD0 + 8'(length), 8'hE0 + 8'(length)});
      wait_core(40);
      settings_before = {floor, threshold};
      cfg_data = ~settings_before;
      @(posedge clk_port);
      #0.1;
      window_busy = 1'b1;
      early_changes = 0;
      repeat (length) begin
        @(posedge clk_port);
        #0.1;
        if ({floor, threshold} !== settings_before) begin
          early_changes++;
        end
      end
      window_busy = 1'b0;
      repeat (8) @(posedge clk_port);
      #0.1;
      check(early_changes == 0 && {floor, threshold} === settings_before,
            $sformatf("window %0d cycles long without a load changes nothing", length));
    end
    @(posedge clk_ring);
    #10;
    cfg_load = ~cfg_load;
    wait_core(40);
    check({floor, threshold} === ~settings_before, "cfg_data taken at its toggle after a window without a load");

    // Ring reset after an odd and after an even number of writes
    ring_write(8'h61);
    wait_core(40);
    ring_reset();
    wait_core(60);
    check(threshold === THRESHOLD_DEFAULT, "ring reset after an odd count of writes restores the default");
    ring_write(8'h62);
    ring_write(8'h63);
    wait_core(40);
    ring_reset();
    wait_core(60);
    check(threshold === THRESHOLD_DEFAULT, "ring reset after an even count of writes restores the default");

    // A toggle while the ring is in reset is dropped
    ring_write(8'h71);
    wait_core(40);
    @(posedge clk_ring);
    #10;
    ring_alive = 1'b0;
    @(posedge clk_ring);
    #10;
    cfg_data = 8'h72;
    @(posedge clk_ring);
    #10;
    cfg_load = ~cfg_load;
    repeat (3) @(posedge clk_ring);
    check(threshold === 8'h71, "cfg_load ignored while the ring is in reset");
    #10;
    ring_alive = 1'b1;
    wait_core(60);
    check(threshold === 8'h72, "cfg_data loaded when the ring leaves reset");

    // Port reset alone reloads from the ring
    ring_write(8'h81);
    wait_core(40);
    rst_port_n = 1'b0;
    #16000;
    rst_port_n = 1'b1;
    wait_alive();
    check(threshold === 8'h81, "threshold reloaded after a port reset");

    // Port reset with the ring in reset keeps the default until the ring starts
    @(posedge clk_ring);
    #10;
    ring_alive = 1'b0;
    cfg_data = 8'h91;
    rst_port_n = 1'b0;
    #16000;
    rst_port_n = 1'b1;
    wait_alive();
    wait_core(40);
    check(threshold === THRESHOLD_DEFAULT, "threshold at its default after a port reset with the ring in reset");
    @(posedge clk_ring);
    #10;
    ring_alive = 1'b1;
    wait_core(60);
    check(threshold === 8'h91, "cfg_data loaded when the ring starts after a port reset");

    // Event bursts on every bit, counted in the ring domain
    pulse_events(2, 4);
    pulse_events(1, 3);
    pulse_events(0, 1);
    repeat (300) @(posedge clk_port);
    check(ring_counts[2] == 4 && ring_counts[1] == 3 && ring_counts[0] == 1, "ring counts every event of a burst");
    check(toggle_spacing_min >= 32, "event toggles at least 32 port cycles apart");

    // Saturation of the pending count at 255
    pulse_events(0, 300);
    saturated = u_config.gen_event[0].pending;
    toggles_before = port_toggles[0];
    repeat (256 * 32 + 200) @(posedge clk_port);
    check(saturated == 8'd255 && port_toggles[0] == toggles_before + 255, "pending events saturate at 255");
    check(ring_counts[0] == port_toggles[0], "ring counts every toggle of a long burst");

    // Events across resets. A reset returns stat_event to 0, so a toggle sent
    // less than a ring sample before it can be lost, but none may be added.
    for (int which = 0; which < 2; which++) begin
      pulse_events(1, 5);
      repeat (40 + 80 * which) @(posedge clk_port);
      if (which == 0) begin
        rst_port_n = 1'b0;
      end else begin
        rst_core_n = 1'b0;
      end
      #16000;
      rst_port_n = 1'b1;
      rst_core_n = 1'b1;
      wait_alive();
      pulse_events(1, 2);
      pulse_events(2, 1);
      repeat (400) @(posedge clk_port);
      $display("ring counts %0d %0d %0d, port toggles %0d %0d %0d", ring_counts[0], ring_counts[1], ring_counts[2],
               port_toggles[0], port_toggles[1], port_toggles[2]);
      check(ring_counts[1] <= port_toggles[1] && ring_counts[1] + 1 + which >= port_toggles[1],
            which == 0 ? "no event added by a port reset" : "no event added by a core reset");
      check(ring_counts[2] == port_toggles[2] && ring_counts[0] == port_toggles[0], "other event bits unchanged by a reset");
    end
    check(toggle_after_reset_min >= 128, "no event toggle in the first 128 cycles after reset");

    // Port clock never short or unknown
    $display("shortest port clock phase %0.1f ps", shortest_pulse);
    check(short_pulses == 0, "no port clock phase shorter than 351 ps");
    check(unknown_port_clock == 0, "port clock never unknown after reset");

    $display("crossings_unit: %0d passed, %0d failed", passed, failed);
    // A run in Verilator goes on to the end of the time step after $finish,
    // so only one of the two verdicts may be reachable.
    if (failed == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "crossings_unit: %0d checks missed", failed);
    end
  end

  // Watchdog
  initial begin
    #2000000000;
    $display("BENCH FAIL");
    $fatal(1, "crossings_unit: watchdog");
  end

endmodule
