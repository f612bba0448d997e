// =============================================================================
// static_clock_mux_timed_tb.sv : static clk_scan mux with routed delays
// =============================================================================

`timescale 1ps/1fs

module static_clock_mux_timed_tb;

  `include "path_delays.svh"

  // ---------------------------------------------------------------------------
  // Sources and limits
  // ---------------------------------------------------------------------------

  localparam int FUNCTIONAL = 0;
  localparam int SCAN = 1;
  localparam int NONE = 2;
  localparam int POINTS = 2;
  localparam int HISTORY = 8;
  localparam real MATCH_PS = 1.0;
  localparam real SCAN_HALF_PS = 4000.0;

  real half_ps [2];
  real reset_min_ps = 16000.0;
  string functional_name = "clk_core";

  logic [1:0] source = 2'b00;
  logic scan_mode = 1'b0;

  // Every reset of the level, asserted low. It reaches no cell of the cone,
  // and only marks when scan_mode may change.
  logic resets_n = 1'b0;
  wire mux_out;
  wire leaf_clock;
  wire [POINTS-1:0] point = {leaf_clock, mux_out};

  static_clock_mux_cone dut (
    .clk_functional (source[FUNCTIONAL]),
    .clk_scan       (source[SCAN]),
    .scan_mode      (scan_mode),
    .mux_out        (mux_out),
    .leaf_clock     (leaf_clock)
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

  int unsigned random_state = 32'h2468_ace1;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic real random_ps(input real limit);
    return limit * real'(next_random() % 100000) / 100000.0;
  endfunction

  function automatic string source_name(input int index);
    return (index == FUNCTIONAL) ? functional_name : "clk_scan";
  endfunction

  function automatic string point_name(input int index);
    return (index == 0) ? "mux_out" : "leaf";
  endfunction

  function automatic real max_real(input real first, input real second);
    return (first > second) ? first : second;
  endfunction

  // ---------------------------------------------------------------------------
  // Free-running sources
  // ---------------------------------------------------------------------------

  realtime rise_history [2][HISTORY];
  realtime fall_history [2][HISTORY];
  bit started = 1'b0;

  task automatic run_source(input int index);
    wait (started);
    #(1.0 + random_ps(2.0 * half_ps[index]));
    forever begin
      for (int slot = HISTORY - 1; slot > 0; slot--) begin
        rise_history[index][slot] = rise_history[index][slot - 1];
      end
      rise_history[index][0] = $realtime;
      source[index] = 1'b1;
      #(half_ps[index]);
      for (int slot = HISTORY - 1; slot > 0; slot--) begin
        fall_history[index][slot] = fall_history[index][slot - 1];
      end
      fall_history[index][0] = $realtime;
      source[index] = 1'b0;
      #(half_ps[index]);
    end
  endtask

  initial run_source(FUNCTIONAL);
  initial run_source(SCAN);

  // ---------------------------------------------------------------------------
  // Select rule
  // ---------------------------------------------------------------------------

  int errors = 0;

  task automatic report_error(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0.3f ps: %s", $realtime, message);
    end
  endtask

  // The rule of the design: scan_mode changes only while every reset is
  // asserted.
  always @(scan_mode) begin
    if (resets_n !== 1'b0 && started) begin
      report_error("scan_mode changed while the resets were released");
    end
  end

  // Select changes and reset windows, by time
  realtime select_times [$];
  realtime window_start [$];
  realtime window_end [$];

  function automatic int selected_at(input realtime stamp);
    int selected;
    selected = FUNCTIONAL;
    foreach (select_times[index]) begin
      if (select_times[index] <= stamp) begin
        selected = (index % 2 == 0) ? SCAN : FUNCTIONAL;
      end
    end
    return selected;
  endfunction

  // The reset window that holds this time, or -1. An open window ends at the
  // end of time.
  function automatic int window_at(input realtime stamp);
    foreach (window_start[index]) begin
      if (stamp >= window_start[index] && (index >= window_end.size() || stamp <= window_end[index])) begin
        return index;
      end
    end
    return -1;
  endfunction

  // ---------------------------------------------------------------------------
  // Pulse monitors
  // ---------------------------------------------------------------------------

  int whole_pulses [POINTS];
  int cut_pulses [POINTS];
  realtime shortest_whole_high [POINTS][2];
  realtime shortest_whole_low [POINTS][2];
  realtime shortest_cut [POINTS];

  // The edge of the unselected clock can land in the same picosecond by
  // chance, so only the selected source is matched.
  function automatic int rise_source(input int where, output realtime source_time);
    for (int index = 0; index < 2; index++) begin
      for (int slot = 0; slot < HISTORY; slot++) begin
        realtime lag;
        lag = $realtime - rise_history[index][slot] - PATH_RISE[where][index];
        if (lag > -MATCH_PS && lag < MATCH_PS && selected_at(rise_history[index][slot]) == index) begin
          source_time = rise_history[index][slot];
          return index;
        end
      end
    end
    source_time = -1.0;
    return -1;
  endfunction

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

  // A whole pulse follows a rise and the next fall of the selected source by
  // the path delays. Any other pulse is cut, and must end inside the reset
  // window in which scan_mode changed, so it reaches only registers held in
  // reset.
  for (genvar where = 0; where < POINTS; where++) begin : gen_monitor
    realtime pulse_rise = -1.0;
    realtime pulse_source_time = -1.0;
    int pulse_source = NONE;
    realtime last_fall = -1.0;
    int last_source = NONE;

    always @(posedge point[where]) begin
      if (started) begin
        realtime source_time;
        int found;
        found = rise_source(where, source_time);
        pulse_source = (found >= 0) ? found : NONE;
        pulse_source_time = source_time;
        pulse_rise = $realtime;
        if (found >= 0 && last_source != NONE && last_fall >= 0.0) begin
          realtime low_ps;
          realtime allowance;
          low_ps = $realtime - last_fall;
          allowance = max_real(0.0, PATH_FALL[where][last_source] - PATH_RISE[where][found]);
          if (low_ps < half_ps[found] - allowance - MATCH_PS && window_at($realtime) < 0) begin
            report_error($sformatf("low pulse of %0.1f ps at %s before %s outside reset", low_ps, point_name(where), source_name(found)));
          end
          if (low_ps < shortest_whole_low[where][found] && last_source == found) begin
            shortest_whole_low[where][found] = low_ps;
          end
        end
      end
    end

    always @(negedge point[where]) begin
      if (started && pulse_rise >= 0.0) begin
        realtime high_ps;
        high_ps = $realtime - pulse_rise;
        if (pulse_source != NONE && fall_matches(where, pulse_source, pulse_source_time)) begin
          whole_pulses[where]++;
          if (high_ps < shortest_whole_high[where][pulse_source]) begin
            shortest_whole_high[where][pulse_source] = high_ps;
          end
          last_source = pulse_source;
        end else begin
          int window;
          window = window_at(pulse_rise);
          cut_pulses[where]++;
          if (high_ps < shortest_cut[where]) begin
            shortest_cut[where] = high_ps;
          end
          if (window < 0 || window_at($realtime) != window) begin
            report_error($sformatf("cut pulse of %0.1f ps at %s outside a reset window", high_ps, point_name(where)));
          end else begin
            $display("cut pulse of %0.1f ps at %s in reset window %0d", high_ps, point_name(where), window);
          end
          last_source = NONE;
        end
        last_fall = $realtime;
      end
      pulse_rise = -1.0;
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  int unsigned seed = 1;
  int changes = 12;
  bit unsafe_select = 1'b0;
  string corner = "unnamed";
  realtime slower_half;
  realtime latest_arrival;

  // A change lands at a random time, or inside a high phase of the clock in
  // use, so that the cut pulse that the rule allows for is made on purpose.
  task automatic change_select(input bit inside_high);
    int selected;
    selected = scan_mode ? SCAN : FUNCTIONAL;
    if (inside_high) begin
      @(posedge source[selected]);
      #(1.0 + random_ps(half_ps[selected] - 2.0));
    end else begin
      #(1.0 + random_ps(2.0 * slower_half));
    end
    select_times.push_back($realtime);
    scan_mode = !scan_mode;
  endtask

  initial begin
    half_ps[FUNCTIONAL] = 354.5;
    half_ps[SCAN] = SCAN_HALF_PS;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("changes=%d", changes));
    void'($value$plusargs("functional_half_ps=%f", half_ps[FUNCTIONAL]));
    void'($value$plusargs("functional=%s", functional_name));
    void'($value$plusargs("reset_min_ps=%f", reset_min_ps));
    void'($value$plusargs("corner=%s", corner));
    unsafe_select = $test$plusargs("unsafe_select");
    random_state = random_state ^ (seed * 32'h9E37_79B9);
    if (random_state == 0) begin
      random_state = 1;
    end
    slower_half = max_real(half_ps[FUNCTIONAL], half_ps[SCAN]);
    latest_arrival = 0.0;
    for (int where = 0; where < POINTS; where++) begin
      shortest_cut[where] = 1.0e9;
      for (int index = 0; index < 2; index++) begin
        shortest_whole_high[where][index] = 1.0e9;
        shortest_whole_low[where][index] = 1.0e9;
        latest_arrival = max_real(latest_arrival, max_real(PATH_RISE[where][index], PATH_FALL[where][index]));
      end
    end
    for (int index = 0; index < 2; index++) begin
      for (int slot = 0; slot < HISTORY; slot++) begin
        rise_history[index][slot] = -1.0e9;
        fall_history[index][slot] = -1.0e9;
      end
    end
    $display("static_clock_mux_timed_tb %s corner %s seed %0d, %0d select changes", functional_name, corner, seed, changes);
    for (int where = 0; where < POINTS; where++) begin
      for (int index = 0; index < 2; index++) begin
        $display("path %s to %s: rise %0.3f ps, fall %0.3f ps", source_name(index), point_name(where), PATH_RISE[where][index], PATH_FALL[where][index]);
      end
    end

    window_start.push_back(0.0);
    #1;
    started = 1'b1;
    #(reset_min_ps);

    for (int change = 0; change < changes; change++) begin
      realtime asserted;

      // Run on the selected clock with the resets released
      window_end.push_back($realtime);
      $display("RESET WINDOW %0.3f %0.3f", window_start[window_start.size() - 1], $realtime);
      resets_n = 1'b1;
      #(8.0 * slower_half * 2.0 + random_ps(2.0 * slower_half));

      // A deliberate breach of the rule, to see the assertion fire
      if (unsafe_select && change == changes / 2) begin
        change_select(1'b1);
        #(4.0 * slower_half);
      end

      // Assert, change the select in the window, release after the minimum
      // length and after every cut pulse has reached the leaf
      resets_n = 1'b0;
      asserted = $realtime;
      window_start.push_back(asserted);
      #(1.0 + random_ps(2.0 * slower_half));
      change_select(change % 2 == 0);
      #(max_real(reset_min_ps - ($realtime - asserted), 2.0 * slower_half + latest_arrival + 1.0));
    end
    window_end.push_back($realtime);
    $display("RESET WINDOW %0.3f %0.3f", window_start[window_start.size() - 1], $realtime);
    resets_n = 1'b1;
    #(8.0 * slower_half * 2.0);

    // Results
    for (int where = 0; where < POINTS; where++) begin
      for (int index = 0; index < 2; index++) begin
        $display("FIGURE static %s %s %s high_ps %0.1f low_ps %0.1f", functional_name, point_name(where), source_name(index), shortest_whole_high[where][index], shortest_whole_low[where][index]);
        if (shortest_whole_high[where][index] >= 1.0e9) begin
          report_error($sformatf("no whole pulse of %s at %s", source_name(index), point_name(where)));
        end
        if (shortest_whole_high[where][index] < half_ps[index] - max_real(0.0, PATH_RISE[where][index] - PATH_FALL[where][index]) - MATCH_PS) begin
          report_error($sformatf("whole pulse of %0.1f ps from %s at %s", shortest_whole_high[where][index], source_name(index), point_name(where)));
        end
      end
      $display("FIGURE static %s %s whole %0d cut %0d shortest_cut_ps %0.1f", functional_name, point_name(where), whole_pulses[where], cut_pulses[where], (cut_pulses[where] > 0) ? shortest_cut[where] : 0.0);
    end
    $display("select changes %0d, errors %0d", changes, errors);
    if (errors == 0 && whole_pulses[0] > 0 && whole_pulses[1] > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish(0);
  end

  initial begin
    #(64'd400_000_000);
    $display("ERROR: time limit reached");
    $display("BENCH FAIL");
    $finish(0);
  end

endmodule
