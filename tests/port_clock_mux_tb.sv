// =============================================================================
// port_clock_mux_tb.sv : switching and pulse checks of the port clock mux
// =============================================================================

`timescale 1ps/1ps

module port_clock_mux_tb;

  // ---------------------------------------------------------------------------
  // Sources
  // ---------------------------------------------------------------------------

  localparam int PF = 0;
  localparam int PH = 1;
  localparam int SCAN = 2;
  localparam int NONE = 3;

  localparam int HIGH_PS [3] = '{354, 471, 4000};
  localparam int LOW_PS [3] = '{355, 472, 4000};
  localparam int RESET_MIN_PS = 16000;
  localparam int SWITCH_LIMIT_CYCLES = 8;
  localparam int START_LIMIT_CYCLES = 4;
  localparam int OLD_SOURCE_CYCLES = 4;
  localparam int STEADY_CYCLES = 12;

  logic [2:0] source = 3'b000;
  logic scan_mode = 1'b0;
  logic rate_sel = 1'b0;
  logic rst_port_n = 1'b1;
  wire clk_out;

  port_clock_mux dut (
    .clk_pf     (source[PF]),
    .clk_ph     (source[PH]),
    .clk_scan   (source[SCAN]),
    .scan_mode  (scan_mode),
    .rate_sel   (rate_sel),
    .rst_port_n (rst_port_n),
    .clk_out    (clk_out)
  );

  // ---------------------------------------------------------------------------
  // Random numbers
  // ---------------------------------------------------------------------------

  // A local generator keeps one seed giving one run in every simulator.
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(next_random() % limit);
  endfunction

  function automatic int period(input int index);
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

  // ---------------------------------------------------------------------------
  // Source generators
  // ---------------------------------------------------------------------------

  bit running [3];
  bit start_request [3];
  int falls_to_stop [3];
  bit stop_high [3];
  longint last_rise [3];
  longint last_fall [3];
  int rises_counted [3];

  // Each generator stamps an edge before it drives it, so the output monitor
  // always finds the stamp of the edge that caused its own edge.
  task automatic drive_rise(input int index);
    last_rise[index] = $time;
    rises_counted[index]++;
    source[index] = 1'b1;
  endtask

  task automatic drive_fall(input int index);
    last_fall[index] = $time;
    source[index] = 1'b0;
  endtask

  task automatic run_source(input int index);
    forever begin
      wait (start_request[index]);
      start_request[index] = 1'b0;
      running[index] = 1'b1;
      #(2 + random_below(period(index)));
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
          if (falls_to_stop[index] == 0) begin
            if (stop_high[index]) begin
              #(LOW_PS[index]);
              drive_rise(index);
            end
            running[index] = 1'b0;
          end
        end
        if (running[index]) begin
          #(LOW_PS[index]);
        end
      end
    end
  endtask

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
  // Output monitor
  // ---------------------------------------------------------------------------

  int tolerance_ps = 0;
  int errors = 0;
  int pulses_checked = 0;
  bit armed = 1'b0;
  bit [2:0] allowed = 3'b000;
  int expected = NONE;
  bit expected_seen = 1'b0;
  longint expected_time = 0;
  bit [2:0] pulse_candidates = 3'b000;
  bit [2:0] pulse_allowed = 3'b000;
  longint pulse_rise = -1;
  longint pulse_low_ps = -1;
  longint output_fall = -1;
  int output_rises_from [3];

  task automatic report_error(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0d ps: %s", $time, message);
    end
  endtask

  function automatic bit same_time(input longint stamp);
    return ($time >= stamp) && ($time - stamp <= tolerance_ps);
  endfunction

  // Sources may rise in the same picosecond, so a pulse is given to its
  // source only when it ends with that source's falling edge.
  always @(posedge clk_out) begin
    if (armed) begin
      pulse_candidates = 3'b000;
      for (int index = 0; index < 3; index++) begin
        if (source[index] && same_time(last_rise[index])) begin
          pulse_candidates[index] = 1'b1;
        end
      end
      if (pulse_candidates == 3'b000) begin
        report_error("output rose with no source rising");
      end else if ((pulse_candidates & allowed) == 3'b000) begin
        report_error($sformatf("output rose with sources %b, allowed now %b", pulse_candidates, allowed));
      end
      pulse_allowed = allowed;
      pulse_rise = $time;
      pulse_low_ps = (output_fall >= 0) ? $time - output_fall : -1;
    end
  end

  always @(negedge clk_out) begin
    if (armed && pulse_rise >= 0) begin
      int found;
      found = NONE;
      for (int index = 0; index < 3; index++) begin
        if (pulse_candidates[index] && !source[index] && same_time(last_fall[index])) begin
          found = index;
        end
      end
      pulses_checked++;
      if (found == NONE) begin
        report_error($sformatf("high pulse of %0d ps ended without the falling edge of its source", $time - pulse_rise));
      end else begin
        if (!pulse_allowed[found]) begin
          report_error($sformatf("pulse from %s, which was not allowed", source_name(found)));
        end
        if ($time - pulse_rise + tolerance_ps < HIGH_PS[found]) begin
          report_error($sformatf("high pulse of %0d ps from %s, shorter than its %0d ps", $time - pulse_rise, source_name(found), HIGH_PS[found]));
        end
        if (pulse_low_ps >= 0 && pulse_low_ps + tolerance_ps < LOW_PS[found]) begin
          report_error($sformatf("low pulse of %0d ps before a %s pulse, shorter than its %0d ps", pulse_low_ps, source_name(found), LOW_PS[found]));
        end
        output_rises_from[found]++;
        if (found == expected && !expected_seen) begin
          expected_seen = 1'b1;
          expected_time = pulse_rise;
          allowed = 3'b000;
          allowed[found] = 1'b1;
        end
      end
    end
    output_fall = $time;
    pulse_rise = -1;
  end

  // ---------------------------------------------------------------------------
  // Steps
  // ---------------------------------------------------------------------------

  int current = NONE;
  int pair_count [3][3];
  longint worst_switch_ps [3][3];
  longint worst_start_ps [3];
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
  task automatic check_steady(input int index);
    int source_before;
    int output_before;
    @(negedge source[index]);
    #1;
    source_before = rises_counted[index];
    output_before = output_rises_from[index];
    repeat (STEADY_CYCLES) @(negedge source[index]);
    #1;
    if (rises_counted[index] - source_before != output_rises_from[index] - output_before) begin
      report_error($sformatf("%0d %s edges gave %0d output pulses", rises_counted[index] - source_before, source_name(index), output_rises_from[index] - output_before));
    end
  endtask

  task automatic wait_for_expected(input longint from_time, input longint limit_ps, output longint taken_ps);
    longint deadline;
    deadline = from_time + limit_ps;
    while (!expected_seen && $time <= deadline + HIGH_PS[expected]) begin
      #10;
    end
    if (!expected_seen) begin
      report_error($sformatf("%s not passed within %0d ps", source_name(expected), limit_ps));
      taken_ps = limit_ps;
    end else begin
      taken_ps = expected_time - from_time;
      if (taken_ps > limit_ps) begin
        report_error($sformatf("%s passed after %0d ps, limit %0d ps", source_name(expected), taken_ps, limit_ps));
      end
    end
  endtask

  task automatic switch_to(input int next);
    int old;
    int slower;
    longint select_time;
    longint taken_ps;
    old = current;

    start_source(next);
    #(random_below(2 * period(next)) + 1);
    if (next != SCAN && old == SCAN && rate_sel != (next == PH)) begin
      rate_sel = (next == PH);
      #(random_below(period(SCAN)) + 1);
    end

    expected = next;
    expected_seen = 1'b0;
    allowed = 3'b000;
    allowed[old] = 1'b1;
    allowed[next] = 1'b1;
    stop_high[old] = next_random() % 2;
    falls_to_stop[old] = OLD_SOURCE_CYCLES;
    select_time = $time;
    select_source(next);

    slower = (period(old) > period(next)) ? old : next;
    wait_for_expected(select_time, SWITCH_LIMIT_CYCLES * period(slower), taken_ps);
    if (taken_ps > worst_switch_ps[old][next]) begin
      worst_switch_ps[old][next] = taken_ps;
    end
    pair_count[old][next]++;
    current = next;
    check_steady(next);
  endtask

  task automatic pulse_reset(input bit in_high_phase);
    longint release_time;
    longint taken_ps;
    int length;

    @(posedge source[current]);
    if (in_high_phase) begin
      #(1 + random_below(HIGH_PS[current] - 1));
      resets_in_high[current]++;
    end else begin
      @(negedge source[current]);
      #(1 + random_below(LOW_PS[current] - 1));
      resets_in_low[current]++;
    end
    allowed = 3'b000;
    expected = NONE;
    rst_port_n = 1'b0;

    length = (next_random() % 2) ? RESET_MIN_PS : RESET_MIN_PS + random_below(2 * period(current));
    #(length);
    expected = current;
    expected_seen = 1'b0;
    allowed[current] = 1'b1;
    rst_port_n = 1'b1;
    release_time = $time;
    wait_for_expected(release_time, START_LIMIT_CYCLES * period(current), taken_ps);
    if (taken_ps > worst_start_ps[current]) begin
      worst_start_ps[current] = taken_ps;
    end
    check_steady(current);
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  int unsigned seed = 1;
  int pair_repeats = 8;
  int reset_repeats = 6;
  longint start_taken_ps;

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

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("pairs=%d", pair_repeats));
    void'($value$plusargs("resets=%d", reset_repeats));
    void'($value$plusargs("tolerance=%d", tolerance_ps));
    random_state = random_state ^ (seed * 32'h9E37_79B9);
    if (random_state == 0) begin
      random_state = 1;
    end
    $display("port_clock_mux_tb seed %0d, %0d switches per pair, %0d resets per phase and source", seed, pair_repeats, reset_repeats);

    // Power-up from the simulator's start state, clk_scan resting low
    // The reset is driven low one picosecond in, because an asynchronous clear
    // in the cell models acts on its edge and not on a level held from time 0.
    #1;
    rst_port_n = 1'b0;
    armed = 1'b1;
    start_source(PF);
    start_source(PH);
    #(RESET_MIN_PS + random_below(period(PF)));
    current = PF;
    expected = PF;
    expected_seen = 1'b0;
    allowed[PF] = 1'b1;
    rst_port_n = 1'b1;
    wait_for_expected($time, START_LIMIT_CYCLES * period(PF), start_taken_ps);
    worst_start_ps[PF] = start_taken_ps;
    check_steady(PF);
    $display("start from power-up: clk_pf passed %0d ps after the reset release", start_taken_ps);

    // Ordered pairs
    while (!pairs_done() && pair_count[0][1] + pair_count[0][2] + pair_count[1][0] + pair_count[1][2] + pair_count[2][0] + pair_count[2][1] < 40 * pair_repeats) begin
      int next;
      next = (current + 1 + random_below(2)) % 3;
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
    for (int from = 0; from < 3; from++) begin
      for (int to = 0; to < 3; to++) begin
        if (from != to) begin
          $display("switch %s to %s: %0d runs, slowest %0d ps, limit %0d ps", source_name(from), source_name(to), pair_count[from][to], worst_switch_ps[from][to], SWITCH_LIMIT_CYCLES * ((period(from) > period(to)) ? period(from) : period(to)));
          if (pair_count[from][to] < pair_repeats) begin
            report_error($sformatf("pair %s to %s ran %0d times", source_name(from), source_name(to), pair_count[from][to]));
          end
        end
      end
    end
    for (int index = 0; index < 3; index++) begin
      $display("reset with %s passed: %0d in high phase, %0d in low phase, slowest restart %0d ps", source_name(index), resets_in_high[index], resets_in_low[index], worst_start_ps[index]);
    end
    $display("pulses checked %0d, errors %0d", pulses_checked, errors);
    if (errors == 0 && pulses_checked > 0) begin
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
