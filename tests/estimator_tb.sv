// =============================================================================
// estimator_tb.sv : estimator unit testbench against the model
// =============================================================================

`timescale 1ps / 1ps

module estimator_tb;

  parameter int CORR_LEN = 16;

  localparam int MAX_ROUNDS   = 4;
  localparam int ROUND_CYCLES = 16384;
  localparam int SLOT_CYCLES  = 256;
  localparam int WRITE_LIMIT  = 300;

  // ---------------------------------------------------------------------------
  // Case files
  // ---------------------------------------------------------------------------

  string case_folder;

  logic [31:0]  params   [0:4 + 2 * MAX_ROUNDS - 1];
  logic [63:0]  buffers  [0:MAX_ROUNDS * 4096 - 1];
  logic [175:0] trailers [0:MAX_ROUNDS * 4 - 1];
  logic [255:0] expected [0:MAX_ROUNDS * 64 - 1];

  int rounds;
  int case_corr_len;

  // ---------------------------------------------------------------------------
  // Clock, reset and the unit
  // ---------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #355 clk = !clk;

  logic [7:0]        mu0;
  logic [2:0]        lambda_shift;
  logic [3:0]        buffer_held;
  logic [3:0]        buffer_take;
  logic [3:0]        buffer_release;
  logic [3:0][175:0] trailer;
  logic [31:0]       read_enable;
  logic [6:0]        read_address;
  logic [31:0][63:0] read_data;
  logic              estimate_write;
  logic [5:0]        estimate_index;
  logic [255:0]      estimate_word;
  logic              round_continue;
  logic              round_end;
  logic [15:0]       stat_round_cycles;
  logic [15:0]       stat_latency_max;

  estimator #(
    .CORR_LEN (CORR_LEN)
  ) dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .mu0               (mu0),
    .lambda_shift      (lambda_shift),
    .buffer_held       (buffer_held),
    .buffer_take       (buffer_take),
    .buffer_release    (buffer_release),
    .trailer           (trailer),
    .read_enable       (read_enable),
    .read_address      (read_address),
    .read_data         (read_data),
    .estimate_write    (estimate_write),
    .estimate_index    (estimate_index),
    .estimate_word     (estimate_word),
    .round_continue    (round_continue),
    .round_end         (round_end),
    .stat_round_cycles (stat_round_cycles),
    .stat_latency_max  (stat_latency_max)
  );

  // ---------------------------------------------------------------------------
  // Burst buffers and their states
  // ---------------------------------------------------------------------------

  typedef enum logic [1:0] {FREE, HELD, TAKEN} buffer_state_t;

  logic [63:0]   memory [32][128];
  buffer_state_t state [4];

  task automatic load_port(input int port, input int round);
    for (int j = 0; j < 8; j++) begin
      for (int address = 0; address < 128; address++) begin
        memory[8 * port + j][address] = buffers[round * 4096 + (8 * port + j) * 128 + address];
      end
    end
    trailer[port] = trailers[round * 4 + port];
    state[port]   = params[4 + round][port] ? HELD : FREE;
  endtask

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      buffer_held[p] = state[p] == HELD;
    end
  end

  // SRAM read: data the cycle after the enable, held otherwise
  always_ff @(posedge clk) begin
    for (int m = 0; m < 32; m++) begin
      if (read_enable[m]) begin
        read_data[m] <= memory[m][read_address];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  int errors;
  int cycle;
  int round_index;
  int round_start;
  int hold_until;
  int writes_in_round;
  int latency_max;
  bit finished;
  int reset_cycle;
  bit reset_done;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endtask

  // Bench state from the start of round 0
  task automatic restart();
    cycle           = 0;
    round_index     = 0;
    round_start     = 0;
    hold_until      = 0;
    round_continue  = 1'b1;
    writes_in_round = 0;
    latency_max     = 0;
    for (int p = 0; p < 4; p++) begin
      load_port(p, 0);
    end
  endtask

  // Reset the unit just after a rising edge, so that the unit and the checks
  // agree on cycle 0 whatever the order of events at an edge.
  task automatic pulse_reset();
    rst_n = 1'b0;
    restart();
    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;
  endtask

  // Every check runs at the falling edge, and every input to the unit changes
  // there too, so nothing races the rising edge. A reset in mid-traffic starts
  // the case again from round 0 with the same windows.
  always @(negedge clk) begin
    if (rst_n && !finished && !reset_done && cycle == reset_cycle) begin
      reset_done = 1'b1;
      $display("reset at cycle %0d", cycle);
      pulse_reset();
    end else if (rst_n && !finished) begin
      int  slot;
      int  slot_cycle;
      int  port;
      int  expected_end;
      bit  in_round;

      in_round     = cycle >= round_start;
      slot         = in_round ? (cycle - round_start) / SLOT_CYCLES : 0;
      slot_cycle   = in_round ? (cycle - round_start) % SLOT_CYCLES : 0;
      port         = slot / 16;
      expected_end = round_start + ROUND_CYCLES - 1;

      // The streamer's permission, low for the case's wait after a round end
      if (cycle == expected_end) begin
        hold_until = cycle + params[4 + rounds + round_index];
      end
      round_continue = cycle >= hold_until;

      // Estimate writes
      if (estimate_write) begin
        int index;
        index = round_index * 64 + estimate_index;
        if (!in_round || estimate_index != 6'(slot)) begin
          fail($sformatf("write index %0d in slot %0d", estimate_index, slot));
        end else if (estimate_word !== expected[index]) begin
          fail($sformatf("slot %0d word\n  got      %064x\n  expected %064x", slot, estimate_word,
                         expected[index]));
        end
        if (slot_cycle >= WRITE_LIMIT) begin
          fail($sformatf("slot %0d written in cycle %0d", slot, slot_cycle));
        end
        if (slot_cycle > latency_max) begin
          latency_max = slot_cycle;
        end
        writes_in_round++;
      end

      // Reads only from the taken buffer of the slot's own subcarrier pair
      if (read_enable != '0) begin
        if (!in_round || $countones(read_enable) != 1) begin
          fail($sformatf("read_enable %08x", read_enable));
        end else if (!read_enable[8 * port + (slot % 16) / 2]) begin
          fail($sformatf("read of the wrong macro %08x in slot %0d", read_enable, slot));
        end else if (state[port] != TAKEN) begin
          fail($sformatf("read of port %0d in state %s", port, state[port].name()));
        end
      end

      // Take and release
      for (int p = 0; p < 4; p++) begin
        if (buffer_take[p]) begin
          if (!in_round || p != port || slot % 16 != 0 || slot_cycle != 1 || state[p] != HELD) begin
            fail($sformatf("take of port %0d in slot %0d cycle %0d, state %s", p, slot, slot_cycle,
                           state[p].name()));
          end
          state[p] = TAKEN;
        end
        if (buffer_release[p]) begin
          if (!in_round || p != port || slot % 16 != 15 || slot_cycle != 255 || state[p] != TAKEN) begin
            fail($sformatf("release of port %0d in slot %0d cycle %0d, state %s", p, slot, slot_cycle,
                           state[p].name()));
          end
          state[p] = FREE;
        end
      end
      if (in_round && slot % 16 == 0 && slot_cycle == 1 && state[port] == HELD) begin
        fail($sformatf("held port %0d not taken", port));
      end
      if (in_round && slot % 16 == 15 && slot_cycle == 255 && state[port] == TAKEN) begin
        fail($sformatf("taken port %0d not released", port));
      end

      // Next round's window for the port once its last slot ends
      if (in_round && slot % 16 == 15 && slot_cycle == 255 && round_index + 1 < rounds) begin
        load_port(port, round_index + 1);
      end

      // Round end and the next start
      if (round_end != (cycle == expected_end)) begin
        fail($sformatf("round_end %0d, expected at cycle %0d", round_end, expected_end));
      end
      if (cycle == expected_end) begin
        if (writes_in_round != 64) begin
          fail($sformatf("%0d writes in round %0d", writes_in_round, round_index));
        end
        $display("round %0d ended at cycle %0d", round_index, cycle);
        if (round_index + 1 == rounds) begin
          finished = 1'b1;
        end else begin
          round_start     = hold_until + 1;
          round_index     = round_index + 1;
          writes_in_round = 0;
        end
      end
      if (cycle == round_start + 1 && round_index > 0) begin
        if (stat_round_cycles != 16'(ROUND_CYCLES + params[4 + rounds + round_index - 1])) begin
          fail($sformatf("stat_round_cycles %0d", stat_round_cycles));
        end
      end

      cycle++;
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("case=%s", case_folder)) begin
      case_folder = $sformatf("tests/cases/estimator/length%0d", CORR_LEN);
    end
    $readmemh({case_folder, "/params.hex"}, params);
    $readmemh({case_folder, "/buffers.hex"}, buffers);
    $readmemh({case_folder, "/trailers.hex"}, trailers);
    $readmemh({case_folder, "/expected.hex"}, expected);
    case_corr_len = params[0];
    rounds        = params[3];
    if (case_corr_len != CORR_LEN || rounds < 1 || rounds > MAX_ROUNDS || $isunknown(params[3 + 2 * rounds])
        || $isunknown(expected[rounds * 64 - 1])) begin
      $display("case %s does not fit the bench (CORR_LEN %0d)", case_folder, CORR_LEN);
      $display("BENCH FAIL");
      $fatal(1, "estimator bench failed");
    end
    mu0          = params[1][7:0];
    lambda_shift = params[2][2:0];
    $display("case %s: CORR_LEN %0d, %0d rounds", case_folder, CORR_LEN, rounds);

    errors     = 0;
    finished   = 1'b0;
    reset_done = 1'b0;
    if (!$value$plusargs("reset_cycle=%d", reset_cycle)) begin
      reset_cycle = -1;
    end

    repeat (3) @(posedge clk);
    pulse_reset();

    wait (finished);
    @(negedge clk);
    if (stat_latency_max != 16'(latency_max)) begin
      fail($sformatf("stat_latency_max %0d, measured %0d", stat_latency_max, latency_max));
    end
    $display("largest write cycle %0d", latency_max);
    $display("%0d errors", errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "estimator bench failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(64'd710 * (MAX_ROUNDS + 1) * (ROUND_CYCLES + 1000));
    $display("watchdog: the case did not finish");
    $display("BENCH FAIL");
    $fatal(1, "estimator bench stopped by its watchdog");
  end

endmodule
