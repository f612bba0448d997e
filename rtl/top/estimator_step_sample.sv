// =============================================================================
// estimator_step_sample.sv : step times conjugate sample ahead of the loop
// =============================================================================

module estimator_step_sample (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   symbol_valid,
  input  logic [4:0]             symbol_index,
  input  logic                   symbol_second_pass,
  input  logic                   symbol_last,
  input  logic [3:0][8:0]        derotated,
  input  logic [22:0]            step_mantissa,
  input  logic [4:0]             step_shift,
  output logic                   lane_start,
  output logic                   lane_valid,
  output logic [4:0]             lane_index,
  output logic                   lane_second_pass,
  output logic                   lane_last,
  output logic [3:0][8:0]        lane_sample,
  output logic [3:0][15:0]       scaled
);

  // Hold the sample for the product and the loop. Symbols arrive every four
  // cycles, so a chain of registers carries it from the derotator, each
  // holding it for four cycles.
  logic [11:0]     symbol_delay;
  logic [3:0][8:0] held_sample;
  logic [4:0]      held_index;
  logic            held_second_pass;
  logic            held_last;
  logic [3:0][8:0] relay_sample;
  logic [4:0]      relay_index;
  logic            relay_second_pass;
  logic            relay_last;
  logic [3:0][8:0] product_sample;
  logic [4:0]      product_index;
  logic            product_second_pass;
  logic            product_last;

  assign lane_start = symbol_delay[11];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbol_delay <= '0;
      lane_valid   <= 1'b0;
    end else begin
      symbol_delay <= {symbol_delay[10:0], symbol_valid};
      lane_valid   <= symbol_delay[11];
    end
  end

  always_ff @(posedge clk) begin
    if (symbol_valid) begin
      held_sample      <= derotated;
      held_index       <= symbol_index;
      held_second_pass <= symbol_second_pass;
      held_last        <= symbol_last;
    end
    if (symbol_delay[2]) begin
      relay_sample      <= held_sample;
      relay_index       <= held_index;
      relay_second_pass <= held_second_pass;
      relay_last        <= held_last;
    end
    if (symbol_delay[4]) begin
      product_sample      <= relay_sample;
      product_index       <= relay_index;
      product_second_pass <= relay_second_pass;
      product_last        <= relay_last;
    end
    if (symbol_delay[8]) begin
      lane_sample      <= product_sample;
      lane_index       <= product_index;
      lane_second_pass <= product_second_pass;
      lane_last        <= product_last;
    end
  end

  // One component a cycle: X re, X im, Y re, Y im, with the imaginary parts
  // negated for the conjugate
  logic [1:0] next_component;
  logic [8:0] operand;
  logic [1:0] component;

  assign next_component = {symbol_delay[7] || symbol_delay[8], symbol_delay[6] || symbol_delay[8]};

  always_ff @(posedge clk) begin
    operand   <= next_component[0] ? -product_sample[next_component] : product_sample[next_component];
    component <= next_component;
  end

  // Partial products
  logic [27:0] product_high;
  logic [27:0] product_low;
  logic [1:0]  product_component;
  logic [4:0]  product_shift;

  always_ff @(posedge clk) begin
    product_high      <= $signed({1'b0, step_mantissa}) * $signed(operand[8:4]);
    product_low       <= $signed({1'b0, step_mantissa}) * $signed({1'b0, operand[3:0]});
    product_component <= component;
    product_shift     <= step_shift;
  end

  logic [31:0] product;
  logic [1:0]  sum_component;
  logic [4:0]  sum_shift;

  always_ff @(posedge clk) begin
    product       <= 32'($signed(product_high)) * 32'sd16 + 32'($signed(product_low));
    sum_component <= product_component;
    sum_shift     <= product_shift;
  end

  // Round, shift by 9 to 22 and saturate to 16 bits, in two steps. The
  // product is shifted by s - 1 first and rounded after, since
  // (p + 2^(s-1)) >> s equals ((p >> (s-1)) + 1) >> 1.
  logic [2:0]         valid_delay;
  logic signed [31:0] shifted;
  logic [1:0]         shifted_component;

  always_ff @(posedge clk) begin
    shifted           <= $signed(product) >>> (sum_shift - 5'd1);
    shifted_component <= sum_component;
  end


  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[1:0], symbol_delay[6] || symbol_delay[7] || symbol_delay[8] || symbol_delay[9]};
    end
  end

  always_ff @(posedge clk) begin
    if (valid_delay[2]) begin
      logic signed [32:0] rounded;
      rounded = (33'(shifted) + 33'sd1) >>> 1;
      if (rounded > 33'sd32767) begin
        scaled[shifted_component] <= 16'h7FFF;
      end else if (rounded < -33'sd32768) begin
        scaled[shifted_component] <= 16'h8000;
      end else begin
        scaled[shifted_component] <= 16'(rounded);
      end
    end
  end

endmodule
