// =============================================================================
// config_data_skew_tb.sv : configuration loads against skewed cfg_data bits
// =============================================================================

`timescale 1ps / 1ps

module config_data_skew_tb;

  localparam int RING_PERIOD = 10000;
  localparam int CROSSING    = 1350;

  localparam logic [7:0]  THRESHOLD_DEFAULT = 8'h08;
  localparam logic [7:0]  FLOOR_DEFAULT     = 8'h40;
  localparam logic [10:0] CORE_DEFAULT      = {3'd3, 8'h40};
  localparam logic [15:0] PORT_DEFAULT      = {FLOOR_DEFAULT, THRESHOLD_DEFAULT};

  // Arrival of the first changed bit against the load edge, in sixths of the
  // receiver cycle. The sweep starts ten cycles ahead, so that a load falls in
  // every cycle in which the settled word holds while its samples disagree.
  localparam int STEPS      = 6;
  localparam int FIRST_STEP = -60;
  localparam int LAST_STEP  = 6;
  localparam int OFFSETS    = LAST_STEP - FIRST_STEP + 1;
  localparam int PASSES     = 8;
  localparam int LOAD_EDGE  = (STEPS - 1 - FIRST_STEP) / STEPS + 3;

  localparam int RESET_CYCLES = 24;
  localparam int SETTLE       = 8;

  localparam int TRAILER = 0;
  localparam int RESET   = 1;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  // Receivers 0 to 3 are partitions on 708, 714, 942 and 946 ps, receiver 4
  // the core copy on 709 ps. None divides the 10 ns ring cycle.
  localparam int RECEIVERS = 5;
  localparam int CORE      = 4;
  localparam int HIGH_TIME [RECEIVERS] = '{354, 357, 471, 473, 355};
  localparam int LOW_TIME  [RECEIVERS] = '{354, 357, 471, 473, 354};

  logic [RECEIVERS-1:0] clk = '0;

  for (genvar r = 0; r < RECEIVERS; r++) begin : gen_clock
    initial begin
      #(37 * r + 11);
      forever begin
        clk[r] = 1'b1;
        #(HIGH_TIME[r]);
        clk[r] = 1'b0;
        #(LOW_TIME[r]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Receivers
  // ---------------------------------------------------------------------------

  logic [RECEIVERS-1:0][15:0] cfg_data = '0;
  logic [RECEIVERS-1:0]       cfg_load = '0;
  logic [RECEIVERS-1:0]       rst_n    = '0;
  logic [RECEIVERS-1:0]       busy     = '0;
  logic [RECEIVERS-1:0][15:0] value;

  for (genvar p = 0; p < 4; p++) begin : gen_port
    logic [7:0] threshold;
    logic [7:0] floor;

    port_config #(
      .THRESHOLD_DEFAULT (THRESHOLD_DEFAULT),
      .FLOOR_DEFAULT     (FLOOR_DEFAULT)
    ) u_config (
      .clk         (clk[p]),
      .rst_n       (rst_n[p]),
      .cfg_data    (cfg_data[p]),
      .cfg_load    (cfg_load[p]),
      .ring_alive  (1'b1),
      .window_busy (busy[p]),
      .threshold   (threshold),
      .floor       (floor),
      .event_pulse (3'b000),
      .stat_event  ()
    );

    assign value[p] = {floor, threshold};
  end

  logic [10:0] core_value;

  config_receiver #(
    .WIDTH   (11),
    .DEFAULT (CORE_DEFAULT)
  ) u_core_config (
    .clk        (clk[CORE]),
    .rst_n      (rst_n[CORE]),
    .cfg_data   (cfg_data[CORE][10:0]),
    .cfg_load   (cfg_load[CORE]),
    .ring_alive (1'b1),
    .value      (core_value)
  );

  assign value[CORE] = {5'b00000, core_value};

  // ---------------------------------------------------------------------------
  // Errors
  // ---------------------------------------------------------------------------

  localparam int SHOWN = 40;

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= SHOWN) begin
      $display("ERROR %0t ps: %s", $time, text);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Written values
  // ---------------------------------------------------------------------------

  // Each change rewrites one field with both rising and falling bits. The
  // partitions change the floor on even passes and the threshold on odd ones,
  // the core copy its low byte on even passes and its top three bits on odd
  // ones. The kept field and the kept top bits alternate with their
  // complements, so every bit is held at 0 in one pass and at 1 in another.
  localparam logic [7:0] OLD_FIELD  [PASSES] = '{8'h40, 8'h18, 8'h80, 8'h5A, 8'h33, 8'hC3, 8'h0F, 8'h81};
  localparam logic [7:0] NEW_FIELD  [PASSES] = '{8'h80, 8'h24, 8'h40, 8'hA5, 8'hCC, 8'h3C, 8'hF0, 8'h7E};
  localparam logic [7:0] KEPT_FIELD [PASSES] = '{8'h18, 8'h60, 8'hE7, 8'h9F, 8'h18, 8'h60, 8'hE7, 8'h9F};

  function automatic logic [15:0] written(input int r, input int pass, input bit new_value);
    logic [7:0] field;
    logic [2:0] top;
    field = new_value ? NEW_FIELD[pass] : OLD_FIELD[pass];
    if (r == CORE) begin
      if (pass % 2 == 0) begin
        top = pass % 4 == 0 ? 3'b010 : 3'b101;
        return {5'b00000, top, field};
      end
      top = (new_value ^ (pass % 4 == 3)) ? 3'b101 : 3'b010;
      return {5'b00000, top, KEPT_FIELD[pass]};
    end
    return pass % 2 == 0 ? {field, KEPT_FIELD[pass]} : {KEPT_FIELD[pass], field};
  endfunction

  // Falling bits arrive early and rising bits late on even passes, the other
  // way round on odd ones, each group spread over 400 ps of the bound
  function automatic int bit_delay(input logic [15:0] old_word, input logic [15:0] new_word, input int index,
                                   input int pass);
    int  rank;
    int  size;
    bit  rising;
    bit  early;
    rising = new_word[index];
    rank = 0;
    size = 0;
    for (int i = 0; i < 16; i++) begin
      if (old_word[i] != new_word[i] && new_word[i] == rising) begin
        if (i < index) begin
          rank++;
        end
        size++;
      end
    end
    early = rising ^ (pass % 2 == 0);
    if (early) begin
      return size > 1 ? rank * 400 / (size - 1) : 0;
    end
    return CROSSING - 400 + (size > 1 ? rank * 400 / (size - 1) : 400);
  endfunction

  // ---------------------------------------------------------------------------
  // Watch at every receiver edge
  // ---------------------------------------------------------------------------

  // Between edges a receiver must hold the old value, the new value (once
  // taken, never the old again), or its defaults while reset was sampled
  bit [RECEIVERS-1:0]  watch = '0;
  logic [15:0]         watch_old [RECEIVERS];
  logic [15:0]         watch_new [RECEIVERS];
  bit [RECEIVERS-1:0]  reset_sampled = '0;
  bit [RECEIVERS-1:0]  taken = '0;
  string               watch_fault [RECEIVERS];

  for (genvar r = 0; r < RECEIVERS; r++) begin : gen_watch
    logic [15:0] defaults;
    string       fault;

    assign defaults = r == CORE ? {5'b00000, CORE_DEFAULT} : PORT_DEFAULT;

    always @(posedge clk[r]) begin
      reset_sampled[r] = !rst_n[r];
    end

    always @(negedge clk[r]) begin
      if (watch[r]) begin
        fault = "";
        if (reset_sampled[r]) begin
          if (value[r] !== defaults) begin
            fault = $sformatf("%04h in reset, defaults %04h expected", value[r], defaults);
          end
        end else if (value[r] === watch_new[r]) begin
          taken[r] = 1'b1;
        end else if (value[r] !== watch_old[r]) begin
          fault = $sformatf("%04h, neither the old %04h nor the new %04h", value[r], watch_old[r],
                            watch_new[r]);
        end else if (taken[r]) begin
          fault = $sformatf("back to the old %04h after the new was taken", value[r]);
        end
        if (fault != "" && watch_fault[r] == "") begin
          watch_fault[r] = $sformatf("%s (%0t ps)", fault, $time);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Tallies
  // ---------------------------------------------------------------------------

  function automatic string scenario_name(input int scenario);
    if (scenario == TRAILER) begin
      return "trailer";
    end
    return "reset";
  endfunction

  int points [2][RECEIVERS];
  int failures [2][RECEIVERS];
  int offset_failures [2][RECEIVERS][OFFSETS];
  bit [RECEIVERS-1:0] done = '0;

  // ---------------------------------------------------------------------------
  // Sweep, one process a receiver
  // ---------------------------------------------------------------------------

  // window_busy and rst_n change 1 ps after a receiver edge, as a register
  // output would, so that no receiver takes them at the edge that sets them.
  for (genvar r = 0; r < RECEIVERS; r++) begin : gen_sweep
    localparam int PERIOD = HIGH_TIME[r] + LOW_TIME[r];

    // A ring write as the ring node sends it. The bits change together on a
    // ring edge and reach the receiver within the crossing bound, and the
    // cfg_load change follows one ring cycle later.
    task automatic deliver(input logic [15:0] new_word, input int pass, input bit skewed, input int load_delay,
                           output longint load_arrival);
      logic [15:0] old_word;
      old_word = cfg_data[r];
      for (int i = 0; i < 16; i++) begin
        if (old_word[i] != new_word[i]) begin
          automatic int index = i;
          automatic bit level = new_word[i];
          automatic int delay = skewed ? bit_delay(old_word, new_word, i, pass) : 0;
          fork
            begin
              #(delay);
              cfg_data[r][index] = level;
            end
          join_none
        end
      end
      load_arrival = $time + RING_PERIOD + load_delay;
      fork
        begin
          #(RING_PERIOD + load_delay);
          cfg_load[r] = !cfg_load[r];
        end
      join_none
    endtask

    task automatic run_point(input int scenario, input int pass, input int step);
      logic [15:0] old_word;
      logic [15:0] new_word;
      longint      load_edge;
      longint      first_arrival;
      longint      load_arrival;
      longint      window_edge;
      logic [15:0] window_value;
      int          earliest;
      int          load_delay;
      string       fault;

      old_word   = written(r, pass, 1'b0);
      new_word   = written(r, pass, 1'b1);
      load_delay = (pass * 397 + r * 131) % (CROSSING + 1);

      // Old value loaded and settled
      deliver(old_word, pass, 1'b0, load_delay, load_arrival);
      repeat ((RING_PERIOD + CROSSING) / PERIOD + SETTLE) @(posedge clk[r]);
      if (value[r] !== old_word) begin
        fail($sformatf("receiver %0d pass %0d step %0d: %04h before the change, %04h written", r, pass, step,
                       value[r], old_word));
      end

      // A window opens and a load of the same value waits for its trailer, or
      // the receiver goes into reset. The core copy has no window, so its
      // trailer points are plain skewed writes.
      if (scenario == TRAILER) begin
        #1 busy[r] = r != CORE;
        repeat (4) @(posedge clk[r]);
        deliver(old_word, pass, 1'b0, load_delay, load_arrival);
        repeat ((RING_PERIOD + CROSSING) / PERIOD + SETTLE) @(posedge clk[r]);
      end else begin
        #1 rst_n[r] = 1'b0;
        repeat (RESET_CYCLES) @(posedge clk[r]);
      end

      // The load edge is the first edge that samples window_busy low or the
      // reset released
      load_edge     = $time + LOAD_EDGE * PERIOD;
      earliest      = CROSSING;
      for (int i = 0; i < 16; i++) begin
        if (old_word[i] != new_word[i] && bit_delay(old_word, new_word, i, pass) < earliest) begin
          earliest = bit_delay(old_word, new_word, i, pass);
        end
      end
      first_arrival = load_edge + longint'(step) * PERIOD / STEPS;
      watch_old[r] = old_word;
      watch_new[r]  = new_word;
      watch_fault[r]  = "";
      taken[r]        = 1'b0;
      watch[r]        = 1'b1;
      fault           = "";

      fork
        begin
          repeat (LOAD_EDGE - 1) @(posedge clk[r]);
          if (scenario == TRAILER) begin
            #1 busy[r] = 1'b0;
          end else begin
            #1 rst_n[r] = 1'b1;
          end
          @(posedge clk[r]);
          if ($time != load_edge) begin
            fault = $sformatf("load edge at %0d ps, %0d ps planned", $time, load_edge);
          end

          // The next window opens at the second edge after the load edge
          @(posedge clk[r]);
          window_edge = $time + PERIOD;
          #1 busy[r] = r != CORE;
          @(negedge clk[r]);
          @(negedge clk[r]);
          window_value = value[r];
        end
        begin
          if (first_arrival - longint'(earliest) < $time) begin
            fault = $sformatf("first bit planned at %0d ps, already past", first_arrival);
          end else begin
            #(first_arrival - longint'(earliest) - $time);
          end
          deliver(new_word, pass, 1'b1, load_delay, load_arrival);
        end
      join

      // A cfg_load change is applied at the third edge after it arrives. Even
      // at the earliest first bit it arrives later than three edges before the
      // window opens, so the write's own load waits for the next trailer.
      if (fault == "" && r != CORE && load_arrival <= window_edge - 3 * PERIOD) begin
        fault = $sformatf("cfg_load changed at %0d ps, seen before the window opened at %0d ps", load_arrival,
                          window_edge);
      end
      if (load_arrival > $time) begin
        #(load_arrival - $time);
      end
      repeat (SETTLE) @(posedge clk[r]);
      #1;
      if (fault == "" && r != CORE && value[r] !== window_value) begin
        fault = $sformatf("window changed from %04h to %04h while open", window_value, value[r]);
      end
      busy[r] = 1'b0;
      repeat (SETTLE) @(posedge clk[r]);
      @(negedge clk[r]);
      watch[r] = 1'b0;

      if (watch_fault[r] != "") begin
        fault = watch_fault[r];
      end else if (fault == "" && value[r] !== new_word) begin
        fault = $sformatf("%04h at the end, the new %04h expected", value[r], new_word);
      end
      points[scenario][r]++;
      if (fault != "") begin
        failures[scenario][r]++;
        offset_failures[scenario][r][step - FIRST_STEP]++;
        fail($sformatf("receiver %0d %s pass %0d, first bit %0d/%0d cycle from the load edge: %s", r,
                       scenario_name(scenario), pass, step, STEPS, fault));
      end
    endtask

    initial begin
      repeat (4) @(posedge clk[r]);
      #1 rst_n[r] = 1'b1;
      repeat (4) @(posedge clk[r]);
      for (int scenario = TRAILER; scenario <= RESET; scenario++) begin
        for (int pass = 0; pass < PASSES; pass++) begin
          for (int step = FIRST_STEP; step <= LAST_STEP; step++) begin
            run_point(scenario, pass, step);
          end
        end
      end
      done[r] = 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Results
  // ---------------------------------------------------------------------------

  int total_points;
  int total_failures;
  string row;

  initial begin
    wait (done == '1);

    for (int scenario = TRAILER; scenario <= RESET; scenario++) begin
      $display("%s: failed points by first bit arrival (sixths of a cycle from the load edge)",
               scenario == TRAILER ? string'("waiting load's trailer") : string'("load after reset"));
      $display("  step   708 ps   714 ps   942 ps   946 ps   core");
      for (int slot = 0; slot < OFFSETS; slot++) begin
        row = $sformatf("  %4d", slot + FIRST_STEP);
        for (int r = 0; r < RECEIVERS; r++) begin
          row = {row, $sformatf("  %4d/%0d", offset_failures[scenario][r][slot], PASSES)};
        end
        $display("%s", row);
      end
    end

    total_points   = 0;
    total_failures = 0;
    for (int scenario = TRAILER; scenario <= RESET; scenario++) begin
      for (int r = 0; r < RECEIVERS; r++) begin
        $display("%s, receiver %0d: %0d sweep points, %0d failed", scenario_name(scenario), r,
                 points[scenario][r], failures[scenario][r]);
        total_points += points[scenario][r];
        total_failures += failures[scenario][r];
      end
    end
    $display("%0d sweep points, %0d failed, %0d errors", total_points, total_failures, errors);
    if (errors == 0 && total_points == 2 * RECEIVERS * PASSES * OFFSETS) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "configuration loads against skewed cfg_data failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(64'd2_000_000_000);
    $display("watchdog: the run did not finish");
    $display("BENCH FAIL");
    $fatal(1, "configuration loads against skewed cfg_data stopped by its watchdog");
  end

endmodule
