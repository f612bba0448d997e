// =============================================================================
// estimator_lane.sv : NLMS update loop of both matrix rows
// =============================================================================

module estimator_lane (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   clear,
  input  logic                   lane_start,
  input  logic                   negative_x,
  input  logic                   negative_y,
  input  logic [3:0][8:0]        lane_sample,
  input  logic [3:0][15:0]       scaled,
  output logic [1:0][3:0][21:0]  weights,
  output logic [1:0][1:0][9:0]   error
);

  // Vectors are ordered X re, X im, Y re, Y im. The two rows share one set of
  // eight multipliers, one step a cycle: Wt x of row 0, Wt x of row 1, e v of
  // row 0 and e v of row 1. The operands of each step are loaded into
  // registers in the cycle before it, from the values that the weight and
  // error registers take at that edge, so no select lies in front of the
  // multipliers.
  logic [4:0] phase;
  logic       target_negative_x;
  logic       target_negative_y;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= {phase[3:0], lane_start};
    end
  end

  always_ff @(posedge clk) begin
    if (lane_start) begin
      target_negative_x <= negative_x;
      target_negative_y <= negative_y;
    end
  end

  // Partial products on the upper and lower five bits of operand b, already
  // paired into the real and the imaginary part of each column
  logic [7:0][16:0] operand_a;
  logic [7:0][9:0]  operand_b;
  logic [1:0][22:0] real_high;
  logic [1:0][22:0] real_low;
  logic [1:0][22:0] imag_high;
  logic [1:0][22:0] imag_low;

  function automatic logic signed [22:0] high_part(input logic [16:0] a, input logic [4:0] upper);
    return 23'($signed(a) * $signed(upper));
  endfunction

  function automatic logic signed [22:0] low_part(input logic [16:0] a, input logic [4:0] lower);
    return 23'($signed(a) * $signed({1'b0, lower}));
  endfunction

  // The real parts take a - a' b' as a + (~a') b' + b', because -a' equals
  // ~a' + 1. The inverted operand costs no adder, where a subtraction of two
  // products took about 170 ps more than the sum in the imaginary parts.
  always_ff @(posedge clk) begin
    for (int column = 0; column < 2; column++) begin
      int k;
      k = 4 * column;
      real_high[column] <= high_part(operand_a[k], operand_b[k][9:5])
                         + high_part(~operand_a[k + 1], operand_b[k + 1][9:5])
                         + 23'($signed(operand_b[k + 1][9:5]));
      real_low[column]  <= low_part(operand_a[k], operand_b[k][4:0])
                         + low_part(~operand_a[k + 1], operand_b[k + 1][4:0])
                         + 23'({1'b0, operand_b[k + 1][4:0]});
      imag_high[column] <= high_part(operand_a[k + 2], operand_b[k + 2][9:5])
                         + high_part(operand_a[k + 3], operand_b[k + 3][9:5]);
      imag_low[column]  <= low_part(operand_a[k + 2], operand_b[k + 2][4:0])
                         + low_part(operand_a[k + 3], operand_b[k + 3][4:0]);
    end
  end

  // Real and imaginary sums of each column
  logic signed [28:0] sum_re [2];
  logic signed [28:0] sum_im [2];

  always_comb begin
    for (int column = 0; column < 2; column++) begin
      sum_re[column] = 29'($signed(real_high[column])) * 29'sd32 + 29'($signed(real_low[column]));
      sum_im[column] = 29'($signed(imag_high[column])) * 29'sd32 + 29'($signed(imag_low[column]));
    end
  end

  // Error d - W x, rounded to two fractional bits and saturated
  function automatic logic [9:0] error_of(input logic signed [31:0] difference);
    logic signed [31:0] shifted;
    shifted = (difference + 32'sd1024) >>> 11;
    if (shifted > 32'sd511) begin
      return 10'h1FF;
    end else if (shifted < -32'sd512) begin
      return 10'h200;
    end else begin
      return 10'(shifted);
    end
  endfunction

  logic               error_row_y;
  logic signed [31:0] target;
  logic signed [31:0] output_re;
  logic signed [31:0] output_im;
  logic [1:0][9:0]    error_next;

  assign error_row_y   = phase[2];
  assign target        = (error_row_y ? target_negative_y : target_negative_x) ? -32'sd524288 : 32'sd524288;
  assign output_re     = 32'(sum_re[0]) + 32'(sum_re[1]);
  assign output_im     = 32'(sum_im[0]) + 32'(sum_im[1]);
  assign error_next[0] = error_of(target - output_re);
  assign error_next[1] = error_of(target - output_im);

  always_ff @(posedge clk) begin
    if (phase[1] || phase[2]) begin
      error[error_row_y] <= error_next;
    end
  end

  // Accumulation W += e v
  function automatic logic [21:0] saturate(input logic signed [31:0] value);
    if (value > 32'sd2097151) begin
      return 22'h1FFFFF;
    end else if (value < -32'sd2097152) begin
      return 22'h200000;
    end else begin
      return 22'(value);
    end
  endfunction

  logic                  update_row_y;
  logic [1:0][3:0][21:0] weights_next;

  assign update_row_y = phase[4];

  always_comb begin
    weights_next = weights;
    if (clear) begin
      weights_next = '0;
    end else if (phase[3] || phase[4]) begin
      for (int column = 0; column < 2; column++) begin
        weights_next[update_row_y][2 * column] =
          saturate(32'($signed(weights[update_row_y][2 * column])) + 32'(sum_re[column]));
        weights_next[update_row_y][2 * column + 1] =
          saturate(32'($signed(weights[update_row_y][2 * column + 1])) + 32'(sum_im[column]));
      end
    end
  end

  always_ff @(posedge clk) begin
    weights <= weights_next;
  end

  // Operands of the next step. Both output steps take the same sample, and
  // both update steps the same v, so those operands are held.
  always_ff @(posedge clk) begin
    for (int column = 0; column < 2; column++) begin
      logic [1:0][16:0] weight;
      logic [16:0]      v_re;
      logic [16:0]      v_im;
      logic [9:0]       sample_re;
      logic [9:0]       sample_im;

      v_re      = 17'($signed(scaled[2 * column]));
      v_im      = 17'($signed(scaled[2 * column + 1]));
      sample_re = 10'($signed(lane_sample[2 * column]));
      sample_im = 10'($signed(lane_sample[2 * column + 1]));

      if (lane_start || phase[0]) begin
        weight[0] = weights_next[phase[0]][2 * column][21:5];
        weight[1] = weights_next[phase[0]][2 * column + 1][21:5];
        operand_a[4 * column + 0] <= weight[0];
        operand_a[4 * column + 1] <= weight[1];
        operand_a[4 * column + 2] <= weight[0];
        operand_a[4 * column + 3] <= weight[1];
      end else if (phase[1]) begin
        operand_a[4 * column + 0] <= v_re;
        operand_a[4 * column + 1] <= v_im;
        operand_a[4 * column + 2] <= v_im;
        operand_a[4 * column + 3] <= v_re;
      end

      if (lane_start) begin
        operand_b[4 * column + 0] <= sample_re;
        operand_b[4 * column + 1] <= sample_im;
        operand_b[4 * column + 2] <= sample_im;
        operand_b[4 * column + 3] <= sample_re;
      end else if (phase[1] || phase[2]) begin
        operand_b[4 * column + 0] <= error_next[0];
        operand_b[4 * column + 1] <= error_next[1];
        operand_b[4 * column + 2] <= error_next[0];
        operand_b[4 * column + 3] <= error_next[1];
      end
    end
  end

endmodule
