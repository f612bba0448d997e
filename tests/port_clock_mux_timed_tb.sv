// =============================================================================
// port_clock_mux_timed_tb.sv : port clock mux with routed delays
// =============================================================================

`timescale 1ps/1fs

module port_clock_mux_timed_tb;

  `include "path_delays.svh"

  // ---------------------------------------------------------------------------
  // Sources and limits
  // ---------------------------------------------------------------------------

  localparam int PF = 0;
  localparam int PH = 1;
  localparam int SCAN = 2;
  localparam int NONE = 3;
  localparam int POINTS = 2;

  localparam real HIGH_PS [3] = '{354.5, 471.5, 4000.0};
  localparam real LOW_PS [3] = '{354.5, 471.5, 4000.0};
  localparam real RESET_MIN_PS = 16000.0;
  localparam int SWITCH_LIMIT_CYCLES = 8;
  localparam int START_LIMIT_CYCLES = 4;
  localparam int OLD_SOURCE_CYCLES = 4;
  localparam int STEADY_CYCLES = 12;
  localparam int HISTORY = 8;

  // An output edge belongs to a source edge when it follows it by the path
  // delay of the SDF within this many picoseconds.
  localparam real MATCH_PS = 1.0;

  logic [2:0] source = 3'b000;
  logic scan_mode = 1'b0;
  logic rate_sel = 1'b0;
  logic rst_port_n = 1'b1;
  wire mux_out;
  wire leaf_clock;
  wire [POINTS-1:0] point = {leaf_clock, mux_out};

  port_clock_mux_cone dut (
    .clk_pf     (source[PF]),
    .clk_ph     (source[PH]),
    .clk_scan   (source[SCAN]),
    .scan_mode  (scan_mode),
    .rate_sel   (rate_sel),
    .rst_port_n (rst_port_n),
    .mux_out    (mux_out),
    .leaf_clock (leaf_clock)
  );

  string sdf_file;

  initial begin
    if (!$value$plusargs("sdf=%s", sdf_file)) begin
      $display("ERROR: no +sdf= file given");
      $display("BENCH FAIL");
      $finish(0);
    end
    $sdf_annotate(sdf_file, dut);
  end

  // ---------------------------------------------------------------------------
  // Random numbers
  // ---------------------------------------------------------------------------

  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic real random_ps(input real limit);
    return limit * real'(next_random() % 100000) / 100000.0;
  endfunction

  function automatic real period(input int index);
    return HIGH_PS[index] + LOW_PS[index];
  endfunction

  function automatic string source_name(input int index);
    case (index)
      PF:      return "clk_pf";
      PH:      return "clk_ph";
      SCAN:    return "clk_scan";
      default: return "none";
    endcase
  endfunction

  function automatic string point_name(input int index);
    return (index == 0) ? "mux_out" : "leaf";
  endfunction

  function automatic real max_real(input real first, input real second);
    return (first > second) ? first : second;
  endfunction

  // ---------------------------------------------------------------------------
  // Source generators
  // ---------------------------------------------------------------------------

  bit running [3];
  bit start_request [3];
  int falls_to_stop [3];
  bit stop_high [3];
  int rises_counted [3];
  realtime rise_history [3][HISTORY];
  realtime fall_history [3][HISTORY];

  task automatic drive_rise(input int index);
    for (int slot = HISTORY - 1; slot > 0; slot--) begin
      rise_history[index][slot] = rise_history[index][slot - 1];
    end
    rise_history[index][0] = $realtime;
    rises_counted[index]++;
    source[index] = 1'b1;
  endtask

  task automatic drive_fall(input int index);
    for (int slot = HISTORY - 1; slot > 0; slot--) begin
      fall_history[index][slot] = fall_history[index][slot - 1];
    end
    fall_history[index][0] = $realtime;
    source[index] = 1'b0;
  endtask

  task automatic run_source(input int index);
    forever begin
      wait (start_request[index]);
      start_request[index] = 1'b0;
      running[index] = 1'b1;
      #(2.0 + random_ps(period(index)));
      if (source[index]) begin
        drive_fall(index);
        #(LOW_PS[index]);
      end
      while (running[index]) begin
        drive_rise(index);
        #(HIGH_PS[index]);
        drive_fall(index);
        if (falls_to_stop[index] > 0) begin
          falls_to_stop[index]--;
          // The source is marked stopped before its last rise, so that a
          // start asked for meanwhile restarts it.
          if (falls_to_stop[index] == 0) begin
            running[index] = 1'b0;
            if (stop_high[index]) begin
              #(LOW_PS[index]);
              drive_rise(index);
            end
          end
        end
        if (running[index]) begin
          #(LOW_PS[index]);
        end
      end
    end
  endtask

  initial begin
    for (int index = 0; index < 3; index++) begin
      for (int slot = 0; slot < HISTORY; slot++) begin
        rise_history[index][slot] = -1.0e9;
        fall_history[index][slot] = -1.0e9;
      end
    end
  end

  initial run_source(PF);
  initial run_source(PH);
  initial run_source(SCAN);

  task automatic start_source(input int index);
    if (!running[index]) begin
      start_request[index] = 1'b1;
      wait (running[index]);
    end
    falls_to_stop[index] = 0;
  endtask

  // ---------------------------------------------------------------------------
  // Allowed sources by source time
  // ---------------------------------------------------------------------------

  // The allowed set is kept with the time of each change, so that a pulse is
  // judged by the set in force when its source edge left the source.
  realtime allowed_since [$];
  bit [2:0] allowed_sets [$];

  task automatic set_allowed(input bit [2:0] allowed, input realtime since);
    allowed_since.push_back(since);
    allowed_sets.push_back(allowed);
  endtask

  function automatic bit [2:0] allowed_at(input realtime stamp);
    bit [2:0] allowed;
    allowed = 3'b000;
    foreach (allowed_since[index]) begin
      if (allowed_since[index] <= stamp) begin
        allowed = allowed_sets[index];
      end
    end
    return allowed;
  endfunction

  // ---------------------------------------------------------------------------
  // Pulse monitors at the mux output and at the leaf
  // ---------------------------------------------------------------------------

  int errors = 0;
  bit armed = 1'b0;
  int expected = NONE;
  bit expected_seen = 1'b0;
  realtime expected_time = 0;
  int category = -1;

  int pulses_checked [POINTS];
  int pulses_from [POINTS][3];
  realtime shortest_high [POINTS][18];
  realtime shortest_low [POINTS][18];
  int shortest_high_source [POINTS][18];
  int shortest_low_source [POINTS][18];

  task automatic report_error(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0.3f ps: %s", $realtime, message);
    end
  endtask

  // The sources whose delayed rise lands now at this point. Two sources can
  // land in the same picosecond by chance, so the pulse is given to one of
  // them only at its fall.
  function automatic bit [2:0] rise_sources(input int where, output realtime source_times [3]);
    bit [2:0] found;
    found = 3'b000;
    for (int index = 0; index < 3; index++) begin
      source_times[index] = -1.0;
      for (int slot = 0; slot < HISTORY; slot++) begin
        realtime lag;
        lag = $realtime - rise_history[index][slot] - PATH_RISE[where][index];
        if (lag > -MATCH_PS && lag < MATCH_PS) begin
          found[index] = 1'b1;
          source_times[index] = rise_history[index][slot];
        end
      end
    end
    return found;
  endfunction

  // The first fall of the source after its rise must land now.
  function automatic bit fall_matches(input int where, input int index, input realtime rise_time);
    realtime first_fall;
    realtime lag;
    first_fall = -1.0;
    for (int slot = HISTORY - 1; slot >= 0; slot--) begin
      if (first_fall < 0.0 && fall_history[index][slot] > rise_time) begin
        first_fall = fall_history[index][slot];
      end
    end
    lag = $realtime - first_fall - PATH_FALL[where][index];
    return first_fall >= 0.0 && lag > -MATCH_PS && lag < MATCH_PS;
  endfunction

  for (genvar where = 0; where < POINTS; where++) begin : gen_monitor
    bit [2:0] candidates = 3'b000;
    realtime candidate_times [3];
    int last_source = NONE;
    realtime pulse_rise = -1.0;
    realtime last_fall = -1.0;

    always @(posedge point[where]) begin
      if (armed) begin
        bit [2:0] allowed_candidates;
        candidates = rise_sources(where, candidate_times);
        pulse_rise = $realtime;
        allowed_candidates = 3'b000;
        for (int index = 0; index < 3; index++) begin
          if (candidates[index] && ((allowed_at(candidate_times[index]) >> index) & 3'b001)) begin
            allowed_candidates[index] = 1'b1;
          end
        end
        if (candidates == 3'b000) begin
          report_error($sformatf("%s rose with no source edge %0.1f ps before it", point_name(where), PATH_RISE[where][0]));
        end else if (allowed_candidates == 3'b000) begin
          report_error($sformatf("%s passed sources %b, none allowed", point_name(where), candidates));
        end
        candidates = (allowed_candidates != 3'b000) ? allowed_candidates : candidates;
      end
    end

    always @(negedge point[where]) begin
      int found;
      found = NONE;
      if (armed && pulse_rise >= 0.0 && candidates != 3'b000) begin
        realtime high_ps;
        realtime allowance;
        high_ps = $realtime - pulse_rise;
        for (int index = 0; index < 3; index++) begin
          if (found == NONE && candidates[index] && fall_matches(where, index, candidate_times[index])) begin
            found = index;
          end
        end
        pulses_checked[where]++;
        if (found == NONE) begin
          report_error($sformatf("high pulse of %0.1f ps at %s did not end with the next fall of its source (%b)", high_ps, point_name(where), candidates));
        end else begin
          allowance = max_real(0.0, PATH_RISE[where][found] - PATH_FALL[where][found]);
          if (high_ps < HIGH_PS[found] - allowance - MATCH_PS) begin
            report_error($sformatf("high pulse of %0.1f ps at %s from %s, shorter than %0.1f ps less %0.1f ps", high_ps, point_name(where), source_name(found), HIGH_PS[found], allowance));
          end
          if (category >= 0 && high_ps - HIGH_PS[found] < shortest_high[where][category] - HIGH_PS[shortest_high_source[where][category]]) begin
            shortest_high[where][category] = high_ps;
            shortest_high_source[where][category] = found;
          end

          // The low phase before this pulse, judged by the source that ends it
          if (last_fall >= 0.0 && last_source != NONE) begin
            realtime low_ps;
            realtime low_allowance;
            low_ps = pulse_rise - last_fall;
            low_allowance = max_real(0.0, PATH_FALL[where][last_source] - PATH_RISE[where][found]);
            if (low_ps < LOW_PS[found] - low_allowance - MATCH_PS) begin
              report_error($sformatf("low pulse of %0.1f ps at %s before %s, shorter than %0.1f ps less %0.1f ps", low_ps, point_name(where), source_name(found), LOW_PS[found], low_allowance));
            end
            if (category >= 0 && low_ps - LOW_PS[found] < shortest_low[where][category] - LOW_PS[shortest_low_source[where][category]]) begin
              shortest_low[where][category] = low_ps;
              shortest_low_source[where][category] = found;
            end
          end
          pulses_from[where][found]++;
          if (where == 0 && found == expected && !expected_seen) begin
            expected_seen = 1'b1;
            expected_time = pulse_rise;
            set_allowed(3'b001 << found, candidate_times[found]);
          end
        end
      end
      last_fall = armed ? $realtime : -1.0;
      last_source = found;
      pulse_rise = -1.0;
      candidates = 3'b000;
    end
  end

  // ---------------------------------------------------------------------------
  // Steps
  // ---------------------------------------------------------------------------

  int current = NONE;
  int pair_count [3][3];
  realtime worst_switch_ps [3][3];
  realtime worst_start_ps [3];
  int resets_in_high [3];
  int resets_in_low [3];

  task automatic select_source(input int index);
    if (index == SCAN) begin
      scan_mode = 1'b1;
    end else begin
      rate_sel = (index == PH);
      scan_mode = 1'b0;
    end
  endtask

  // Every source rising edge after the first new pulse must reach the output.
  // The window is bounded by two source falls, and each pulse count is read
  // one mux output fall delay after its source count. Reading both at one
  // time drops a rise from the source count whenever the wait exceeds the low
  // phase, as the leaf fall delay of clk_pf does at SS.
  task automatic check_steady(input int index);
    int source_before;
    int source_after;
    int output_before;
    int output_after;

    @(negedge source[index]);
    source_before = rises_counted[index];
    #(PATH_FALL[0][index] + 2.0);
    output_before = pulses_from[0][index];

    repeat (STEADY_CYCLES) @(negedge source[index]);
    source_after = rises_counted[index];
    #(PATH_FALL[0][index] + 2.0);
    output_after = pulses_from[0][index];

    if (source_after - source_before != output_after - output_before) begin
      report_error($sformatf("%0d %s edges gave %0d pulses at the mux output", source_after - source_before, source_name(index), output_after - output_before));
    end
  endtask

  task automatic wait_for_expected(input realtime from_time, input realtime limit_ps, output realtime taken_ps);
    realtime deadline;
    deadline = from_time + limit_ps + PATH_RISE[0][expected];
    while (!expected_seen && $realtime <= deadline + HIGH_PS[expected] + PATH_FALL[0][expected]) begin
      #10;
    end
    if (!expected_seen) begin
      report_error($sformatf("%s not passed within %0.1f ps", source_name(expected), limit_ps));
      taken_ps = limit_ps;
    end else begin
      taken_ps = expected_time - from_time;
      if (taken_ps > limit_ps) begin
        report_error($sformatf("%s passed after %0.1f ps, limit %0.1f ps", source_name(expected), taken_ps, limit_ps));
      end
    end
  endtask

  task automatic switch_to(input int next);
    int old;
    int slower;
    realtime select_time;
    realtime taken_ps;
    old = current;

    start_source(next);
    #(random_ps(2.0 * period(next)) + 1.0);
    if (next != SCAN && old == SCAN && rate_sel != (next == PH)) begin
      rate_sel = (next == PH);
      #(random_ps(period(SCAN)) + 1.0);
    end

    category = old * 3 + next;
    expected = next;
    expected_seen = 1'b0;
    set_allowed((3'b001 << old) | (3'b001 << next), $realtime);
    stop_high[old] = next_random() % 2;
    falls_to_stop[old] = OLD_SOURCE_CYCLES;
    select_time = $realtime;
    select_source(next);

    slower = (period(old) > period(next)) ? old : next;
    wait_for_expected(select_time, SWITCH_LIMIT_CYCLES * period(slower), taken_ps);
    if (taken_ps > worst_switch_ps[old][next]) begin
      worst_switch_ps[old][next] = taken_ps;
    end
    pair_count[old][next]++;
    current = next;
    check_steady(next);
    category = -1;
  endtask

  task automatic pulse_reset(input bit in_high_phase);
    realtime release_time;
    realtime taken_ps;
    realtime length;

    @(posedge source[current]);
    if (in_high_phase) begin
      #(1.0 + random_ps(HIGH_PS[current] - 2.0));
      resets_in_high[current]++;
      category = 9 + current;
    end else begin
      @(negedge source[current]);
      #(1.0 + random_ps(LOW_PS[current] - 2.0));
      resets_in_low[current]++;
      category = 12 + current;
    end
    set_allowed(3'b000, $realtime + RESET_TO_GATE + MATCH_PS);
    expected = NONE;
    rst_port_n = 1'b0;
    $display("RESET ASSERT %0.3f %0.3f", $realtime, $realtime + RESET_SETTLE + MATCH_PS);

    length = (next_random() % 2) ? RESET_MIN_PS : RESET_MIN_PS + random_ps(2.0 * period(current));
    #(length);
    expected = current;
    expected_seen = 1'b0;
    set_allowed(3'b001 << current, $realtime);
    rst_port_n = 1'b1;
    release_time = $realtime;
    wait_for_expected(release_time, START_LIMIT_CYCLES * period(current), taken_ps);
    if (taken_ps > worst_start_ps[current]) begin
      worst_start_ps[current] = taken_ps;
    end
    check_steady(current);
    category = -1;
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  int unsigned seed = 1;
  int pair_repeats = 8;
  int reset_repeats = 6;
  realtime start_taken_ps;
  string corner = "unnamed";

  function automatic bit pairs_done();
    for (int from = 0; from < 3; from++) begin
      for (int to = 0; to < 3; to++) begin
        if (from != to && pair_count[from][to] < pair_repeats) begin
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  function automatic string category_name(input int index);
    if (index < 9) begin
      return $sformatf("switch %s %s", source_name(index / 3), source_name(index % 3));
    end else if (index < 12) begin
      return $sformatf("reset_high %s", source_name(index - 9));
    end else if (index < 15) begin
      return $sformatf("reset_low %s", source_name(index - 12));
    end
    return "start clk_pf";
  endfunction

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("pairs=%d", pair_repeats));
    void'($value$plusargs("resets=%d", reset_repeats));
    void'($value$plusargs("corner=%s", corner));
    random_state = random_state ^ (seed * 32'h9E37_79B9);
    if (random_state == 0) begin
      random_state = 1;
    end
    for (int where = 0; where < POINTS; where++) begin
      for (int index = 0; index < 18; index++) begin
        shortest_high[where][index] = 1.0e9;
        shortest_low[where][index] = 1.0e9;
        shortest_high_source[where][index] = PF;
        shortest_low_source[where][index] = PF;
      end
    end
    $display("port_clock_mux_timed_tb corner %s seed %0d, %0d switches per pair, %0d resets per phase and source", corner, seed, pair_repeats, reset_repeats);
    for (int where = 0; where < POINTS; where++) begin
      for (int index = 0; index < 3; index++) begin
        $display("path %s to %s: rise %0.3f ps, fall %0.3f ps, high phase allowance %0.3f ps, low phase allowance %0.3f ps", source_name(index), point_name(where), PATH_RISE[where][index], PATH_FALL[where][index], max_real(0.0, PATH_RISE[where][index] - PATH_FALL[where][index]), max_real(0.0, PATH_FALL[where][index] - PATH_RISE[where][index]));
      end
    end

    // Power-up from the start state of the cells, clk_scan resting low
    // The reset is driven low one picosecond in, because an asynchronous clear
    // in the cell models acts on its edge and not on a level held from time 0.
    // Any whole pulse may pass until the reset has reached the gates, and
    // the timing checks are judged only from then on.
    #1;
    rst_port_n = 1'b0;
    set_allowed(3'b111, 0.0);
    set_allowed(3'b000, $realtime + RESET_TO_GATE + MATCH_PS);
    $display("CHECKS FROM %0.3f", $realtime + RESET_TO_GATE + MATCH_PS);
    armed = 1'b1;
    start_source(PF);
    start_source(PH);
    #(RESET_MIN_PS + random_ps(period(PF)));
    current = PF;
    category = 15;
    expected = PF;
    expected_seen = 1'b0;
    set_allowed(3'b001, $realtime);
    rst_port_n = 1'b1;
    wait_for_expected($realtime, START_LIMIT_CYCLES * period(PF), start_taken_ps);
    worst_start_ps[PF] = start_taken_ps;
    check_steady(PF);
    category = -1;

    // Ordered pairs
    while (!pairs_done() && pair_count[0][1] + pair_count[0][2] + pair_count[1][0] + pair_count[1][2] + pair_count[2][0] + pair_count[2][1] < 40 * pair_repeats) begin
      int next;
      next = (current + 1 + int'(next_random() % 2)) % 3;
      switch_to(next);
    end

    // Port reset in each phase of each source
    for (int target = 0; target < 3; target++) begin
      if (current != target) begin
        switch_to(target);
      end
      repeat (reset_repeats) begin
        pulse_reset(1'b1);
        pulse_reset(1'b0);
      end
    end

    // Results
    #(10000);
    for (int from = 0; from < 3; from++) begin
      for (int to = 0; to < 3; to++) begin
        if (from != to) begin
          $display("FIGURE switch %s %s runs %0d slowest_ps %0.1f limit_ps %0.1f", source_name(from), source_name(to), pair_count[from][to], worst_switch_ps[from][to], SWITCH_LIMIT_CYCLES * max_real(period(from), period(to)));
          if (pair_count[from][to] < pair_repeats) begin
            report_error($sformatf("pair %s to %s ran %0d times", source_name(from), source_name(to), pair_count[from][to]));
          end
        end
      end
    end
    for (int index = 0; index < 18; index++) begin
      for (int where = 0; where < POINTS; where++) begin
        if (shortest_high[where][index] < 1.0e9) begin
          $display("FIGURE pulse %s %s high_ps %0.1f %s low_ps %0.1f %s", category_name(index), point_name(where), shortest_high[where][index], source_name(shortest_high_source[where][index]), (shortest_low[where][index] < 1.0e9) ? shortest_low[where][index] : 0.0, source_name(shortest_low_source[where][index]));
        end
      end
    end
    for (int index = 0; index < 3; index++) begin
      $display("FIGURE reset %s high %0d low %0d slowest_start_ps %0.1f limit_ps %0.1f", source_name(index), resets_in_high[index], resets_in_low[index], worst_start_ps[index], START_LIMIT_CYCLES * period(index));
    end
    if (pulses_checked[1] != pulses_checked[0]) begin
      report_error($sformatf("%0d pulses at the mux output, %0d at the leaf", pulses_checked[0], pulses_checked[1]));
    end
    $display("pulses checked %0d at the mux output, %0d at the leaf, errors %0d", pulses_checked[0], pulses_checked[1], errors);
    if (errors == 0 && pulses_checked[0] > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish(0);
  end

  // ---------------------------------------------------------------------------
  // Watchdog
  // ---------------------------------------------------------------------------

  initial begin
    #(64'd200_000_000);
    $display("ERROR: time limit reached");
    $display("BENCH FAIL");
    $finish(0);
  end

endmodule
