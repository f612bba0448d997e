// =============================================================================
// config_data_skew_partition_tb.sv : skewed floor write, whole partition
// =============================================================================

`timescale 1ps / 1ps

module config_data_skew_partition_tb;

  parameter int CORR_LEN = 18;

  localparam int RING_PERIOD = 10000;
  localparam int CORE_PERIOD = 710;
  localparam int SCAN_PERIOD = 8000;

  // Floor 0x40 to 0x80. Bit 14 falls first and bit 15 rises BIT_GAP later,
  // so a load between them takes floor 0x00.
  localparam logic [7:0] THRESHOLD  = 8'h18;
  localparam logic [7:0] FLOOR_OLD  = 8'h40;
  localparam logic [7:0] FLOOR_NEW  = 8'h80;
  localparam int         BIT_GAP    = 300;

  // Arrival of bit 14 against the load edge, in sixths of a port cycle
  localparam int STEPS      = 6;
  localparam int FIRST_STEP = -12;
  localparam int LAST_STEP  = 6;
  localparam int OFFSETS    = LAST_STEP - FIRST_STEP + 1;

  // Window A at count 1 holds noise only. The case bursts start at index 1
  // to 76 of its window at count 150, so window B, opened on case count 143,
  // sees its first preamble samples at index 8 to 83.
  localparam int CASE_SAMPLES   = 500;
  localparam int FIRST_WINDOW   = 1;
  localparam int SECOND_WINDOW  = FIRST_WINDOW + 142;
  localparam int STREAM         = 320;
  localparam int FIRST_POSITION = 8;
  localparam int POSITION_STEP  = 5;

  // After a port reset an entry reaches the head at count 5 and a grant 16
  // core cycles after the release gives credit at count 7 at full rate, so
  // the window after the reset opens at count 10 there. At reduced rate it
  // opens at count 8, because a later window would open after the cfg_load
  // change of the earliest sweep points is seen.
  int reset_window = 10;

  localparam int TRAILER = 0;
  localparam int RESET   = 1;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  int   port_period = 709;
  logic clk_pf      = 1'b0;
  logic clk_ph      = 1'b0;
  logic clk_core    = 1'b0;
  logic clk_scan    = 1'b0;
  logic rate_sel    = 1'b0;
  logic rst_port_n  = 1'b1;
  logic rst_core_n  = 1'b1;

  initial begin
    forever begin
      #355 clk_pf = 1'b1;
      #354 clk_pf = 1'b0;
    end
  end

  initial begin
    forever begin
      #472 clk_ph = 1'b1;
      #471 clk_ph = 1'b0;
    end
  end

  always #(CORE_PERIOD / 2) clk_core = !clk_core;
  always #(SCAN_PERIOD / 2) clk_scan = !clk_scan;

  logic clk_drive;

  assign clk_drive = rate_sel ? clk_ph : clk_pf;

  // ---------------------------------------------------------------------------
  // Partition
  // ---------------------------------------------------------------------------

  logic [511:0] ch_data     = '0;
  logic         ch_valid    = 1'b0;
  logic [511:0] win_data;
  logic         win_valid;
  logic         win_first;
  logic         win_last;
  logic         win_grant   = 1'b0;
  logic         win_alive;
  logic [63:0]  sched_data  = '0;
  logic         sched_valid = 1'b0;
  logic         sched_ready;
  logic [15:0]  cfg_data    = {FLOOR_OLD, THRESHOLD};
  logic         cfg_load    = 1'b0;
  logic [2:0]   stat_event;
  logic [15:0]  scan_out;

  bma_port #(
    .CORR_LEN (CORR_LEN)
  ) dut (
    .ch_data     (ch_data),
    .ch_valid    (ch_valid),
    .clk_pf      (clk_pf),
    .clk_ph      (clk_ph),
    .rst_port_n  (rst_port_n),
    .rate_sel    (rate_sel),
    .win_data    (win_data),
    .win_valid   (win_valid),
    .win_first   (win_first),
    .win_last    (win_last),
    .win_grant   (win_grant),
    .win_alive   (win_alive),
    .sched_data  (sched_data),
    .sched_valid (sched_valid),
    .sched_ready (sched_ready),
    .cfg_data    (cfg_data),
    .cfg_load    (cfg_load),
    .ring_alive  (1'b1),
    .stat_event  (stat_event),
    .clk_core    (clk_core),
    .clk_scan    (clk_scan),
    .rst_core_n  (rst_core_n),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (16'b0),
    .scan_out    (scan_out)
  );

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
  // Stream
  // ---------------------------------------------------------------------------

  // Each sample is chosen from the count it will take, read from the
  // partition 1 ps after the edge, so the window contents do not depend on
  // where a reset ends.
  logic [511:0] case_samples [CASE_SAMPLES];
  bit           streaming   = 1'b0;
  int           case_offset = 0;
  int           count;
  int           case_index;

  always @(posedge clk_drive) begin
    #1;
    ch_valid = streaming;
    count = 0;
    if (dut.rst_n_port === 1'b1) begin
      count = int'(dut.u_capture_controller.sample_count) + int'(dut.sample_valid);
    end
    case_index = count + case_offset;
    if (case_index >= CASE_SAMPLES) begin
      case_index = CASE_SAMPLES - 1;
    end
    ch_data = case_samples[case_index];
  end

  // ---------------------------------------------------------------------------
  // Windows at the top side
  // ---------------------------------------------------------------------------

  int          windows = 0;
  logic [15:0] flags [2];
  logic [6:0]  indices [2][16];
  logic [31:0] starts [2];

  always @(posedge clk_core) begin
    if (win_valid === 1'b1 && win_last === 1'b1) begin
      if (windows < 2) begin
        for (int k = 0; k < 16; k++) begin
          flags[windows][k]   = win_data[8 * k + 7];
          indices[windows][k] = win_data[8 * k +: 7];
        end
        starts[windows] = win_data[175:144];
      end
      windows++;
    end
  end

  // ---------------------------------------------------------------------------
  // Port edges seen from the bench
  // ---------------------------------------------------------------------------

  // window_busy and after_reset are read half a cycle after each edge. The
  // load edge is the first that samples window_busy low after window A, or
  // the first out of reset.
  longint last_rise;
  longint busy_fall;
  longint busy_rise;
  longint reset_load;
  logic   busy_last  = 1'b0;
  logic   after_last = 1'b0;

  always @(posedge dut.clk_port) begin
    last_rise = $time;
  end

  always @(negedge dut.clk_port) begin
    if (busy_last === 1'b1 && dut.window_busy === 1'b0 && busy_fall < 0) begin
      busy_fall = last_rise;
    end
    if (busy_last === 1'b0 && dut.window_busy === 1'b1 && busy_fall >= 0 && busy_rise < 0) begin
      busy_rise = last_rise;
    end
    if (after_last === 1'b1 && dut.u_port_config.after_reset === 1'b0 && reset_load < 0) begin
      reset_load = last_rise;
    end
    busy_last  = dut.window_busy;
    after_last = dut.u_port_config.after_reset;
  end

  // ---------------------------------------------------------------------------
  // Configuration writes, as the ring node sends them
  // ---------------------------------------------------------------------------

  longint load_arrival;

  task automatic toggle_load(input longint delay);
    load_arrival = $time + delay;
    fork
      begin
        #(delay);
        cfg_load = !cfg_load;
      end
    join_none
  endtask

  // Bit 14 at the given time, bit 15 gap later, and the cfg_load change one
  // ring cycle after bit 14
  task automatic write_floor(input longint arrival, input int gap);
    #(arrival - $time);
    fork
      begin
        cfg_data[14] = FLOOR_NEW[6];
        #(gap);
        cfg_data[15] = FLOOR_NEW[7];
      end
    join_none
    toggle_load(RING_PERIOD);
  endtask

  task automatic load_old();
    cfg_data = {FLOOR_OLD, THRESHOLD};
    toggle_load(RING_PERIOD);
    #(RING_PERIOD + 30 * port_period);
    if (dut.threshold !== THRESHOLD || dut.floor !== FLOOR_OLD) begin
      fail($sformatf("threshold %02h floor %02h after the first load", dut.threshold, dut.floor));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Schedule and grants
  // ---------------------------------------------------------------------------

  task automatic push_entry(input logic [15:0] tag, input int start);
    @(posedge clk_core);
    sched_data  <= {16'h0000, tag, 32'(start)};
    sched_valid <= 1'b1;
    @(posedge clk_core);
    while (sched_ready !== 1'b1) begin
      @(posedge clk_core);
    end
    sched_valid <= 1'b0;
  endtask

  task automatic give_grant();
    @(posedge clk_core);
    win_grant <= !win_grant;
  endtask

  task automatic partition_reset();
    streaming = 1'b0;
    rst_port_n = 1'b0;
    #(18000);
    rst_port_n = 1'b1;
    wait (win_alive === 1'b1);
    windows = 0;
  endtask

  // ---------------------------------------------------------------------------
  // Tallies
  // ---------------------------------------------------------------------------

  int point;
  int points [2];
  int failures [2];
  int offset_failures [2][OFFSETS];
  int load_cycles [2];

  function automatic string input_name(input int scenario);
    if (scenario == TRAILER) begin
      return "input 1 (trailer)";
    end
    return "input 2 (reset)";
  endfunction

  function automatic string add_fault(input string faults, input string fault);
    return faults == "" ? fault : {faults, "; ", fault};
  endfunction

  // The checked window must flag every subcarrier at its preamble end
  function automatic string window_fault(input int number, input int start);
    string fault;
    fault = "";
    if (windows <= number) begin
      return "no trailer";
    end
    if (starts[number] !== 32'(start)) begin
      fault = add_fault(fault, $sformatf("window at count %0d, %0d expected", starts[number], start));
    end
    if (flags[number] !== 16'hFFFF) begin
      fault = add_fault(fault, $sformatf("flags %h", flags[number]));
    end
    for (int k = 0; k < 16; k++) begin
      if (flags[number][k] === 1'b1 && indices[number][k] !== 7'(FIRST_POSITION + POSITION_STEP * k + 2 * CORR_LEN - 2)) begin
        fault = add_fault(fault, $sformatf("subcarrier %0d at index %0d", k, indices[number][k]));
      end
    end
    return fault;
  endfunction

  // ---------------------------------------------------------------------------
  // Input 1: a second write while a load waits for window A's trailer
  // ---------------------------------------------------------------------------

  // The control point writes both bits together inside window A, and gives
  // the load edge in port cycles from the stream start
  task automatic run_trailer(input int step, input bit control);
    longint stream_edge;
    longint load_edge;
    longint arrival;
    string  fault;

    partition_reset();
    load_old();
    push_entry(16'h0A00 + 16'(point), FIRST_WINDOW);
    push_entry(16'h0B00 + 16'(point), SECOND_WINDOW);
    give_grant();
    #(40 * port_period);
    busy_fall   = -1;
    busy_rise   = -1;
    case_offset = 0;

    @(posedge clk_drive);
    stream_edge = $time;
    streaming   = 1'b1;
    load_edge   = stream_edge + longint'(load_cycles[TRAILER]) * port_period;
    arrival     = load_edge + longint'(step) * port_period / STEPS;

    fork
      begin
        // Threshold written again at count 9, so a load waits in window A
        #(longint'(FIRST_WINDOW + 8) * port_period);
        toggle_load(RING_PERIOD);
      end
      begin
        #(longint'(40) * port_period);
        give_grant();
      end
      begin
        if (control) begin
          #(longint'(60) * port_period);
          write_floor($time, 0);
        end else begin
          write_floor(arrival, BIT_GAP);
        end
      end
    join

    wait (windows >= 2);
    #(20 * port_period);
    streaming = 1'b0;

    fault = window_fault(1, SECOND_WINDOW);
    if (control) begin
      load_cycles[TRAILER] = int'((busy_fall + port_period - stream_edge) / port_period);
      $display("%s control: load edge %0d port cycles after the stream start, window B flags %h",
               input_name(TRAILER), load_cycles[TRAILER], flags[1]);
      if (fault != "") begin
        fail($sformatf("%s control: %s", input_name(TRAILER), fault));
      end
      return;
    end

    if (busy_fall + port_period != load_edge) begin
      fault = add_fault(fault, $sformatf("load edge at %0d ps, %0d ps planned", busy_fall + port_period,
                                         load_edge));
    end
    // The window must be busy within one edge of the cfg_load change at the
    // pin, before its synchronizer can show the change
    if (busy_rise < 0 || busy_rise >= load_arrival + port_period) begin
      fault = add_fault(fault, "window B did not open before the cfg_load change");
    end
    report(TRAILER, step, fault);
  endtask

  // ---------------------------------------------------------------------------
  // Input 2: a write that meets the load after a port reset
  // ---------------------------------------------------------------------------

  task automatic run_reset(input int step, input bit control);
    longint release_edge;
    longint load_edge;
    longint arrival;
    string  fault;

    partition_reset();
    load_old();
    case_offset = SECOND_WINDOW - reset_window;
    streaming   = 1'b1;
    #(20 * port_period);
    reset_load = -1;
    busy_fall  = 0;
    busy_rise  = -1;

    // Reset released a quarter cycle after a port edge
    @(posedge clk_drive);
    rst_port_n = 1'b0;
    #(18000 - port_period / 4);
    @(posedge clk_drive);
    release_edge = $time;
    #(port_period / 4);
    rst_port_n = 1'b1;
    windows    = 0;
    load_edge  = release_edge + longint'(load_cycles[RESET]) * port_period;
    arrival    = load_edge + longint'(step) * port_period / STEPS;

    fork
      push_entry(16'h0C00 + 16'(point), reset_window);
      begin
        repeat (16) @(posedge clk_core);
        win_grant <= !win_grant;
      end
      begin
        if (control) begin
          #(2 * port_period);
          write_floor($time, 0);
        end else begin
          write_floor(arrival, BIT_GAP);
        end
      end
    join

    wait (windows >= 1);
    #(20 * port_period);
    streaming = 1'b0;

    fault = window_fault(0, reset_window);
    if (control) begin
      load_cycles[RESET] = int'((reset_load - release_edge) / port_period);
      $display("%s control: load edge %0d port cycles after the release edge, window flags %h",
               input_name(RESET), load_cycles[RESET], flags[0]);
      if (fault != "") begin
        fail($sformatf("%s control: %s", input_name(RESET), fault));
      end
      return;
    end

    if (reset_load != load_edge) begin
      fault = add_fault(fault, $sformatf("load edge at %0d ps, %0d ps planned", reset_load, load_edge));
    end
    if (busy_rise < 0 || busy_rise >= load_arrival + port_period) begin
      fault = add_fault(fault, "the window did not open before the cfg_load change");
    end
    report(RESET, step, fault);
  endtask

  task automatic report(input int scenario, input int step, input string fault);
    points[scenario]++;
    if (fault != "") begin
      failures[scenario]++;
      offset_failures[scenario][step - FIRST_STEP]++;
      fail($sformatf("point %0d, %s, bit 14 %0d/%0d cycle from the load edge: %s", point, input_name(scenario),
                     step, STEPS, fault));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  string case_dir;

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) begin
      $display("no +case=DIR given");
      $display("BENCH FAIL");
      $fatal(1, "no case");
    end
    for (int i = 0; i < CASE_SAMPLES; i++) begin
      case_samples[i] = 'x;
    end
    $readmemh({case_dir, "/samples.hex"}, case_samples, 0, CASE_SAMPLES - 1);
    if ($isunknown(case_samples[CASE_SAMPLES - 1])) begin
      $display("cannot read %s/samples.hex", case_dir);
      $display("BENCH FAIL");
      $fatal(1, "no samples");
    end
    if ($test$plusargs("reduced")) begin
      rate_sel     = 1'b1;
      port_period  = 943;
      reset_window = 8;
    end
    $display("CORR_LEN %0d, port clock %0d ps", CORR_LEN, port_period);

    // The resets fall after time 0, so that the asynchronous clears see an edge
    #(1000);
    rst_core_n = 1'b0;
    rst_port_n = 1'b0;
    #(30000);
    rst_core_n = 1'b1;
    rst_port_n = 1'b1;

    point = 0;
    run_trailer(0, 1'b1);
    run_reset(0, 1'b1);
    for (int step = FIRST_STEP; step <= LAST_STEP; step++) begin
      point++;
      run_trailer(step, 1'b0);
      point++;
      run_reset(step, 1'b0);
    end

    for (int scenario = TRAILER; scenario <= RESET; scenario++) begin
      $display("%s: failed points by bit 14 arrival (sixths of a port cycle from the load edge)",
               input_name(scenario));
      for (int slot = 0; slot < OFFSETS; slot++) begin
        $display("  %4d  %s", slot + FIRST_STEP, offset_failures[scenario][slot] != 0 ? "failed" : "passed");
      end
      $display("%s: %0d sweep points, %0d failed", input_name(scenario), points[scenario], failures[scenario]);
    end
    $display("%0d sweep points, %0d failed, %0d errors", points[TRAILER] + points[RESET],
             failures[TRAILER] + failures[RESET], errors);
    if (errors == 0 && points[TRAILER] + points[RESET] == 2 * OFFSETS) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "skewed floor write at the partition failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(64'd500_000_000);
    $display("watchdog: the run did not finish");
    $display("BENCH FAIL");
    $fatal(1, "skewed floor write at the partition stopped by its watchdog");
  end

endmodule
