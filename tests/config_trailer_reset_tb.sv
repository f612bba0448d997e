// =============================================================================
// config_trailer_reset_tb.sv : ring reset across a waiting load's trailer
// =============================================================================

`timescale 1ps / 1ps

module config_trailer_reset_tb;

  localparam int RING_PERIOD = 10000;
  localparam int CORE_PERIOD = 710;

  localparam logic [7:0]  THRESHOLD_DEFAULT    = 8'h08;
  localparam logic [7:0]  FLOOR_DEFAULT        = 8'h40;
  localparam logic [7:0]  MU0_DEFAULT          = 8'h40;
  localparam logic [2:0]  LAMBDA_SHIFT_DEFAULT = 3'd3;
  localparam logic [15:0] PORT_DEFAULTS        = {FLOOR_DEFAULT, THRESHOLD_DEFAULT};
  localparam logic [10:0] CORE_DEFAULTS        = {LAMBDA_SHIFT_DEFAULT, MU0_DEFAULT};

  // Trailer offsets from the first ring edge in reset, in port cycles
  localparam int FIRST_OFFSET = -6;
  localparam int LAST_OFFSET  = 8;
  localparam int OFFSETS      = LAST_OFFSET - FIRST_OFFSET + 1;

  // Each pass over the offsets moves the written fields, the core write and
  // the ring_alive delays, and the clocks drift from point to point.
  localparam int PASSES = 30;

  // The ring reset lasts the 40 ns minimum
  localparam int RESET_CYCLES = 4;

  // Receiver cycles from the rise of ring_alive at its input to the defaults,
  // two synchronizer stages and the load register with a cycle to spare
  localparam int SETTLE = 5;

  // ring_alive reaches each receiver this much after cfg_data. Each crossing
  // is bounded to 1,350 ps on its own and nothing orders the two, so any
  // value up to the bound is legal.
  localparam int ALIVE_DELAY [4] = '{100, 500, 900, 1350};

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  // Two full-rate and two reduced-rate port clocks, none a divisor of the ring
  localparam int PORT_PERIOD [4] = '{708, 714, 942, 946};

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

  // The core copy sits inside the ring node, so its input is forced to the
  // late copy of ring_alive
  int   core_delay = ALIVE_DELAY[0];
  logic alive_core = 1'b0;

  always @(ring_alive) begin
    alive_core <= #(core_delay) ring_alive;
  end

  always @(alive_core) begin
    force u_ring.u_core_config.ring_alive = alive_core;
  end

  // ---------------------------------------------------------------------------
  // Partition receivers
  // ---------------------------------------------------------------------------

  bit              window_open = 1'b0;
  longint          close_time [4];
  longint          fall_time [4];
  int              alive_delay [4];
  logic [3:0]      alive_port = 4'b0000;
  logic [3:0]      window_busy;
  logic [3:0][7:0] threshold;
  logic [3:0][7:0] floor;

  for (genvar p = 0; p < 4; p++) begin : gen_port
    always @(ring_alive) begin
      alive_port[p] <= #(alive_delay[p]) ring_alive;
    end

    // The window closes, and its trailer is written, at the first falling
    // edge of the port clock from close_time on
    logic busy = 1'b0;

    always @(negedge clk_port[p]) begin
      if (window_open) begin
        busy <= 1'b1;
      end else if (busy && $time >= close_time[p]) begin
        busy <= 1'b0;
        fall_time[p] = $time;
      end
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
  // Watch on the partition receivers
  // ---------------------------------------------------------------------------

  // While watch is set, each receiver may hold its values from before the
  // waiting load or take the load whole, until ring_alive rises at its input.
  // It then loads the defaults within SETTLE cycles and keeps them. The first
  // fault of a point is kept.
  bit               watch = 1'b0;
  logic [3:0][15:0] port_before;
  logic [3:0][15:0] port_waiting;
  bit               port_taken [4];
  bit               port_rose [4];
  bit               port_settled [4];
  string            port_fault [4];

  for (genvar p = 0; p < 4; p++) begin : gen_watch
    bit          seen_low;
    int          since;
    logic [15:0] value;
    string       fault;

    assign value = {floor[p], threshold[p]};

    always @(negedge clk_port[p]) begin
      if (!watch) begin
        seen_low        = 1'b0;
        since           = 0;
        port_taken[p]   = 1'b0;
        port_rose[p]    = 1'b0;
        port_settled[p] = 1'b0;
        port_fault[p]   = "";
      end else begin
        fault = "";
        if (!alive_port[p]) begin
          seen_low = 1'b1;
        end else if (seen_low) begin
          port_rose[p] = 1'b1;
        end

        if (!port_rose[p]) begin
          if (value === port_waiting[p]) begin
            port_taken[p] = 1'b1;
          end else if (value !== port_before[p]) begin
            fault = $sformatf("threshold %02h floor %02h before ring_alive rose at the input", value[7:0],
                              value[15:8]);
          end else if (port_taken[p]) begin
            fault = "returned to the values before the load";
          end
        end else begin
          since++;
          if (value === PORT_DEFAULTS) begin
            port_settled[p] = 1'b1;
          end else if (port_settled[p]) begin
            fault = $sformatf("threshold %02h floor %02h after the defaults", value[7:0], value[15:8]);
          end else if (value !== (port_taken[p] ? port_waiting[p] : port_before[p])) begin
            fault = $sformatf("threshold %02h floor %02h after ring_alive rose at the input", value[7:0],
                              value[15:8]);
          end else if (since > SETTLE) begin
            fault = $sformatf("defaults not loaded %0d cycles after ring_alive rose at the input", since);
          end
        end

        if (fault != "" && port_fault[p] == "") begin
          port_fault[p] = $sformatf("%s (%0t ps)", fault, $time);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Watch on the core copy
  // ---------------------------------------------------------------------------

  // The core copy may only move forward through the ring values before the
  // writes, after the lambda_shift write and after the mu0 write, until
  // ring_alive rises at its input
  logic [2:0][10:0] core_states;
  int               core_stage;
  bit               core_rose;
  bit               core_settled;
  string            core_fault;
  bit               core_seen_low;
  int               core_since;
  logic [10:0]      core_value;
  string            core_text;

  assign core_value = {lambda_shift, mu0};

  always @(negedge clk_core) begin
    if (!watch) begin
      core_seen_low = 1'b0;
      core_since    = 0;
      core_stage    = 0;
      core_rose     = 1'b0;
      core_settled  = 1'b0;
      core_fault    = "";
    end else begin
      core_text = "";
      if (!alive_core) begin
        core_seen_low = 1'b1;
      end else if (core_seen_low) begin
        core_rose = 1'b1;
      end

      if (!core_rose) begin
        if (core_value === core_states[2]) begin
          core_stage = 2;
        end else if (core_value === core_states[1] && core_stage <= 1) begin
          core_stage = 1;
        end else if (core_value !== core_states[0] || core_stage != 0) begin
          core_text = $sformatf("mu0 %02h shift %0d before ring_alive rose at the input", mu0, lambda_shift);
        end
      end else begin
        core_since++;
        if (core_value === CORE_DEFAULTS) begin
          core_settled = 1'b1;
        end else if (core_settled) begin
          core_text = $sformatf("mu0 %02h shift %0d after the defaults", mu0, lambda_shift);
        end else if (core_value !== core_states[core_stage]) begin
          core_text = $sformatf("mu0 %02h shift %0d after ring_alive rose at the input", mu0, lambda_shift);
        end else if (core_since > SETTLE) begin
          core_text = $sformatf("defaults not loaded %0d cycles after ring_alive rose at the input",
                                core_since);
        end
      end

      if (core_text != "" && core_fault == "") begin
        core_fault = $sformatf("%s (%0t ps)", core_text, $time);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // First ring edge in reset
  // ---------------------------------------------------------------------------

  longint alive_fall;

  always @(negedge ring_alive) begin
    alive_fall = $time;
  end

  // ---------------------------------------------------------------------------
  // Tallies
  // ---------------------------------------------------------------------------

  int port_points [4];
  int port_failures [4];
  int offset_points [OFFSETS];
  int offset_taken [OFFSETS];
  int offset_dropped [OFFSETS];
  int offset_failures [OFFSETS];
  int offset_first [OFFSETS];
  int offset_last [OFFSETS];
  int phase_seen [4][OFFSETS];
  int gap_points [5];
  int gap_failures [5];
  int core_points;
  int core_failures;
  int point;

  // ---------------------------------------------------------------------------
  // One sweep point
  // ---------------------------------------------------------------------------

  task automatic check_values(input logic [3:0][15:0] ports, input logic [10:0] core, input string when);
    for (int p = 0; p < 4; p++) begin
      if ({floor[p], threshold[p]} !== ports[p]) begin
        fail($sformatf("point %0d port %0d %s: threshold %02h floor %02h, expected %02h %02h", point, p, when,
                       threshold[p], floor[p], ports[p][7:0], ports[p][15:8]));
      end
    end
    if (core_value !== core) begin
      fail($sformatf("point %0d core copy %s: mu0 %02h shift %0d, expected %02h %0d", point, when, mu0,
                     lambda_shift, core[7:0], core[10:8]));
    end
  endtask

  task automatic report_port(input int p, input int offset, input int fields, input longint reset_edge);
    longint trailer;
    int     period;
    int     slot;
    int     phase;
    string  fault;
    string  written;

    period = PORT_PERIOD[p];
    slot   = offset - FIRST_OFFSET;
    fault  = port_fault[p];

    // Where the trailer fell against the receiver's own view of ring_alive
    trailer = fall_time[p] - reset_edge;
    if (fall_time[p] < 0) begin
      fault = "the window never closed";
    end else if (trailer < offset * period - period / 2 || trailer >= offset * period + period / 2) begin
      fault = $sformatf("trailer at %0d ps, outside the planned port cycle", trailer);
    end else if (fault == "" && !port_rose[p]) begin
      fault = "ring_alive never rose at the input";
    end else if (fault == "" && !port_settled[p]) begin
      fault = "defaults never loaded";
    end else if (fault == "" && !port_taken[p] && trailer <= alive_delay[p] - period) begin
      fault = "load dropped, though its trailer came before ring_alive fell at the input";
    end else if (fault == "" && port_taken[p] && trailer >= alive_delay[p] + 3 * period) begin
      fault = "load taken, though its trailer came three cycles after ring_alive fell at the input";
    end

    phase = int'((trailer - offset * period + period / 2) * 4 / period);
    if (phase >= 0 && phase < 4) begin
      phase_seen[p][slot] |= 1 << phase;
    end

    port_points[p]++;
    offset_points[slot]++;
    if (fault != "") begin
      port_failures[p]++;
      if (offset_failures[slot] == 0 || trailer < offset_first[slot]) begin
        offset_first[slot] = int'(trailer);
      end
      if (offset_failures[slot] == 0 || trailer > offset_last[slot]) begin
        offset_last[slot] = int'(trailer);
      end
      offset_failures[slot]++;
      case (fields)
        0:       written = "threshold and floor";
        1:       written = "threshold";
        default: written = "floor";
      endcase
      fail($sformatf("point %0d port %0d, trailer %0d ps (%0d cycles) from the first ring edge in reset, %s written, ring_alive %0d ps late: %s",
                     point, p, trailer, offset, written, alive_delay[p], fault));
    end else if (port_taken[p]) begin
      offset_taken[slot]++;
    end else begin
      offset_dropped[slot]++;
    end
  endtask

  task automatic run_point(input int pass, input int offset);
    int               fields;
    int               gap;
    int               expected_stage;
    longint           start;
    longint           reset_edge;
    logic [15:0]      change;
    logic [7:0]       mu0_before;
    string            fault;

    // Fields written while the window is open
    fields = pass % 3;

    // Ring cycles from the mu0 toggle to the reset. At -1 the write is cut
    // before its data frame, and at 0 its toggle is cut.
    gap = pass % 5 - 1;

    for (int p = 0; p < 4; p++) begin
      alive_delay[p] = ALIVE_DELAY[(pass + p) % 4];
      close_time[p]  = 64'h7FFF_FFFF_FFFF_FFFF;
      fall_time[p]   = -1;
    end
    core_delay = ALIVE_DELAY[pass % 4];

    // Values before the window
    for (int p = 0; p < 4; p++) begin
      port_before[p] = {8'h60 + 8'(p) + 8'(4 * (point % 8)), 8'h30 + 8'(p) + 8'(4 * (point % 8))};
      ring_write(8'h04 + 8'(p), {8'h00, port_before[p][7:0]});
      ring_write(8'h0C + 8'(p), {8'h00, port_before[p][15:8]});
    end
    mu0_before = 8'h51 + 8'(point % 8);
    core_states[0] = {3'd5, mu0_before};
    core_states[1] = {3'd2, mu0_before};
    core_states[2] = {3'd2, ~mu0_before};
    ring_write(8'h08, {8'h00, mu0_before});
    ring_write(8'h09, 16'h0005);
    ring_cycles(2);
    check_values(port_before, core_states[0], "before the window");

    // A window opens, and the new values wait for its trailer
    window_open = 1'b1;
    ring_cycles(1);
    window_open = 1'b0;
    if (window_busy !== 4'b1111) begin
      fail($sformatf("point %0d: window_busy %b after the window opened", point, window_busy));
    end
    change = fields == 0 ? 16'hFFFF : (fields == 1 ? 16'h00FF : 16'hFF00);
    for (int p = 0; p < 4; p++) begin
      port_waiting[p] = port_before[p] ^ change;
      if (fields != 2) begin
        ring_write(8'h04 + 8'(p), {8'h00, port_waiting[p][7:0]});
      end
      if (fields != 1) begin
        ring_write(8'h0C + 8'(p), {8'h00, port_waiting[p][15:8]});
      end
    end
    ring_cycles(2);
    check_values(port_before, core_states[0], "with the loads waiting");

    // Ring reset, timed from this falling clk_ring edge. The mu0 toggle
    // changes at the sixth rising edge from here, and the reset takes its
    // first rising edge gap cycles later.
    start      = $time;
    reset_edge = start + (6 + gap) * RING_PERIOD + RING_PERIOD / 2;
    for (int p = 0; p < 4; p++) begin
      close_time[p] = reset_edge + offset * PORT_PERIOD[p] - PORT_PERIOD[p] / 2;
    end
    watch = 1'b1;

    fork
      begin
        repeat (6 + gap) @(negedge clk_ring);
        rst_n_ring = 1'b0;
        repeat (RESET_CYCLES) @(negedge clk_ring);
        rst_n_ring = 1'b1;
      end
    join_none

    ring_write(8'h09, {13'h0000, core_states[2][10:8]});
    ring_write(8'h08, {8'h00, core_states[2][7:0]});
    @(posedge rst_n_ring);
    ring_cycles(3);

    if (alive_fall != reset_edge) begin
      fail($sformatf("point %0d: ring_alive fell at %0d ps, %0d ps planned", point, alive_fall, reset_edge));
    end

    // Partition receivers
    for (int p = 0; p < 4; p++) begin
      report_port(p, offset, fields, reset_edge);
    end

    // Core copy. The mu0 load is taken only if its toggle changed before the
    // ring reset.
    expected_stage = gap >= 1 ? 2 : 1;
    fault = core_fault;
    if (fault == "" && !core_rose) begin
      fault = "ring_alive never rose at the input";
    end else if (fault == "" && !core_settled) begin
      fault = "defaults never loaded";
    end else if (fault == "" && core_stage != expected_stage) begin
      fault = $sformatf("held the ring values after write %0d, %0d expected", core_stage, expected_stage);
    end
    core_points++;
    gap_points[gap + 1]++;
    if (fault != "") begin
      core_failures++;
      gap_failures[gap + 1]++;
      fail($sformatf("point %0d core copy, mu0 toggle %0d ring cycles before the reset, ring_alive %0d ps late: %s",
                     point, gap, core_delay, fault));
    end

    watch = 1'b0;
    check_values({4{PORT_DEFAULTS}}, CORE_DEFAULTS, "after the ring reset");
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  bit covered;

  initial begin
    for (int p = 0; p < 4; p++) begin
      alive_delay[p] = ALIVE_DELAY[0];
      close_time[p]  = 64'h7FFF_FFFF_FFFF_FFFF;
    end

    ring_cycles(2);
    rst_n_core = 1'b1;
    rst_n_port = 1'b1;
    rst_n_ring = 1'b1;
    ring_cycles(6);
    point = 0;
    check_values({4{PORT_DEFAULTS}}, CORE_DEFAULTS, "after start-up");

    for (int pass = 0; pass < PASSES; pass++) begin
      for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
        run_point(pass, offset);
        point++;
      end
    end

    // Results by offset
    $display("offset  points  taken  dropped  failed  failing trailers (ps)");
    for (int slot = 0; slot < OFFSETS; slot++) begin
      if (offset_failures[slot] == 0) begin
        $display("%6d  %6d  %5d  %7d  %6d", slot + FIRST_OFFSET, offset_points[slot], offset_taken[slot],
                 offset_dropped[slot], offset_failures[slot]);
      end else begin
        $display("%6d  %6d  %5d  %7d  %6d  %0d to %0d", slot + FIRST_OFFSET, offset_points[slot],
                 offset_taken[slot], offset_dropped[slot], offset_failures[slot], offset_first[slot],
                 offset_last[slot]);
      end
    end
    for (int gap = -1; gap <= 3; gap++) begin
      $display("core copy, mu0 toggle %2d ring cycles before the reset: %0d points, %0d failed", gap,
               gap_points[gap + 1], gap_failures[gap + 1]);
    end

    // Every port must see its trailer in each quarter of its cycle at every
    // offset, or the sweep has missed phases
    covered = 1'b1;
    for (int p = 0; p < 4; p++) begin
      for (int slot = 0; slot < OFFSETS; slot++) begin
        if (phase_seen[p][slot] != 4'b1111) begin
          covered = 1'b0;
          fail($sformatf("port %0d offset %0d: quarter phases %b seen", p, slot + FIRST_OFFSET,
                         phase_seen[p][slot][3:0]));
        end
      end
    end
    if (covered) begin
      $display("every port saw its trailer in each quarter of its cycle at every offset");
    end

    for (int p = 0; p < 4; p++) begin
      $display("port %0d (%0d ps): %0d sweep points, %0d failed", p, PORT_PERIOD[p], port_points[p],
               port_failures[p]);
    end
    $display("core copy: %0d sweep points, %0d failed", core_points, core_failures);
    $display("%0d sweep points, %0d failed, %0d errors",
             port_points[0] + port_points[1] + port_points[2] + port_points[3] + core_points,
             port_failures[0] + port_failures[1] + port_failures[2] + port_failures[3] + core_failures,
             errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "ring reset across a waiting load's trailer failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(64'd500_000_000);
    $display("watchdog: the run did not finish");
    $display("BENCH FAIL");
    $fatal(1, "ring reset across a waiting load's trailer stopped by its watchdog");
  end

endmodule
