// =============================================================================
// config_slot_tb.sv : ring configuration loads against estimator slots
// =============================================================================

`timescale 1ps / 1ps

module config_slot_tb;

  parameter int CORR_LEN = 6;

  localparam int ROUND_CYCLES = 16384;
  localparam int SLOT_CYCLES  = 256;
  localparam int MAX_SETTINGS = 8;

  // Training of a detected slot, from the first symbol issued to the write
  localparam int TRAIN_FIRST  = 2 * CORR_LEN + 31;
  localparam int TRAIN_LAST   = 10 * CORR_LEN + 54;

  // ---------------------------------------------------------------------------
  // Case files
  // ---------------------------------------------------------------------------

  string case_folder;

  logic [31:0]  settings [0:MAX_SETTINGS + 1];
  logic [63:0]  buffers  [0:4095];
  logic [175:0] trailers [0:3];
  logic [255:0] expected [0:MAX_SETTINGS * 64 - 1];

  int setting_count;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  logic clk_core   = 1'b0;
  logic clk_ring   = 1'b0;
  logic rst_n_core = 1'b0;
  logic rst_n_ring = 1'b0;
  logic rst_n      = 1'b0;

  always #355  clk_core = !clk_core;
  always #5000 clk_ring = !clk_ring;

  // ---------------------------------------------------------------------------
  // Ring node and its core copy
  // ---------------------------------------------------------------------------

  logic [15:0]      ring_in = '0;
  logic [15:0]      ring_out;
  logic [3:0][15:0] cfg_data;
  logic [3:0]       cfg_load;
  logic             ring_alive;
  logic [7:0]       mu0;
  logic [2:0]       lambda_shift;
  logic [15:0]      stat_round_cycles;
  logic [15:0]      stat_latency_max;

  ring_node u_ring (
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
    .round_cycles (stat_round_cycles),
    .latency_max  (stat_latency_max),
    .mu0          (mu0),
    .lambda_shift (lambda_shift)
  );

  task automatic ring_write(input logic [7:0] address, input logic [15:0] value);
    @(negedge clk_ring);
    ring_in = {2'b11, 6'd0, address};
    @(negedge clk_ring);
    ring_in = value;
    @(negedge clk_ring);
    ring_in = 16'h0000;
  endtask

  // Four ring cycles, the specified minimum of 40 ns
  task automatic ring_reset();
    @(negedge clk_ring);
    rst_n_ring = 1'b0;
    repeat (4) @(negedge clk_ring);
    rst_n_ring = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Estimator and its burst buffers
  // ---------------------------------------------------------------------------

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
  logic              round_continue = 1'b1;
  logic              round_end;

  estimator #(
    .CORR_LEN (CORR_LEN)
  ) dut (
    .clk               (clk_core),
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

  logic [63:0] memory [32][128];
  logic [3:0]  held = 4'b1111;

  assign buffer_held = held;

  always_ff @(posedge clk_core) begin
    for (int m = 0; m < 32; m++) begin
      if (read_enable[m]) begin
        read_data[m] <= memory[m][read_address];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  int          errors;
  int          cycle;
  bit          finished;
  int          matched;
  logic [10:0] slot_setting [64];
  int          changes;
  logic [10:0] previous_setting;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endtask

  function automatic int setting_index(input logic [10:0] value);
    for (int s = 0; s < setting_count; s++) begin
      if (settings[2 + s][10:0] == value) begin
        return s;
      end
    end
    return -1;
  endfunction

  function automatic string setting_name(input logic [10:0] value);
    return $sformatf("mu0 0x%02h shift %0d", value[7:0], value[10:8]);
  endfunction

  // A slot must use the step and shift that the core copy held when the slot
  // began, whatever loads fall inside it.
  always @(negedge clk_core) begin
    if (rst_n && !finished) begin
      int slot;
      int slot_cycle;

      slot       = cycle / SLOT_CYCLES;
      slot_cycle = cycle % SLOT_CYCLES;

      // Setting at the slot start
      if (slot_cycle == 0) begin
        slot_setting[slot] = {lambda_shift, mu0};
        if (setting_index({lambda_shift, mu0}) < 0) begin
          fail($sformatf("slot %0d starts with %s, which the case does not hold", slot,
                         setting_name({lambda_shift, mu0})));
        end
      end

      // Core copy changes, each inside a training pass
      if ({lambda_shift, mu0} !== previous_setting) begin
        $display("slot %0d cycle %0d: core copy %s -> %s", slot, slot_cycle, setting_name(previous_setting),
                 setting_name({lambda_shift, mu0}));
        changes++;
        if (slot_cycle < TRAIN_FIRST || slot_cycle > TRAIN_LAST) begin
          fail($sformatf("core copy changed in slot cycle %0d, outside the training of cycles %0d to %0d",
                         slot_cycle, TRAIN_FIRST, TRAIN_LAST));
        end
      end
      previous_setting = {lambda_shift, mu0};

      // Estimate words against the model under the slot's own setting
      if (estimate_write) begin
        int            index;
        int            same;
        logic [255:0]  want;

        index = setting_index(slot_setting[slot]);
        if (estimate_index != 6'(slot)) begin
          fail($sformatf("write index %0d in slot %0d", estimate_index, slot));
        end else if (index >= 0) begin
          want = expected[64 * index + slot];
          if (estimate_word === want) begin
            matched++;
          end else begin
            same = -1;
            for (int s = 0; s < setting_count; s++) begin
              if (estimate_word === expected[64 * s + slot]) begin
                same = s;
              end
            end
            fail($sformatf("slot %0d word under %s\n  got      %064x\n  expected %064x\n  %s", slot,
                           setting_name(slot_setting[slot]), estimate_word, want,
                           same < 0 ? "no single setting gives the word"
                                    : {"the word is that of ", setting_name(settings[2 + same][10:0])}));
          end
        end
      end

      // Take and release of each port
      for (int p = 0; p < 4; p++) begin
        if (buffer_take[p] && !(slot == 16 * p && slot_cycle == 1)) begin
          fail($sformatf("take of port %0d in slot %0d cycle %0d", p, slot, slot_cycle));
        end
      end
      held = held & ~buffer_take;

      if (round_end) begin
        if (cycle != ROUND_CYCLES - 1) begin
          fail($sformatf("round end in cycle %0d", cycle));
        end
        finished = 1'b1;
      end
      cycle++;
    end
  end

  // ---------------------------------------------------------------------------
  // Loads inside training
  // ---------------------------------------------------------------------------

  // Each event starts at a fixed slot cycle, so that in this clock phase the
  // core copy changes inside the training of the slot. The checks above fail
  // the run if a change lands elsewhere.
  localparam int WRITE_START = 10;
  localparam int RESET_START = 0;

  task automatic wait_cycle(input int slot, input int slot_cycle);
    wait (cycle >= slot * SLOT_CYCLES + slot_cycle);
  endtask

  initial begin
    wait (rst_n);

    // Step 0xC8 to 0x40 in slot 3
    wait_cycle(3, WRITE_START);
    ring_write(8'h08, 16'h0040);

    // Shift 3 to 1 in slot 21
    wait_cycle(21, WRITE_START);
    ring_write(8'h09, 16'h0001);

    // Step 0x40 to 0xC8 in slot 38
    wait_cycle(38, WRITE_START);
    ring_write(8'h08, 16'h00C8);

    // Ring reset whose ring_alive rises inside the training of slot 52
    wait_cycle(52, RESET_START);
    ring_reset();
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("case=%s", case_folder)) begin
      case_folder = "tests/cases/config_slot";
    end
    $readmemh({case_folder, "/settings.hex"}, settings);
    $readmemh({case_folder, "/buffers.hex"}, buffers);
    $readmemh({case_folder, "/trailers.hex"}, trailers);
    $readmemh({case_folder, "/expected.hex"}, expected);
    setting_count = settings[1];
    if (settings[0] != CORR_LEN || setting_count < 1 || setting_count > MAX_SETTINGS
        || $isunknown(settings[1 + setting_count]) || $isunknown(expected[64 * setting_count - 1])
        || $isunknown(buffers[4095]) || $isunknown(trailers[3])) begin
      $display("case %s does not fit the bench (CORR_LEN %0d)", case_folder, CORR_LEN);
      $display("BENCH FAIL");
      $fatal(1, "configuration slot bench failed");
    end
    for (int m = 0; m < 32; m++) begin
      for (int address = 0; address < 128; address++) begin
        memory[m][address] = buffers[128 * m + address];
      end
    end
    for (int p = 0; p < 4; p++) begin
      trailer[p] = trailers[p];
    end

    errors   = 0;
    cycle    = 0;
    matched  = 0;
    changes  = 0;
    finished = 1'b0;

    // Ring and core copy up, step 0xC8 loaded before the estimator starts
    repeat (3) @(negedge clk_ring);
    rst_n_ring = 1'b1;
    @(negedge clk_core);
    rst_n_core = 1'b1;
    ring_write(8'h08, 16'h00C8);
    repeat (3) @(negedge clk_ring);
    if (mu0 !== 8'hC8 || lambda_shift !== 3'd3) begin
      fail($sformatf("core copy %s before the round", setting_name({lambda_shift, mu0})));
    end
    previous_setting = {lambda_shift, mu0};

    // Release the estimator just after a rising edge, so cycle 0 is slot cycle 0
    @(posedge clk_core);
    #1 rst_n = 1'b1;

    wait (finished);
    @(negedge clk_core);
    if (changes != 4) begin
      fail($sformatf("%0d core copy changes in the round, 4 planned", changes));
    end
    if (matched != 64) begin
      fail($sformatf("%0d of 64 words match the model", matched));
    end
    $display("%0d of 64 words match the model under their slot's setting", matched);
    $display("%0d errors", errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "configuration slot bench failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(64'd710 * (ROUND_CYCLES + 4000));
    $display("watchdog: the round did not finish");
    $display("BENCH FAIL");
    $fatal(1, "configuration slot bench stopped by its watchdog");
  end

endmodule
