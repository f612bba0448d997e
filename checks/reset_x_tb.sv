// =============================================================================
// reset_x_tb.sv : control outputs known after minimum-length resets
// =============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_PERIOD = 0.709;
  localparam real PF_PERIOD   = 0.709;
  localparam real PH_PERIOD   = 0.943;
  localparam real RING_PERIOD = 10.0;
  localparam real SCAN_PERIOD = 8.0;

  // Minimum reset lengths and release times of the specification's reset
  // table, in ns. The port release takes 14 cycles of the slower port clock.
  localparam real CORE_RESET   = 16.0;
  localparam real PORT_RESET   = 16.0;
  localparam real RING_RESET   = 40.0;
  localparam real CORE_RELEASE = 3 * CORE_PERIOD;
  localparam real PORT_RELEASE = 14 * PH_PERIOD;
  localparam real RING_RELEASE = 3 * RING_PERIOD;
  localparam real RUN_LENGTH   = 400.0;

  logic clk_core = 1'b0;
  logic clk_pf   = 1'b0;
  logic clk_ph   = 1'b0;
  logic clk_ring = 1'b0;
  logic clk_scan = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_port_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic rate_sel;

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(PF_PERIOD / 2)   clk_pf   = ~clk_pf;
  always #(PH_PERIOD / 2)   clk_ph   = ~clk_ph;
  always #(RING_PERIOD / 2) clk_ring = ~clk_ring;
  always #(SCAN_PERIOD / 2) clk_scan = ~clk_scan;

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------

`ifdef RESET_TOP
  logic          sched_ready;
  logic [255:0]  est_data;
  logic          est_valid;
  logic [15:0]   ring_out;
  logic [71:0]   scan_out;
  logic [1023:0] bus_out;

  bma_top dut (
    .ch0_data    ('0),
    .ch1_data    ('0),
    .ch2_data    ('0),
    .ch3_data    ('0),
    .ch0_valid   (1'b0),
    .ch1_valid   (1'b0),
    .ch2_valid   (1'b0),
    .ch3_valid   (1'b0),
    .clk_pf0     (clk_pf),
    .clk_pf1     (clk_pf),
    .clk_pf2     (clk_pf),
    .clk_pf3     (clk_pf),
    .clk_ph0     (clk_ph),
    .clk_ph1     (clk_ph),
    .clk_ph2     (clk_ph),
    .clk_ph3     (clk_ph),
    .rst_port0_n (rst_port_n),
    .rst_port1_n (rst_port_n),
    .rst_port2_n (rst_port_n),
    .rst_port3_n (rst_port_n),
    .rate_sel    ({4{rate_sel}}),
    .sched_data  ('0),
    .sched_valid (1'b0),
    .sched_ready (sched_ready),
    .est_data    (est_data),
    .est_valid   (est_valid),
    .est_ready   (1'b1),
    .ring_in     ('0),
    .ring_out    (ring_out),
    .clk_core    (clk_core),
    .clk_ring    (clk_ring),
    .clk_scan    (clk_scan),
    .rst_core_n  (rst_core_n),
    .rst_ring_n  (rst_ring_n),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out),
    .bus_in      ('0),
    .bus_out     (bus_out)
  );

  // Outputs, each with the time from which it must be known
  task automatic check_outputs(real now);
    if (now >= CORE_RESET + CORE_RELEASE) begin
      judge("sched_ready", ^sched_ready);
      judge("est_valid", ^est_valid);
    end
    if (now >= RING_RESET + RING_RELEASE) begin
      judge("ring_out", ^ring_out);
    end
  endtask
`else
  logic [511:0] win_data;
  logic         win_valid;
  logic         win_first;
  logic         win_last;
  logic         win_alive;
  logic         sched_ready;
  logic [2:0]   stat_event;
  logic [15:0]  scan_out;

  bma_port dut (
    .ch_data     ('0),
    .ch_valid    (1'b0),
    .clk_pf      (clk_pf),
    .clk_ph      (clk_ph),
    .rst_port_n  (rst_port_n),
    .rate_sel    (rate_sel),
    .win_data    (win_data),
    .win_valid   (win_valid),
    .win_first   (win_first),
    .win_last    (win_last),
    .win_grant   (1'b0),
    .win_alive   (win_alive),
    .sched_data  ('0),
    .sched_valid (1'b0),
    .sched_ready (sched_ready),
    .cfg_data    (8'h20),
    .cfg_load    (1'b0),
    .ring_alive  (1'b1),
    .stat_event  (stat_event),
    .clk_core    (clk_core),
    .clk_scan    (clk_scan),
    .rst_core_n  (rst_core_n),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out)
  );

  task automatic check_outputs(real now);
    if (now >= CORE_RESET + CORE_RELEASE) begin
      judge("sched_ready", ^sched_ready);
      judge("win_valid", ^win_valid);
      judge("win_first", ^win_first);
      judge("win_last", ^win_last);
      judge("win_alive", ^win_alive);
    end
    if (now >= PORT_RESET + PORT_RELEASE) begin
      judge("stat_event", ^stat_event);
    end
  endtask
`endif

  // ---------------------------------------------------------------------------
  // Judgement
  // ---------------------------------------------------------------------------

  int unknown_samples;
  int samples;

  task automatic judge(string name, logic folded);
    samples++;
    if (folded !== 1'b0 && folded !== 1'b1) begin
      if (unknown_samples < 10) begin
        $display("RESET unknown %s at %0.3f ns", name, $realtime);
      end
      unknown_samples++;
    end
  endtask

  // Outputs are sampled just before every clk_core edge, so a value that
  // settles within the cycle is not mistaken for an unknown one.
  always @(posedge clk_core) begin
    check_outputs($realtime);
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("rate_sel=%b", rate_sel)) begin
      rate_sel = 1'b0;
    end
    fork
      #(CORE_RESET) rst_core_n = 1'b1;
      #(PORT_RESET) rst_port_n = 1'b1;
      #(RING_RESET) rst_ring_n = 1'b1;
    join
    #(RUN_LENGTH);
    if (samples == 0) begin
      $error("RESET FAIL no output was sampled");
    end else if (unknown_samples > 0) begin
      $error("RESET FAIL %0d of %0d output samples unknown", unknown_samples, samples);
    end else begin
      $display("RESET PASS %0d output samples known, rate_sel %b", samples, rate_sel);
    end
    $finish;
  end

endmodule
