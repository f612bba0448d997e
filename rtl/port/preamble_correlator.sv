// =============================================================================
// preamble_correlator.sv : half-preamble correlation and energy, one subcarrier
// =============================================================================

module preamble_correlator #(
  parameter int CORR_LEN = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        sample_valid,
  input  logic [31:0] sample,
  input  logic        warm,
  input  logic        metric_warm,
  input  logic [7:0]  floor,
  output logic [23:0] metric,
  output logic [20:0] energy,
  output logic        step_open
);

  // ---------------------------------------------------------------------------
  // Sizes and preamble
  // ---------------------------------------------------------------------------

  localparam int HALF  = CORR_LEN / 2;
  localparam int TAPS  = CORR_LEN - 1;
  localparam int DEPTH = TAPS - 1;

  // Bit m is set where symbol m of the X-pol half preamble is +1.
  function automatic logic [8:0] half_pattern(input int half);
    case (half)
      3:       return 9'b000000101;
      4:       return 9'b000001101;
      5:       return 9'b000011101;
      6:       return 9'b000111001;
      7:       return 9'b001100101;
      8:       return 9'b011101011;
      default: return 9'b100100001;
    endcase
  endfunction

  localparam logic [8:0] PATTERN = half_pattern(HALF);

  // ---------------------------------------------------------------------------
  // Delay line
  // ---------------------------------------------------------------------------

  logic        shift_clk;
  logic [31:0] delay [DEPTH];
  logic [31:0] tap   [TAPS];

  clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (sample_valid),
    .test_enable (test_enable),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    delay[0] <= sample;
    for (int j = 1; j < DEPTH; j++) begin
      delay[j] <= delay[j-1];
    end
  end

  always_comb begin
    tap[0] = sample;
    for (int j = 1; j < TAPS; j++) begin
      tap[j] = delay[j-1];
    end
  end

  // ---------------------------------------------------------------------------
  // Stage valid and warm flags
  // ---------------------------------------------------------------------------

  logic [3:1] valid_stage;
  logic [2:1] warm_stage;
  logic [3:1] metric_warm_stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_stage       <= '0;
      warm_stage        <= '0;
      metric_warm_stage <= '0;
    end else begin
      valid_stage       <= {valid_stage[2:1], sample_valid};
      warm_stage        <= {warm_stage[1], warm};
      metric_warm_stage <= {metric_warm_stage[2:1], metric_warm};
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 1: newer-half correlations
  // ---------------------------------------------------------------------------

  // Only the newer half is correlated. The older half at sample n is the newer
  // half at sample n-L, so its squared magnitudes are taken from a delay line.
  // Index s = 2*pol + part, with part 0 for I and 1 for Q.
  logic signed [11:0] correlation_next [4];
  logic signed [11:0] correlation      [4];

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      correlation_next[s] = '0;
      for (int m = 0; m < HALF; m++) begin
        if (PATTERN[m]) begin
          correlation_next[s] = correlation_next[s] + 12'($signed(tap[2*(HALF-1-m)][8*s +: 8]));
        end else begin
          correlation_next[s] = correlation_next[s] - 12'($signed(tap[2*(HALF-1-m)][8*s +: 8]));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    correlation <= correlation_next;
  end

  // ---------------------------------------------------------------------------
  // Stages 2 and 3: squared magnitudes of the newer half, summed by pairs
  // ---------------------------------------------------------------------------

  // Each value is split into a signed high part and an unsigned low part, and
  // the three part products are registered before the weighted sum. The low
  // square is below 4096, so it is joined to the high square without an add.
  logic        [10:0] product_high  [4];
  logic signed [11:0] product_mixed [4];
  logic        [11:0] product_low   [4];
  logic        [22:0] square_pair_next [2];
  logic        [22:0] square_pair      [2];

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      product_high[s]  <= 11'($signed(correlation[s][11:6]) * $signed(correlation[s][11:6]));
      product_mixed[s] <= 12'($signed(correlation[s][11:6]) * $signed({1'b0, correlation[s][5:0]}));
      product_low[s]   <= 12'(correlation[s][5:0] * correlation[s][5:0]);
    end
  end

  always_comb begin
    for (int pair = 0; pair < 2; pair++) begin
      logic [23:0] total;
      total = '0;
      for (int s = 2 * pair; s < 2 * pair + 2; s++) begin
        total = total + {1'b0, product_high[s], product_low[s]}
                      + (24'($signed(product_mixed[s])) << 7);
      end
      square_pair_next[pair] = 23'(total);
    end
  end

  always_ff @(posedge clk) begin
    square_pair <= square_pair_next;
  end

  // ---------------------------------------------------------------------------
  // Stage 4: metric
  // ---------------------------------------------------------------------------

  logic        half_power_clk;
  logic [22:0] half_power;
  logic [22:0] half_power_delay [CORR_LEN];

  assign half_power = square_pair[0] + square_pair[1];

  clock_gate u_half_power_gate (
    .clk         (clk),
    .enable      (valid_stage[3]),
    .test_enable (test_enable),
    .gated_clk   (half_power_clk)
  );

  always_ff @(posedge half_power_clk) begin
    half_power_delay[0] <= half_power;
    for (int j = 1; j < CORR_LEN; j++) begin
      half_power_delay[j] <= half_power_delay[j-1];
    end
  end

  // The metric is held at zero until its taps and Q delay line hold only
  // samples received since reset, from count 2L-2 on, because they have no
  // reset of their own.
  always_ff @(posedge clk) begin
    if (!metric_warm_stage[3]) begin
      metric <= '0;
    end else begin
      metric <= 24'(square_pair[0]) + 24'(square_pair[1]) + 24'(half_power_delay[CORR_LEN-1]);
    end
  end

  // ---------------------------------------------------------------------------
  // Stages 1 and 2: sample power
  // ---------------------------------------------------------------------------

  logic        [6:0]  byte_high  [4];
  logic signed [7:0]  byte_mixed [4];
  logic        [7:0]  byte_low   [4];
  logic        [16:0] power_next;
  logic        [16:0] power_new;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      byte_high[b]  <= 7'($signed(tap[0][8*b+4 +: 4]) * $signed(tap[0][8*b+4 +: 4]));
      byte_mixed[b] <= 8'($signed(tap[0][8*b+4 +: 4]) * $signed({1'b0, tap[0][8*b +: 4]}));
      byte_low[b]   <= 8'(tap[0][8*b +: 4] * tap[0][8*b +: 4]);
    end
  end

  always_comb begin
    logic [17:0] total;
    total = '0;
    for (int b = 0; b < 4; b++) begin
      total = total + {3'b0, byte_high[b], byte_low[b]}
                    + (18'($signed(byte_mixed[b])) << 5);
    end
    power_next = 17'(total);
  end

  always_ff @(posedge clk) begin
    power_new <= power_next;
  end

  // ---------------------------------------------------------------------------
  // Stage 3: running energy
  // ---------------------------------------------------------------------------

  // The power history holds the last 2L sample powers, so its oldest entry is
  // the one that leaves the sum. That entry is masked until 2L samples have
  // arrived since reset, because the history has no reset and the running
  // sum starts from zero.
  logic        history_clk;
  logic [16:0] power_history [2*CORR_LEN];
  logic [20:0] energy_previous;

  clock_gate u_history_gate (
    .clk         (clk),
    .enable      (valid_stage[2]),
    .test_enable (test_enable),
    .gated_clk   (history_clk)
  );

  always_ff @(posedge history_clk) begin
    power_history[0] <= power_new;
    for (int j = 1; j < 2 * CORR_LEN; j++) begin
      power_history[j] <= power_history[j-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      energy          <= '0;
      energy_previous <= '0;
    end else if (valid_stage[2]) begin
      energy          <= energy_previous + {4'b0, power_new}
                         - {4'b0, warm_stage[2] ? power_history[2*CORR_LEN-1] : 17'd0};
      energy_previous <= energy;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 3: floor flags and step test
  // ---------------------------------------------------------------------------

  // Bit i holds below(n-i) once sample n has shifted in. The flags reset to
  // over the floor, so no guard is formed from samples before count 0 and
  // the unreset power history is never read.
  localparam int LINE = 2 * CORR_LEN + 1;

  logic [LINE-1:0] below_line;
  logic            step_found;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      below_line <= '0;
    end else if (valid_stage[2]) begin
      below_line <= {below_line[LINE-2:0], (power_new[16:4] < {5'b0, floor})};
    end
  end

  // Guard at s-3 and s-2, symbol-spaced samples s to s+2L-4 on or over the
  // floor, with s = n-2L+3. Sample s-1 carries the leading half of the first
  // symbol's pulse, so it is left out of the guard.
  always_comb begin
    step_found = below_line[LINE-1] & below_line[LINE-2];
    for (int m = 0; m < CORR_LEN - 1; m++) begin
      step_found = step_found & ~below_line[LINE-4-2*m];
    end
  end

  always_ff @(posedge clk) begin
    step_open <= step_found;
  end

endmodule
