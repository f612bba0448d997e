// =============================================================================
// estimator_power.sv : power recursion and step normalization
// =============================================================================

module estimator_power (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [7:0]         mu0,
  input  logic [2:0]         lambda_shift,
  input  logic [23:0]        start_power,
  input  logic               symbol_valid,
  input  logic               symbol_first,
  input  logic [3:0][8:0]    derotated,
  output logic [22:0]        step_mantissa,
  output logic [4:0]         step_shift,
  output logic [23:0]        power
);

  // Squares, split on the upper and lower part of the sample
  logic [3:0][13:0] square_high;
  logic [3:0][13:0] square_low;
  logic             square_valid;
  logic             square_first;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      square_high[k] <= $signed(derotated[k]) * $signed(derotated[k][8:4]);
      square_low[k]  <= $signed(derotated[k]) * $signed({1'b0, derotated[k][3:0]});
    end
    square_first <= symbol_first;
  end

  // Symbol energy, shifted for the recursion
  logic [23:0] energy_share;
  logic        energy_valid;
  logic        energy_first;

  always_ff @(posedge clk) begin
    logic signed [18:0] sum;
    sum = '0;
    for (int k = 0; k < 4; k++) begin
      sum += 19'($signed(square_high[k])) * 19'sd16 + 19'($signed(square_low[k]));
    end
    energy_share <= {17'(sum), 7'd0} >> lambda_shift;
    energy_first <= square_first;
  end

  // Recursion P = P - P / 2^s + e / 2^s, restarted at each pass
  logic [23:0] previous;

  assign previous = energy_first ? start_power : power;

  always_ff @(posedge clk) begin
    if (energy_valid) begin
      power <= previous - (previous >> lambda_shift) + energy_share;
    end
  end

  // Leading one and table index
  logic [23:0] floored;
  logic [4:0]  lead;
  logic [5:0]  fraction;
  logic [4:0]  normal_lead;
  logic [5:0]  normal_index;

  assign floored = power < 24'd1024 ? 24'd1024 : power;

  always_comb begin
    lead = 5'd10;
    for (int k = 11; k < 24; k++) begin
      if (floored[k]) begin
        lead = 5'(k);
      end
    end
  end

  assign fraction = 6'(floored >> (lead - 5'd6));

  always_ff @(posedge clk) begin
    normal_lead  <= lead;
    normal_index <= fraction;
  end

  // Reciprocal
  logic [14:0] reciprocal;
  logic [14:0] table_value;
  logic [4:0]  table_shift;

  estimator_step_table u_step_table (
    .index (normal_index),
    .value (table_value)
  );

  always_ff @(posedge clk) begin
    reciprocal  <= table_value;
    table_shift <= normal_lead - 5'd1;
  end

  // Step mantissa mu0 x RT
  logic [18:0] mantissa_high;
  logic [18:0] mantissa_low;
  logic [4:0]  mantissa_shift;

  always_ff @(posedge clk) begin
    mantissa_high  <= 19'(mu0[7:4]) * 19'(reciprocal);
    mantissa_low   <= 19'(mu0[3:0]) * 19'(reciprocal);
    mantissa_shift <= table_shift;
  end

  always_ff @(posedge clk) begin
    step_mantissa <= 23'(mantissa_high) * 23'd16 + 23'(mantissa_low);
    step_shift    <= mantissa_shift;
  end

  // Valid chain
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
      energy_valid <= 1'b0;
    end else begin
      square_valid <= symbol_valid;
      energy_valid <= square_valid;
    end
  end

endmodule
