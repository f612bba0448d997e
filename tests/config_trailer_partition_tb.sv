// =============================================================================
// config_trailer_partition_tb.sv : ring reset across a trailer, whole partition
// =============================================================================

`timescale 1ps / 1ps

module config_trailer_partition_tb;

  parameter int CORR_LEN = 18;

  localparam int RING_PERIOD = 10000;
  localparam int CORE_PERIOD = 710;
  localparam int SCAN_PERIOD = 8000;
  localparam int FULL_PERIOD = 708;
  localparam int RATE_PERIOD = 944;

  localparam logic [7:0] THRESHOLD_DEFAULT = 8'((4 * CORR_LEN) / 3);
  localparam logic [7:0] FLOOR_DEFAULT     = 8'h40;

  // Both settings flag nothing, because T of 8L + 1 or more passes no span
  localparam logic [7:0] THRESHOLD_BEFORE  = 8'hF0;
  localparam logic [7:0] THRESHOLD_WAITING = 8'hFF;
  localparam logic [7:0] FLOOR_HELD        = 8'h30;

  // Offsets of the port clock edge at which window_busy falls from the first
  // ring edge in reset, in port cycles
  localparam int FIRST_OFFSET = -6;
  localparam int LAST_OFFSET  = 8;
  localparam int OFFSETS      = LAST_OFFSET - FIRST_OFFSET + 1;
  localparam int PASSES       = 8;

  // Legal delays of ring_alive after cfg_data, up to the 1,350 ps bound
  localparam int ALIVE_DELAY [4] = '{100, 500, 900, 1350};

  // The second window holds the samples of the case from its count 0 on,
  // shifted by SHIFT, so it sees the same burst and history as the case
  // window at count 150. The first window opens at count 150 of the case.
  localparam int CASE_SAMPLES  = 500;
  localparam int CASE_START    = 150;
  localparam int SHIFT         = 200;
  localparam int STREAM        = SHIFT + CASE_SAMPLES;
  localparam int FIRST_WINDOW  = CASE_START;
  localparam int SECOND_WINDOW = CASE_START + SHIFT;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  int   port_period = FULL_PERIOD;
  logic clk_pf      = 1'b0;
  logic clk_ph      = 1'b0;
  logic clk_core    = 1'b0;
  logic clk_scan    = 1'b0;
  logic clk_ring    = 1'b0;
  logic rate_sel    = 1'b0;
  logic rst_port_n  = 1'b1;
  logic rst_core_n  = 1'b1;
  logic rst_n_ring  = 1'b0;
  logic rst_n_top   = 1'b0;

  always #(FULL_PERIOD / 2) clk_pf = !clk_pf;
  always #(RATE_PERIOD / 2) clk_ph = !clk_ph;
  always #(CORE_PERIOD / 2) clk_core = !clk_core;
  always #(SCAN_PERIOD / 2) clk_scan = !clk_scan;
  always #(RING_PERIOD / 2) clk_ring = !clk_ring;

  logic clk_drive;

  assign clk_drive = rate_sel ? clk_ph : clk_pf;

  // ---------------------------------------------------------------------------
  // Ring node
  // ---------------------------------------------------------------------------

  logic [15:0]      ring_in = '0;
  logic [15:0]      ring_out;
  logic [3:0][15:0] cfg_data;
  logic [3:0]       cfg_load;
  logic             ring_alive;
  logic [2:0]       stat_event;

  ring_node #(
    .THRESHOLD_DEFAULT (THRESHOLD_DEFAULT),
    .FLOOR_DEFAULT     (FLOOR_DEFAULT)
  ) u_ring (
    .clk_ring     (clk_ring),
    .rst_n_ring   (rst_n_ring),
    .clk_core     (clk_core),
    .rst_n_core   (rst_n_top),
    .ring_in      (ring_in),
    .ring_out     (ring_out),
    .cfg_data     (cfg_data),
    .cfg_load     (cfg_load),
    .ring_alive   (ring_alive),
    .stat_event   ({9'b0, stat_event}),
    .port_active  (4'b0001),
    .core_active  (1'b1),
    .discard      (1'b0),
    .round_cycles (16'h0000),
    .latency_max  (16'h0000),
    .mu0          (),
    .lambda_shift ()
  );

  int   alive_delay = ALIVE_DELAY[0];
  logic alive_port  = 1'b0;

  always @(ring_alive) begin
    alive_port <= #(alive_delay) ring_alive;
  end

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
    .cfg_data    (cfg_data[0]),
    .cfg_load    (cfg_load[0]),
    .ring_alive  (alive_port),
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
  // Ring access
  // ---------------------------------------------------------------------------

  task automatic ring_write(input logic [7:0] address, input logic [15:0] value);
    @(negedge clk_ring);
    ring_in = {2'b11, 6'd0, address};
    @(negedge clk_ring);
    ring_in = value;
    @(negedge clk_ring);
    ring_in = 16'h0000;
  endtask

  task automatic ring_cycles(input int count);
    repeat (count) @(negedge clk_ring);
  endtask

  // ---------------------------------------------------------------------------
  // Windows at the top side
  // ---------------------------------------------------------------------------

  // A trailer releases the buffer, and the next grant follows at once
  logic [511:0] case_samples [CASE_SAMPLES];
  int           windows = 0;
  logic [15:0]  flags [2];
  logic [31:0]  starts [2];

  always @(posedge clk_core) begin
    if (rst_n_top && win_valid === 1'b1 && win_last === 1'b1) begin
      if (windows < 2) begin
        for (int k = 0; k < 16; k++) begin
          flags[windows][k] = win_data[8 * k + 7];
        end
        starts[windows] = win_data[175:144];
      end
      windows++;
      win_grant <= !win_grant;
    end
  end

  // ---------------------------------------------------------------------------
  // Held settings
  // ---------------------------------------------------------------------------

  // From the first ring edge in reset until ring_alive rises at the
  // partition, the threshold and floor are those before the waiting load or
  // those of the load
  bit     watch = 1'b0;
  bit     rose;
  bit     taken;
  bit     seen_low;
  string  watch_fault;
  longint busy_fall;
  logic   busy_last = 1'b0;

  // window_busy changes on the rising edge half a cycle before
  always @(negedge dut.clk_port) begin
    if (busy_last && !dut.window_busy && busy_fall < 0) begin
      busy_fall = $time - port_period / 2;
    end
    busy_last = dut.window_busy;
    if (!watch) begin
      rose        = 1'b0;
      taken       = 1'b0;
      seen_low    = 1'b0;
      watch_fault = "";
    end else begin
      if (!alive_port) begin
        seen_low = 1'b1;
      end else if (seen_low) begin
        rose = 1'b1;
      end
      if (!rose && watch_fault == "") begin
        if (dut.threshold === THRESHOLD_WAITING && dut.floor === FLOOR_HELD) begin
          taken = 1'b1;
        end else if (dut.threshold !== THRESHOLD_BEFORE || dut.floor !== FLOOR_HELD || taken) begin
          watch_fault = $sformatf("threshold %02h floor %02h before ring_alive rose at the input (%0t ps)",
                                  dut.threshold, dut.floor, $time);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stream and schedule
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

  longint stream_edge;

  task automatic send_stream();
    for (int count = 0; count < STREAM; count++) begin
      @(posedge clk_drive);
      if (count == 0) begin
        stream_edge = $time;
      end
      ch_valid <= 1'b1;
      ch_data  <= count < SHIFT ? case_samples[count] : case_samples[count - SHIFT];
    end
    @(posedge clk_drive);
    ch_valid <= 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Tallies
  // ---------------------------------------------------------------------------

  int point;
  int points;
  int failures;
  int offset_points [OFFSETS];
  int offset_taken [OFFSETS];
  int offset_failures [OFFSETS];
  int offset_flagged [OFFSETS];
  int offset_first [OFFSETS];
  int offset_last [OFFSETS];

  // Cycles from the first stream edge to the first trailer, from the control
  // run
  int trailer_cycles;

  // ---------------------------------------------------------------------------
  // One run
  // ---------------------------------------------------------------------------

  function automatic string add_fault(input string faults, input string fault);
    return faults == "" ? fault : {faults, "; ", fault};
  endfunction

  // With control set, a ring reset before the stream loads the defaults, and
  // the second window must then flag every subcarrier
  task automatic run_point(input int offset, input bit control);
    longint reset_edge;
    longint stream_start;
    longint trailer;
    int     slot;
    string  fault;

    slot = offset - FIRST_OFFSET;

    // Partition reset, which also clears both sides of the window FIFO
    rst_core_n = 1'b0;
    #(20000);
    rst_core_n = 1'b1;
    windows = 0;
    busy_fall = -1;
    wait (win_alive === 1'b1);

    // Settings before the windows, and credit and entries for two windows
    ring_write(8'h04, {8'h00, THRESHOLD_BEFORE});
    ring_write(8'h0C, {8'h00, FLOOR_HELD});
    push_entry(16'h0A00 + 16'(point), FIRST_WINDOW);
    push_entry(16'h0B00 + 16'(point), SECOND_WINDOW);
    @(posedge clk_core);
    win_grant <= !win_grant;
    ring_cycles(2);
    if (dut.threshold !== THRESHOLD_BEFORE || dut.floor !== FLOOR_HELD) begin
      fail($sformatf("point %0d: threshold %02h floor %02h before the windows", point, dut.threshold,
                     dut.floor));
    end
    if (control) begin
      rst_n_ring = 1'b0;
      ring_cycles(4);
      rst_n_ring = 1'b1;
      ring_cycles(3);
      if (dut.threshold !== THRESHOLD_DEFAULT || dut.floor !== FLOOR_DEFAULT) begin
        fail($sformatf("control run: threshold %02h floor %02h after the ring reset", dut.threshold,
                       dut.floor));
      end
    end

    // The stream starts so that the first trailer falls offset port cycles
    // after the first ring edge in reset
    reset_edge = (($time + longint'(trailer_cycles + 30) * port_period) / RING_PERIOD + 2) * RING_PERIOD
                 + RING_PERIOD / 2;
    stream_start = reset_edge + longint'(offset - trailer_cycles) * port_period - port_period / 2;
    if (control) begin
      stream_start = $time + 1000;
    end

    fork
      begin
        #(stream_start - $time);
        send_stream();
      end
      if (!control) begin
        // The waiting load is written while the first window is open
        #(reset_edge - 86000 - $time);
        ring_write(8'h04, {8'h00, THRESHOLD_WAITING});
        ring_write(8'h0C, {8'h00, FLOOR_HELD});
      end
      if (!control) begin
        #(reset_edge - 6000 - $time);
        @(negedge clk_ring);
        watch = 1'b1;
        rst_n_ring = 1'b0;
        wait (windows >= 2);
        @(negedge clk_ring);
        rst_n_ring = 1'b1;
      end
    join

    wait (windows >= 2);
    ring_cycles(3);

    if (control) begin
      trailer = busy_fall - stream_edge;
      trailer_cycles = int'((trailer + port_period / 2) / port_period);
      $display("control run: first trailer %0d port cycles after the stream start, second window flags %h",
               trailer_cycles, flags[1]);
      if (flags[1] !== 16'hFFFF) begin
        fail($sformatf("control run: the second window on the defaults flags %h, every subcarrier expected",
                       flags[1]));
      end
      return;
    end

    // The first window and the one after the buffer release
    trailer = busy_fall - reset_edge;
    fault = watch_fault;
    if (trailer < longint'(offset) * port_period - port_period / 2
        || trailer >= longint'(offset) * port_period + port_period / 2) begin
      fault = add_fault(fault, $sformatf("trailer at %0d ps, outside the planned port cycle", trailer));
    end
    if (!rose) begin
      fault = add_fault(fault, "ring_alive never rose at the input");
    end
    if (starts[0] !== FIRST_WINDOW || starts[1] !== SECOND_WINDOW) begin
      fault = add_fault(fault, $sformatf("windows at counts %0d and %0d", starts[0], starts[1]));
    end
    if (flags[0] !== 16'h0000) begin
      fault = add_fault(fault, $sformatf("first window flags %h", flags[0]));
    end
    if (flags[1] !== 16'h0000) begin
      fault = add_fault(fault, $sformatf("second window flags %h", flags[1]));
      offset_flagged[slot]++;
    end
    watch = 1'b0;

    points++;
    offset_points[slot]++;
    if (fault != "") begin
      failures++;
      if (offset_failures[slot] == 0 || trailer < offset_first[slot]) begin
        offset_first[slot] = int'(trailer);
      end
      if (offset_failures[slot] == 0 || trailer > offset_last[slot]) begin
        offset_last[slot] = int'(trailer);
      end
      offset_failures[slot]++;
      fail($sformatf("point %0d, trailer %0d ps (%0d cycles) from the first ring edge in reset, ring_alive %0d ps late: %s",
                     point, trailer, offset, alive_delay, fault));
    end else if (taken) begin
      offset_taken[slot]++;
    end

    // The defaults after the ring reset
    if (dut.threshold !== THRESHOLD_DEFAULT || dut.floor !== FLOOR_DEFAULT) begin
      fail($sformatf("point %0d: threshold %02h floor %02h after the ring reset", point, dut.threshold,
                     dut.floor));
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
      rate_sel    = 1'b1;
      port_period = RATE_PERIOD;
    end
    $display("CORR_LEN %0d, port clock %0d ps", CORR_LEN, port_period);

    // The resets fall after time 0, so that the asynchronous clears see an edge
    #(1000);
    rst_core_n = 1'b0;
    rst_port_n = 1'b0;
    ring_cycles(3);
    rst_port_n = 1'b1;
    rst_n_top  = 1'b1;
    rst_n_ring = 1'b1;

    point = 0;
    run_point(0, 1'b1);

    for (int pass = 0; pass < PASSES; pass++) begin
      alive_delay = ALIVE_DELAY[pass % 4];
      for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
        point++;
        run_point(offset, 1'b0);
      end
    end

    $display("offset  points  taken  failed  second window flagged  failing trailers (ps)");
    for (int slot = 0; slot < OFFSETS; slot++) begin
      if (offset_failures[slot] == 0) begin
        $display("%6d  %6d  %5d  %6d  %21d", slot + FIRST_OFFSET, offset_points[slot], offset_taken[slot],
                 offset_failures[slot], offset_flagged[slot]);
      end else begin
        $display("%6d  %6d  %5d  %6d  %21d  %0d to %0d", slot + FIRST_OFFSET, offset_points[slot],
                 offset_taken[slot], offset_failures[slot], offset_flagged[slot], offset_first[slot],
                 offset_last[slot]);
      end
    end
    $display("%0d sweep points, %0d failed, %0d errors", points, failures, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "partition ring reset across a trailer failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(64'd2_000_000_000);
    $display("watchdog: the run did not finish");
    $display("BENCH FAIL");
    $fatal(1, "partition ring reset across a trailer stopped by its watchdog");
  end

endmodule
