// =============================================================================
// estimator_cordic.sv : offset angle, phase increment and preamble power
// =============================================================================

module estimator_cordic #(
  parameter int CORR_LEN = 6
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic signed [21:0] sum_re,
  input  logic signed [21:0] sum_im,
  input  logic        [21:0] power,
  output logic               done,
  output logic signed [17:0] increment,
  output logic        [23:0] start_power
);

  localparam int          ITERATIONS = 19;
  localparam logic [13:0] RECIPROCAL = 14'((65536 + CORR_LEN / 2) / CORR_LEN);

  logic signed [23:0] x;
  logic signed [23:0] y;
  logic signed [20:0] z;
  logic        [4:0]  iteration;
  logic               rotating;
  logic        [17:0] angle;

  estimator_angle_table u_angle_table (
    .iteration (iteration),
    .angle     (angle)
  );

  // Vectoring, one iteration a cycle
  logic signed [23:0] x_shifted;
  logic signed [23:0] y_shifted;

  assign x_shifted = x >>> iteration;
  assign y_shifted = y >>> iteration;

  always_ff @(posedge clk) begin
    if (start) begin
      if (!sum_re[21]) begin
        x <= 24'(sum_re);
        y <= 24'(sum_im);
        z <= '0;
      end else if (!sum_im[21]) begin
        x <= 24'(sum_im);
        y <= -24'(sum_re);
        z <= 21'sd262144;
      end else begin
        x <= -24'(sum_im);
        y <= 24'(sum_re);
        z <= -21'sd262144;
      end
    end else if (rotating) begin
      if (!y[23]) begin
        x <= x + y_shifted;
        y <= y - x_shifted;
        z <= z + $signed({3'b000, angle});
      end else begin
        x <= x - y_shifted;
        y <= y + x_shifted;
        z <= z - $signed({3'b000, angle});
      end
    end
  end

  logic angle_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotating    <= 1'b0;
      iteration   <= '0;
      angle_ready <= 1'b0;
    end else begin
      angle_ready <= 1'b0;
      if (start) begin
        rotating  <= 1'b1;
        iteration <= '0;
      end else if (rotating) begin
        iteration <= iteration + 5'd1;
        if (iteration == 5'(ITERATIONS - 1)) begin
          rotating    <= 1'b0;
          angle_ready <= 1'b1;
        end
      end
    end
  end

  // Increment = angle x round(2^16 / CORR_LEN), rounded. The angle is split
  // in three seven-bit parts to keep each partial product short.
  logic signed [27:0] increment_high;
  logic signed [27:0] increment_middle;
  logic signed [27:0] increment_low;
  logic               increment_stage;

  always_ff @(posedge clk) begin
    increment_high   <= 28'($signed(z[20:14])) * $signed({1'b0, RECIPROCAL});
    increment_middle <= 28'($signed({1'b0, z[13:7]})) * $signed({1'b0, RECIPROCAL});
    increment_low    <= 28'($signed({1'b0, z[6:0]})) * $signed({1'b0, RECIPROCAL});
  end

  always_ff @(posedge clk) begin
    logic signed [35:0] product;
    product   = 36'(increment_high) * 36'sd16384 + 36'(increment_middle) * 36'sd128
              + 36'(increment_low) + 36'sd32768;
    increment <= 18'(product >>> 16);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      increment_stage <= 1'b0;
      done            <= 1'b0;
    end else begin
      increment_stage <= angle_ready;
      done            <= increment_stage;
    end
  end

  // Preamble power = power sum x round(2^16 / CORR_LEN) / 2^10, rounded
  logic [25:0] power_high;
  logic [25:0] power_middle;
  logic [25:0] power_low;

  always_ff @(posedge clk) begin
    power_high   <= 26'(power[21:14]) * 26'(RECIPROCAL);
    power_middle <= 26'(power[13:7]) * 26'(RECIPROCAL);
    power_low    <= 26'(power[6:0]) * 26'(RECIPROCAL);
  end

  always_ff @(posedge clk) begin
    logic [36:0] product;
    product     = 37'(power_high) * 37'd16384 + 37'(power_middle) * 37'd128
                + 37'(power_low) + 37'd512;
    start_power <= 24'(product >> 10);
  end

endmodule
