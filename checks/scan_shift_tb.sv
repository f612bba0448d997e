// =============================================================================
// scan_shift_tb.sv : shift a pattern through every scan chain
// =============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 8;
  localparam int PORTS  = 72;
`else
  localparam int CHAINS = 16;
  localparam int PORTS  = 16;
`endif
  localparam int PATTERN_BITS = 256;
  localparam int MAX_LENGTH   = 4096;
  localparam real SCAN_PERIOD = 8.0;

  logic             clk_scan = 1'b0;
  logic             scan_mode = 1'b1;
  logic             scan_en = 1'b0;
  logic             reset_n = 1'b0;
  logic [PORTS-1:0] scan_in = '0;
  logic [PORTS-1:0] scan_out;

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------

`ifdef SCAN_TOP
  bma_top dut (
    .ch0_data    ('0),
    .ch1_data    ('0),
    .ch2_data    ('0),
    .ch3_data    ('0),
    .ch0_valid   (1'b0),
    .ch1_valid   (1'b0),
    .ch2_valid   (1'b0),
    .ch3_valid   (1'b0),
    .clk_pf0     (1'b0),
    .clk_pf1     (1'b0),
    .clk_pf2     (1'b0),
    .clk_pf3     (1'b0),
    .clk_ph0     (1'b0),
    .clk_ph1     (1'b0),
    .clk_ph2     (1'b0),
    .clk_ph3     (1'b0),
    .rst_port0_n (reset_n),
    .rst_port1_n (reset_n),
    .rst_port2_n (reset_n),
    .rst_port3_n (reset_n),
    .rate_sel    (4'b0),
    .sched_data  ('0),
    .sched_valid (1'b0),
    .sched_ready (),
    .est_data    (),
    .est_valid   (),
    .est_ready   (1'b0),
    .ring_in     ('0),
    .ring_out    (),
    .clk_core    (1'b0),
    .clk_ring    (1'b0),
    .clk_scan    (clk_scan),
    .rst_core_n  (reset_n),
    .rst_ring_n  (reset_n),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .bus_in      ('0),
    .bus_out     ()
  );
`else
  bma_port dut (
    .ch_data     ('0),
    .ch_valid    (1'b0),
    .clk_pf      (1'b0),
    .clk_ph      (1'b0),
    .rst_port_n  (reset_n),
    .rate_sel    (1'b0),
    .win_data    (),
    .win_valid   (),
    .win_first   (),
    .win_last    (),
    .win_grant   (1'b0),
    .win_alive   (),
    .sched_data  ('0),
    .sched_valid (1'b0),
    .sched_ready (),
    .cfg_data    ('0),
    .cfg_load    (1'b0),
    .ring_alive  (1'b0),
    .stat_event  (),
    .clk_core    (1'b0),
    .clk_scan    (clk_scan),
    .rst_core_n  (reset_n),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`endif

  always #(SCAN_PERIOD / 2) clk_scan = ~clk_scan;

  // ---------------------------------------------------------------------------
  // Chains and patterns
  // ---------------------------------------------------------------------------

  int unsigned lengths [CHAINS];
  bit          pattern [CHAINS][MAX_LENGTH + PATTERN_BITS];
  int          polarity [CHAINS];
  int          agreements [CHAINS];
  int          misses [CHAINS];
  int          longest;
  int          edges;
  int          failures;
  string       lengths_file;

  initial begin
    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $display("SCAN FAIL no +lengths= file");
      $finish;
    end
    $readmemh(lengths_file, lengths);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (lengths[chain] == 0 || lengths[chain] > MAX_LENGTH) begin
        $display("SCAN FAIL chain %0d has length %0d", chain, lengths[chain]);
        $finish;
      end
      if (lengths[chain] > longest) begin
        longest = lengths[chain];
      end
      for (int bit_index = 0; bit_index < MAX_LENGTH + PATTERN_BITS; bit_index++) begin
        pattern[chain][bit_index] = bit'($urandom);
      end
      polarity[chain] = -1;
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  // The resets are held while scan_mode settles, as the specification asks,
  // and released before shifting, because the port clock mux passes clk_scan
  // only once its own enable synchronizer has run out of reset.
  initial begin
    #40;
    reset_n = 1'b1;
    scan_en = 1'b1;
    repeat (20) @(negedge clk_scan);

    edges = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern[chain][0];
    end
    while (edges < longest + PATTERN_BITS) begin
      @(negedge clk_scan);
      edges++;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edges >= int'(lengths[chain])) begin
          compare(chain, pattern[chain][edges - lengths[chain]]);
        end
        scan_in[chain] = pattern[chain][edges];
      end
    end

    // -------------------------------------------------------------------------
    // Results
    // -------------------------------------------------------------------------

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (misses[chain] == 0 && agreements[chain] >= PATTERN_BITS) begin
        $display("SCAN PASS chain %0d length %0d %s, %0d bits", chain, lengths[chain],
                 polarity[chain] == 1 ? "inverted" : "true", agreements[chain]);
      end else begin
        $display("SCAN FAIL chain %0d length %0d: %0d of %0d bits wrong", chain, lengths[chain],
                 misses[chain], agreements[chain] + misses[chain]);
        failures++;
      end
    end
    if (failures == 0) begin
      $display("SCAN PASS all %0d chains", CHAINS);
    end else begin
      $display("SCAN FAIL %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

  // The first bit out fixes the chain's polarity, since each scan flop
  // passes its inverted output on. Every later bit must keep it.
  task automatic compare(int chain, bit expected);
    logic seen;
    seen = scan_out[chain];
    if (seen !== 1'b0 && seen !== 1'b1) begin
      misses[chain]++;
    end else if (polarity[chain] < 0) begin
      polarity[chain] = int'(seen ^ expected);
      agreements[chain]++;
    end else if ((seen ^ expected) == polarity[chain][0]) begin
      agreements[chain]++;
    end else begin
      misses[chain]++;
    end
  endtask

  initial begin
    #200000;
    $display("SCAN FAIL watchdog");
    $finish;
  end

endmodule
