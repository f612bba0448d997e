// =============================================================================
// partition_unit_tb.sv : partition against the bit-exact model
// =============================================================================

`timescale 1ns/1ps

module partition_unit_tb;

  parameter int CORR_LEN = 16;

  localparam int MAX_SAMPLES = 4096;
  localparam int MAX_ENTRIES = 64;
  localparam int MAX_WORDS   = 2048;

  localparam real PORT_HALF  = 0.3545;
  localparam real CORE_HALF  = 0.3515;
  localparam real RATE_HALF  = 0.4715;
  localparam real SCAN_HALF  = 4.0;

  // ---------------------------------------------------------------------------
  // Case files
  // ---------------------------------------------------------------------------

  logic [511:0] samples  [MAX_SAMPLES];
  logic [63:0]  entries  [MAX_ENTRIES];
  logic [31:0]  grants   [MAX_ENTRIES];
  logic [513:0] expected [MAX_WORDS];
  logic [31:0]  config_words [16];

  string case_dir;
  int    sample_total;
  int    entry_total;
  int    grant_total;
  int    word_total;
  int    event_expected [3];
  int    gap_percent;
  int    reset_count;
  int    reset_kind;
  int    entry_split;
  int    grant_split;
  int    abandoned_expected;
  int    corrupt_word;
  int    config_file;

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------

  logic         clk_pf    = 1'b0;
  logic         clk_ph    = 1'b0;
  logic         clk_core  = 1'b0;
  logic         clk_scan  = 1'b0;
  logic         rst_port_n = 1'b1;
  logic         rst_core_n = 1'b1;
  logic [511:0] ch_data   = '0;
  logic         ch_valid  = 1'b0;
  logic [511:0] win_data;
  logic         win_valid;
  logic         win_first;
  logic         win_last;
  logic         win_grant = 1'b0;
  logic         win_alive;
  logic [63:0]  sched_data  = '0;
  logic         sched_valid = 1'b0;
  logic         sched_ready;
  logic [15:0]  cfg_data    = 16'h4020;
  logic [2:0]   stat_event;
  logic [15:0]  scan_out;

  always #(PORT_HALF) clk_pf   = ~clk_pf;
  always #(RATE_HALF) clk_ph   = ~clk_ph;
  always #(CORE_HALF) clk_core = ~clk_core;
  always #(SCAN_HALF) clk_scan = ~clk_scan;

  // The channelizer drives the port on the selected port clock. The plusarg
  // +reduced selects clk_ph, the reduced-rate mode.
  logic rate_sel = 1'b0;
  logic clk_drive;

  assign clk_drive = rate_sel ? clk_ph : clk_pf;

  // A netlist has its CORR_LEN fixed and takes no parameter.
`ifdef NETLIST
  bma_port dut (
`else
  bma_port #(
    .CORR_LEN (CORR_LEN)
  ) dut (
`endif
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
    .cfg_load    (1'b0),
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
  // Shared state
  // ---------------------------------------------------------------------------

  int errors         = 0;
  int sent           = 0;
  int segment_start  = 0;
  int pushed         = 0;
  int words_seen     = 0;
  int abandoned_seen = 0;
  int event_seen [3] = '{0, 0, 0};
  bit released       = 1'b0;
  bit streaming      = 1'b0;
  bit restarted      = 1'b0;
  bit stream_done    = 1'b0;
  logic [2:0] stat_last = '0;

  // The verdict is printed from the final block, after the simulator's own
  // line for $finish, so that it is the last line of the run. Code after
  // $finish still runs up to the next wait in some simulators, so the task
  // blocks there.
  string verdict = "BENCH FAIL";

  final begin
    $display("%s", verdict);
  end

  task automatic abort(input string message);
    $display("%s", message);
    $finish(0);
    @(posedge clk_scan);
  endtask

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("MISMATCH at %t: %s", $realtime, message);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Schedule entries
  // ---------------------------------------------------------------------------

  always @(posedge clk_core) begin
    if (sched_valid && sched_ready) begin
      pushed <= pushed + 1;
    end
  end

  // Every process waits for the release first, because win_alive is
  // unknown or random until the resets have been seen by a clock.
  initial begin
    wait (released && win_alive === 1'b1);
    repeat (4) @(posedge clk_core);
    for (int i = 0; i < entry_total; i++) begin
      if (i == entry_split) begin
        wait (restarted);
        wait (win_alive === 1'b1);
        repeat (4) @(posedge clk_core);
      end
      sched_data  <= entries[i];
      sched_valid <= 1'b1;
      @(posedge clk_core);
      while (sched_ready !== 1'b1) begin
        @(posedge clk_core);
      end
      sched_valid <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Grants
  // ---------------------------------------------------------------------------

  initial begin
    wait (released && win_alive === 1'b1);
    for (int i = 0; i < grant_total; i++) begin
      if (i == grant_split) begin
        wait (restarted);
        wait (win_alive === 1'b1);
      end
      while (sent - segment_start < int'(grants[i])) begin
        @(posedge clk_core);
      end
      @(posedge clk_core);
      win_grant <= ~win_grant;
    end
  end

  // ---------------------------------------------------------------------------
  // Sample stream
  // ---------------------------------------------------------------------------

  task automatic wait_for_entries(input int count);
    int waited;
    waited = 0;
    while (pushed < count && pushed < 5 && waited < 400) begin
      @(posedge clk_drive);
      waited++;
    end
    repeat (50) @(posedge clk_drive);
  endtask

  task automatic send_samples(input int last);
    while (sent < last) begin
      @(posedge clk_drive);
      if ($urandom_range(99) < gap_percent) begin
        ch_valid <= 1'b0;
        ch_data  <= {16{32'hdead_beef}};
      end else begin
        ch_valid <= 1'b1;
        ch_data  <= samples[sent];
        sent     = sent + 1;
      end
    end
    @(posedge clk_drive);
    ch_valid <= 1'b0;
  endtask

  // A reset case sends the samples before the reset, holds the chosen reset
  // for 20 ns, and sends the rest as a new stream from count 0.
  initial begin
    wait (released && win_alive === 1'b1);
    wait_for_entries(entry_split);
    streaming = 1'b1;
    if (reset_kind != 0) begin
      send_samples(reset_count);
      repeat (4) @(posedge clk_drive);
      streaming = 1'b0;
      if (reset_kind == 1) begin
        rst_port_n = 1'b0;
      end else begin
        rst_core_n = 1'b0;
      end
      #(20.0);
      rst_port_n    = 1'b1;
      rst_core_n    = 1'b1;
      segment_start = sent;
      restarted     = 1'b1;
      repeat (4) @(posedge clk_core);
      wait (win_alive === 1'b1);
      wait_for_entries(entry_total);
      streaming = 1'b1;
    end
    send_samples(sample_total);
    stream_done = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Window words
  // ---------------------------------------------------------------------------

  // Words are held until the trailer, because a reset abandons a window
  // without one. A new first word while a window is open marks it abandoned.
  logic [513:0] window_words [129];
  int           window_count = 0;
  bit           window_open  = 1'b0;

  always @(posedge clk_core) begin
    if (released && rst_core_n && win_valid === 1'b1) begin
      if (win_first === 1'b1) begin
        if (window_open) begin
          abandoned_seen <= abandoned_seen + 1;
        end
        window_open = 1'b1;
        window_count = 0;
      end
      if (!window_open) begin
        fail("window word outside a window");
      end else if (window_count >= 129) begin
        fail("window longer than 129 words");
      end else begin
        window_words[window_count] = {win_last, win_first, win_data};
        window_count++;
      end
      if (window_open && win_last === 1'b1) begin
        for (int i = 0; i < window_count; i++) begin
          if (words_seen + i >= word_total) begin
            fail($sformatf("word %0d beyond the %0d expected", words_seen + i, word_total));
          end else if (window_words[i] !== expected[words_seen + i]) begin
            fail($sformatf("word %0d: got %h, expected %h", words_seen + i,
                           window_words[i], expected[words_seen + i]));
          end
        end
        words_seen  <= words_seen + window_count;
        window_open = 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Event toggles
  // ---------------------------------------------------------------------------

  // Counting starts with the stream, when the toggles are out of reset.
  always @(posedge clk_drive) begin
    if (streaming && rst_port_n && rst_core_n) begin
      for (int k = 0; k < 3; k++) begin
        if (stat_event[k] !== stat_last[k]) begin
          event_seen[k] <= event_seen[k] + 1;
        end
      end
    end
    stat_last <= stat_event;
  end

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  // The resets fall after time 0, so that the asynchronous clears see an edge.
  initial begin
    $timeformat(-9, 3, " ns", 0);
    #(1.0);
    rst_core_n = 1'b0;
    rst_port_n = 1'b0;
    if (!$value$plusargs("case=%s", case_dir)) begin
      abort("no +case=DIR given");
    end
    if ($test$plusargs("reduced")) begin
      rate_sel = 1'b1;
    end
    if (!$value$plusargs("corrupt=%d", corrupt_word)) begin
      corrupt_word = -1;
    end
    config_file = $fopen({case_dir, "/config.hex"}, "r");
    if (config_file == 0) begin
      abort($sformatf("cannot open %s/config.hex", case_dir));
    end
    $fclose(config_file);
    for (int i = 0; i < 16; i++) begin
      config_words[i] = 'x;
    end
    $readmemh({case_dir, "/config.hex"}, config_words);
    if ($isunknown(config_words[15])) begin
      abort($sformatf("cannot read %s/config.hex", case_dir));
    end
    sample_total      = int'(config_words[2]);
    entry_total       = int'(config_words[3]);
    grant_total       = int'(config_words[4]);
    word_total        = int'(config_words[5]);
    event_expected[0] = int'(config_words[6]);
    event_expected[1] = int'(config_words[7]);
    event_expected[2] = int'(config_words[8]);
    gap_percent       = int'(config_words[9]);
    reset_count       = int'(config_words[10]);
    reset_kind        = int'(config_words[11]);
    entry_split       = int'(config_words[12]);
    grant_split       = int'(config_words[13]);
    abandoned_expected = int'(config_words[14]);
    cfg_data          = {config_words[15][7:0], config_words[1][7:0]};
    if (int'(config_words[0]) != CORR_LEN) begin
      abort($sformatf("case is for CORR_LEN %0d, bench built for %0d", config_words[0], CORR_LEN));
    end
    if (sample_total > MAX_SAMPLES || entry_total > MAX_ENTRIES || word_total > MAX_WORDS) begin
      abort("case larger than the bench arrays");
    end
    $readmemh({case_dir, "/samples.hex"}, samples, 0, sample_total - 1);
    if (entry_total > 0) begin
      $readmemh({case_dir, "/entries.hex"}, entries, 0, entry_total - 1);
    end
    if (grant_total > 0) begin
      $readmemh({case_dir, "/grants.hex"}, grants, 0, grant_total - 1);
    end
    if (word_total > 0) begin
      $readmemh({case_dir, "/expected.hex"}, expected, 0, word_total - 1);
    end
    if ($isunknown(samples[sample_total - 1]) ||
        (word_total > 0 && $isunknown(expected[word_total - 1]))) begin
      abort($sformatf("case files of %s are short", case_dir));
    end
    if (corrupt_word >= 0 && corrupt_word < word_total) begin
      expected[corrupt_word][0] = ~expected[corrupt_word][0];
    end
    $display("case %s: CORR_LEN %0d, %0d samples, %0d entries, %0d words",
             case_dir, CORR_LEN, sample_total, entry_total, word_total);

    repeat (20) @(posedge clk_scan);
    rst_core_n = 1'b1;
    rst_port_n = 1'b1;
    released   = 1'b1;
  end

  initial begin
    wait (stream_done);
    repeat (2000) @(posedge clk_drive);
    if (window_open) begin
      abandoned_seen++;
    end
    if (words_seen != word_total) begin
      fail($sformatf("%0d window words seen, %0d expected", words_seen, word_total));
    end
    if (abandoned_seen != abandoned_expected) begin
      fail($sformatf("%0d windows abandoned, %0d expected", abandoned_seen, abandoned_expected));
    end
    for (int k = 0; k < 3; k++) begin
      if (event_seen[k] != event_expected[k]) begin
        fail($sformatf("event %0d toggled %0d times, expected %0d", k, event_seen[k], event_expected[k]));
      end
    end
    $display("%0d samples sent, %0d words checked, %0d windows abandoned, events %0d %0d %0d, %0d mismatches",
             sent, words_seen, abandoned_seen, event_seen[0], event_seen[1], event_seen[2], errors);
    if (errors == 0) begin
      verdict = "BENCH PASS";
    end
    $finish(0);
  end

  // Watchdog
  initial begin
    #(200000.0);
    abort("watchdog: run exceeded 200 us");
  end

endmodule
