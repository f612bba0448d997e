// =============================================================================
// estimator_packer.sv : residual sum and estimate word assembly
// =============================================================================

module estimator_packer (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   start,
  input  logic [5:0]             index,
  input  logic                   fresh,
  input  logic                   detected,
  input  logic [15:0]            tag,
  input  logic [6:0]             peak,
  input  logic                   error_valid,
  input  logic                   error_second_pass,
  input  logic [1:0][1:0][9:0]   error,
  input  logic                   final_weights,
  input  logic [1:0][3:0][21:0]  weights,
  input  logic signed [17:0]     increment,
  input  logic [23:0]            power,
  output logic                   estimate_write,
  output logic [5:0]             estimate_index,
  output logic [255:0]           estimate_word
);

  // Word fields
  logic [5:0]  word_index;
  logic        word_fresh;
  logic        word_detected;
  logic [15:0] word_tag;
  logic [6:0]  word_peak;
  logic        short_word;

  always_ff @(posedge clk) begin
    if (start) begin
      word_index    <= index;
      word_fresh    <= fresh;
      word_detected <= fresh && detected;
      word_tag      <= fresh ? tag : 16'd0;
      word_peak     <= fresh ? peak : 7'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      short_word <= 1'b0;
    end else begin
      short_word <= start && !(fresh && detected);
    end
  end

  // Residual: squares of the row 0 error, then of the row 1 error a cycle
  // later, in the second pass
  logic             square_row_y;
  logic             square_enable;
  logic [1:0][14:0] square_high;
  logic [1:0][14:0] square_low;
  logic             square_valid;
  logic [19:0]      square_sum;
  logic             sum_valid;
  logic [23:0]      residual;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      square_row_y <= 1'b0;
      square_valid <= 1'b0;
      sum_valid    <= 1'b0;
    end else begin
      square_row_y <= error_valid && error_second_pass;
      square_valid <= square_enable;
      sum_valid    <= square_valid;
    end
  end

  assign square_enable = (error_valid && error_second_pass) || square_row_y;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      logic [9:0] value;
      value = error[square_row_y][k];
      square_high[k] <= $signed(value) * $signed(value[9:5]);
      square_low[k]  <= $signed(value) * $signed({1'b0, value[4:0]});
    end
  end

  always_ff @(posedge clk) begin
    logic signed [20:0] sum;
    sum = '0;
    for (int k = 0; k < 2; k++) begin
      sum += 21'($signed(square_high[k])) * 21'sd32 + 21'($signed(square_low[k]));
    end
    square_sum <= 20'(sum);
  end

  always_ff @(posedge clk) begin
    logic [25:0] total;
    total = 26'(residual) + 26'(square_sum);
    if (start) begin
      residual <= '0;
    end else if (sum_valid) begin
      residual <= total > 26'hFFFFFF ? 24'hFFFFFF : 24'(total);
    end
  end

  // Matrix in Q2.13
  logic [7:0][15:0] matrix;
  logic             matrix_ready;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      logic signed [22:0] rounded;
      rounded = (23'($signed(weights[k / 4][k % 4])) + 23'sd16) >>> 5;
      if (rounded > 23'sd32767) begin
        matrix[k] = 16'h7FFF;
      end else if (rounded < -23'sd32768) begin
        matrix[k] = 16'h8000;
      end else begin
        matrix[k] = 16'(rounded);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      matrix_ready <= 1'b0;
    end else begin
      matrix_ready <= final_weights;
    end
  end

  // Word and write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      estimate_write <= 1'b0;
    end else begin
      estimate_write <= short_word || matrix_ready;
    end
  end

  always_ff @(posedge clk) begin
    estimate_index <= word_index;
    estimate_word  <= {25'd0, word_peak, word_detected, word_fresh, word_index, word_tag, 72'd0, 128'd0};
    if (matrix_ready) begin
      estimate_word[127:0]   <= matrix;
      estimate_word[151:128] <= 24'(increment);
      estimate_word[175:152] <= power;
      estimate_word[199:176] <= residual;
    end
  end

endmodule
