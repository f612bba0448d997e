// =============================================================================
// config_ring_reset_tb.sv : ring reset against the configuration receivers
// =============================================================================

`timescale 1ps / 1ps

module config_ring_reset_tb;

  localparam int RING_PERIOD = 10000;
  localparam int CORE_PERIOD = 710;

  localparam logic [7:0] THRESHOLD_DEFAULT    = 8'h08;
  localparam logic [7:0] FLOOR_DEFAULT        = 8'h40;
  localparam logic [7:0] MU0_DEFAULT          = 8'h40;
  localparam logic [2:0] LAMBDA_SHIFT_DEFAULT = 3'd3;

  // Receiver cycles from the rise of ring_alive at its pin to the defaults,
  // two synchronizer stages and the load register with a cycle to spare
  localparam int SETTLE = 5;

  // Ring resets in a run, each one ring cycle later against the receiver clocks
  localparam int RESETS = 8;

  // Modes of a run
  localparam int PLAIN         = 0;
  localparam int BUSY_IN_RESET = 1;
  localparam int BUSY_AFTER    = 2;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  // Two full-rate and two reduced-rate port clocks, none a divisor of the ring
  localparam int PORT_PERIOD [4] = '{708, 714, 942, 950};

  logic       clk_ring   = 1'b0;
  logic       clk_core   = 1'b0;
  logic [3:0] clk_port   = 4'b0000;
  logic       rst_n_ring = 1'b0;
  logic       rst_n_core = 1'b0;
  logic       rst_n_port = 1'b0;

  always #(RING_PERIOD / 2) clk_ring = !clk_ring;
  always #(CORE_PERIOD / 2) clk_core = !clk_core;

  for (genvar p = 0; p < 4; p++) begin : gen_clock
    always #(PORT_PERIOD[p] / 2) clk_port[p] = !clk_port[p];
  end

  // ---------------------------------------------------------------------------
  // Ring node
  // ---------------------------------------------------------------------------

  logic [15:0]      ring_in = '0;
  logic [15:0]      ring_out;
  logic [3:0][15:0] cfg_data;
  logic [3:0]       cfg_load;
  logic             ring_alive;
  logic [7:0]       mu0;
  logic [2:0]       lambda_shift;

  ring_node #(
    .THRESHOLD_DEFAULT    (THRESHOLD_DEFAULT),
    .FLOOR_DEFAULT        (FLOOR_DEFAULT),
    .MU0_DEFAULT          (MU0_DEFAULT),
    .LAMBDA_SHIFT_DEFAULT (LAMBDA_SHIFT_DEFAULT)
  ) u_ring (
    .clk_ring     (clk_ring),
    .rst_n_ring   (rst_n_ring),
    .clk_core     (clk_core),
    .rst_n_core   (rst_n_core),
    .ring_in      (ring_in),
    .ring_out     (ring_out),
    .cfg_data     (cfg_data),
    .cfg_load     (cfg_load),
    .ring_alive   (ring_alive),
    .stat_event   ('0),
    .port_active  (4'b1111),
    .core_active  (1'b1),
    .discard      (1'b0),
    .round_cycles (16'h0000),
    .latency_max  (16'h0000),
    .mu0          (mu0),
    .lambda_shift (lambda_shift)
  );

  // ring_alive reaches each receiver about one of its clock cycles after the
  // load toggle. Each of the two crossings is bounded on its own and nothing
  // orders them, so the skew is legal (709 ps into the core copy). The core
  // copy sits inside the ring node, so its input is forced to the late copy.
  localparam int CORE_SKEW = 709;

  logic       alive_core;
  logic [3:0] alive_port;

  assign #(CORE_SKEW) alive_core = ring_alive;

  always @(alive_core) begin
    force u_ring.u_core_config.ring_alive = alive_core;
  end

  // ---------------------------------------------------------------------------
  // Partition receivers
  // ---------------------------------------------------------------------------

  logic [3:0]      window_busy;
  logic            busy_request = 1'b0;
  logic [3:0][7:0] threshold;
  logic [3:0][7:0] floor;

  for (genvar p = 0; p < 4; p++) begin : gen_port
    assign #(PORT_PERIOD[p]) alive_port[p] = ring_alive;

    // Window state in the port domain
    logic busy = 1'b0;

    always @(negedge clk_port[p]) begin
      busy <= busy_request;
    end

    assign window_busy[p] = busy;

    port_config #(
      .THRESHOLD_DEFAULT (THRESHOLD_DEFAULT),
      .FLOOR_DEFAULT     (FLOOR_DEFAULT)
    ) u_config (
      .clk         (clk_port[p]),
      .rst_n       (rst_n_port),
      .cfg_data    (cfg_data[p]),
      .cfg_load    (cfg_load[p]),
      .ring_alive  (alive_port[p]),
      .window_busy (window_busy[p]),
      .threshold   (threshold[p]),
      .floor       (floor[p]),
      .event_pulse (3'b000),
      .stat_event  ()
    );
  end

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
  // Checks
  // ---------------------------------------------------------------------------

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 30) begin
      $display("ERROR %0t ps: %s", $time, text);
    end
  endtask

  // While watch is set, a receiver holds its values until ring_alive rises at
  // its pin, then loads the defaults once and keeps them. Each receiver
  // reports its first fault of an iteration.
  bit               watch = 1'b0;
  int               iteration;
  logic [3:0][15:0] port_held;
  logic [10:0]      core_held;
  int               port_faults [4];
  int               core_faults;

  for (genvar p = 0; p < 4; p++) begin : gen_watch
    bit          seen_low;
    bit          rose;
    bit          settled;
    bit          reported;
    int          since;
    int          changes;
    logic [15:0] last;
    logic [15:0] value;
    string       fault;

    assign value = {floor[p], threshold[p]};

    always @(negedge clk_port[p]) begin
      if (!watch) begin
        seen_low = 1'b0;
        rose     = 1'b0;
        settled  = 1'b0;
        reported = 1'b0;
        since    = 0;
        changes  = 0;
        last     = value;
      end else begin
        fault = "";
        if (!alive_port[p]) begin
          seen_low = 1'b1;
        end else if (seen_low) begin
          rose = 1'b1;
        end
        if (value !== last) begin
          changes++;
          last = value;
        end

        if (!rose) begin
          if (value !== port_held[p]) begin
            fault = $sformatf("threshold %02h floor %02h before ring_alive rose at the pin, %02h %02h held",
                              value[7:0], value[15:8], port_held[p][7:0], port_held[p][15:8]);
          end
        end else begin
          since = window_busy[p] ? 0 : since + 1;
          if (value === {FLOOR_DEFAULT, THRESHOLD_DEFAULT}) begin
            settled = 1'b1;
          end else if (settled || value !== port_held[p]) begin
            fault = $sformatf("threshold %02h floor %02h after the rise of ring_alive", value[7:0], value[15:8]);
          end else if (since > SETTLE) begin
            fault = $sformatf("defaults not loaded %0d cycles after the rise of ring_alive", since);
          end
          if (changes > 1) begin
            fault = $sformatf("%0d changes since the ring reset", changes);
          end
        end

        if (fault != "" && !reported) begin
          reported = 1'b1;
          port_faults[p]++;
          fail($sformatf("iteration %0d port %0d: %s", iteration, p, fault));
        end
      end
    end
  end

  // The core copy follows the same rule on clk_core
  bit          core_seen_low;
  bit          core_rose;
  bit          core_settled;
  bit          core_reported;
  int          core_since;
  int          core_changes;
  logic [10:0] core_last;
  string       core_fault;

  always @(negedge clk_core) begin
    if (!watch) begin
      core_seen_low = 1'b0;
      core_rose     = 1'b0;
      core_settled  = 1'b0;
      core_reported = 1'b0;
      core_since    = 0;
      core_changes  = 0;
      core_last     = {lambda_shift, mu0};
    end else begin
      core_fault = "";
      if (!alive_core) begin
        core_seen_low = 1'b1;
      end else if (core_seen_low) begin
        core_rose = 1'b1;
      end
      if ({lambda_shift, mu0} !== core_last) begin
        core_changes++;
        core_last = {lambda_shift, mu0};
      end

      if (!core_rose) begin
        if ({lambda_shift, mu0} !== core_held) begin
          core_fault = $sformatf("mu0 %02h shift %0d before ring_alive rose at the pin, %02h %0d held", mu0,
                                 lambda_shift, core_held[7:0], core_held[10:8]);
        end
      end else begin
        core_since++;
        if ({lambda_shift, mu0} === {LAMBDA_SHIFT_DEFAULT, MU0_DEFAULT}) begin
          core_settled = 1'b1;
        end else if (core_settled || {lambda_shift, mu0} !== core_held) begin
          core_fault = $sformatf("mu0 %02h shift %0d after the rise of ring_alive", mu0, lambda_shift);
        end else if (core_since > SETTLE) begin
          core_fault = $sformatf("defaults not loaded %0d cycles after the rise of ring_alive", core_since);
        end
        if (core_changes > 1) begin
          core_fault = $sformatf("%0d changes since the ring reset", core_changes);
        end
      end

      if (core_fault != "" && !core_reported) begin
        core_reported = 1'b1;
        core_faults++;
        fail($sformatf("iteration %0d core copy: %s", iteration, core_fault));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // One ring reset
  // ---------------------------------------------------------------------------

  function automatic logic [15:0] written_value(input int p);
    return {8'h60 + 8'(p), 8'h34 + 8'(p)};
  endfunction

  task automatic check_values(input logic [3:0][15:0] ports, input logic [10:0] core, input string when);
    for (int p = 0; p < 4; p++) begin
      if ({floor[p], threshold[p]} !== ports[p]) begin
        fail($sformatf("iteration %0d port %0d %s: threshold %02h floor %02h, expected %02h %02h", iteration,
                       p, when, threshold[p], floor[p], ports[p][7:0], ports[p][15:8]));
      end
    end
    if ({lambda_shift, mu0} !== core) begin
      fail($sformatf("iteration %0d core copy %s: mu0 %02h shift %0d, expected %02h %0d", iteration, when, mu0,
                     lambda_shift, core[7:0], core[10:8]));
    end
  endtask

  task automatic run_iteration(input int mode, input int phase);
    logic [3:0][15:0] defaults;

    defaults = {4{FLOOR_DEFAULT, THRESHOLD_DEFAULT}};

    // Ring reset, so the writes below are the only ones since the last
    ring_cycles(2);
    rst_n_ring = 1'b0;
    ring_cycles(4);
    rst_n_ring = 1'b1;
    ring_cycles(4);
    check_values(defaults, {LAMBDA_SHIFT_DEFAULT, MU0_DEFAULT}, "after the first ring reset");

    // Threshold, floor and threshold again, so every cfg_load stands at 1
    // with both fields written. The core toggle stands at 1 in the plain
    // runs, and at 0 in the window runs, where a reset must load nothing early
    // either.
    for (int p = 0; p < 4; p++) begin
      ring_write(8'h04 + 8'(p), {8'h00, written_value(p)[7:0]});
      ring_write(8'h0C + 8'(p), {8'h00, written_value(p)[15:8]});
      ring_write(8'h04 + 8'(p), {8'h00, written_value(p)[7:0]});
    end
    ring_write(8'h08, 16'h00C8);
    ring_write(8'h09, 16'h0005);
    if (mode == PLAIN) begin
      ring_write(8'h08, 16'h00C8);
    end
    ring_cycles(2);
    if (cfg_load !== 4'b1111) begin
      fail($sformatf("iteration %0d: cfg_load %b before the ring reset, 1111 planned", iteration, cfg_load));
    end
    for (int p = 0; p < 4; p++) begin
      port_held[p] = written_value(p);
    end
    core_held = {3'd5, 8'hC8};
    check_values(port_held, core_held, "after the writes");

    // A window opens, and a second write to each port waits for it
    if (mode != PLAIN) begin
      busy_request = 1'b1;
      ring_cycles(1);
      for (int p = 0; p < 4; p++) begin
        ring_write(8'h04 + 8'(p), 16'h0044 + 16'(p));
        ring_write(8'h0C + 8'(p), 16'h0070 + 16'(p));
      end
      ring_cycles(2);
      if (cfg_load !== 4'b1111) begin
        fail($sformatf("iteration %0d: cfg_load %b with the loads waiting, 1111 planned", iteration, cfg_load));
      end
      check_values(port_held, core_held, "with the loads waiting");
    end

    // The ring reset itself, at a phase that moves with the iteration
    ring_cycles(phase);
    watch = 1'b1;
    rst_n_ring = 1'b0;
    if (mode == BUSY_IN_RESET) begin
      ring_cycles(2);
      busy_request = 1'b0;
      ring_cycles(2);
    end else begin
      ring_cycles(4);
    end
    rst_n_ring = 1'b1;

    // The windows that waited end well after ring_alive has risen everywhere
    if (mode == BUSY_AFTER) begin
      ring_cycles(4);
      busy_request = 1'b0;
    end
    ring_cycles(6);
    watch = 1'b0;
    check_values(defaults, {LAMBDA_SHIFT_DEFAULT, MU0_DEFAULT}, "after the ring reset");
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  int    mode;
  string mode_name;

  initial begin
    if (!$value$plusargs("mode=%d", mode)) begin
      mode = PLAIN;
    end
    case (mode)
      PLAIN:         mode_name = "no window open";
      BUSY_IN_RESET: mode_name = "loads waiting, window ends in the ring reset";
      BUSY_AFTER:    mode_name = "loads waiting, window ends after ring_alive rises";
      default: begin
        $display("mode %0d is not a mode of the bench", mode);
        $display("BENCH FAIL");
        $fatal(1, "configuration ring reset bench failed");
      end
    endcase
    $display("mode %0d: %s", mode, mode_name);

    ring_cycles(2);
    rst_n_core = 1'b1;
    rst_n_port = 1'b1;
    rst_n_ring = 1'b1;
    ring_cycles(4);

    for (iteration = 0; iteration < RESETS; iteration++) begin
      run_iteration(mode, iteration);
    end

    for (int p = 0; p < 4; p++) begin
      $display("port %0d: %0d of %0d ring resets with a fault", p, port_faults[p], RESETS);
    end
    $display("core copy: %0d of %0d ring resets with a fault", core_faults, RESETS);
    $display("%0d errors", errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "configuration ring reset bench failed");
    end
    $finish;
  end

  // The force must leave the ring node's own ring_alive register alone
  logic alive_expected = 1'b0;

  always @(posedge clk_ring) begin
    alive_expected <= rst_n_ring;
  end

  always @(negedge clk_ring) begin
    if (ring_alive !== alive_expected) begin
      fail($sformatf("ring_alive %b with the ring reset at %b one edge before", ring_alive, alive_expected));
    end
  end

  // Watchdog
  initial begin
    #(64'd100_000_000);
    $display("watchdog: the run did not finish");
    $display("BENCH FAIL");
    $fatal(1, "configuration ring reset bench stopped by its watchdog");
  end

endmodule
