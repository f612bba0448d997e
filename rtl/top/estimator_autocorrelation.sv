// =============================================================================
// estimator_autocorrelation.sv : lag autocorrelation and power sum
// =============================================================================

module estimator_autocorrelation (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic               sample_valid,
  input  logic [31:0]        sample,
  input  logic               sample_newer,
  input  logic               sample_last,
  output logic               done,
  output logic signed [21:0] sum_re,
  output logic signed [21:0] sum_im,
  output logic        [21:0] power
);

  logic [3:0][7:0] newer;
  logic [3:0][7:0] older;

  assign newer = sample;

  always_ff @(posedge clk) begin
    if (sample_valid && !sample_newer) begin
      older <= sample;
    end
  end

  // Partial products of b re a re, b im a im, b im a re and b re a im for each
  // polarization, split on the upper and lower nibble of the older sample,
  // and of the squares of the newer sample
  logic [1:0][3:0][12:0] cross_high;
  logic [1:0][3:0][12:0] cross_low;
  logic [3:0][12:0]      square_high;
  logic [3:0][12:0]      square_low;
  logic                  product_valid;
  logic                  product_newer;
  logic                  product_last;

  always_ff @(posedge clk) begin
    for (int pol = 0; pol < 2; pol++) begin
      logic [7:0] b_re;
      logic [7:0] b_im;
      logic [7:0] a_re;
      logic [7:0] a_im;
      b_re = newer[2 * pol];
      b_im = newer[2 * pol + 1];
      a_re = older[2 * pol];
      a_im = older[2 * pol + 1];
      cross_high[pol][0] <= $signed(b_re) * $signed(a_re[7:4]);
      cross_low[pol][0]  <= $signed(b_re) * $signed({1'b0, a_re[3:0]});
      cross_high[pol][1] <= $signed(b_im) * $signed(a_im[7:4]);
      cross_low[pol][1]  <= $signed(b_im) * $signed({1'b0, a_im[3:0]});
      cross_high[pol][2] <= $signed(b_im) * $signed(a_re[7:4]);
      cross_low[pol][2]  <= $signed(b_im) * $signed({1'b0, a_re[3:0]});
      cross_high[pol][3] <= $signed(b_re) * $signed(a_im[7:4]);
      cross_low[pol][3]  <= $signed(b_re) * $signed({1'b0, a_im[3:0]});
    end
    for (int k = 0; k < 4; k++) begin
      square_high[k] <= $signed(newer[k]) * $signed(newer[k][7:4]);
      square_low[k]  <= $signed(newer[k]) * $signed({1'b0, newer[k][3:0]});
    end
  end

  // Pair terms
  function automatic logic signed [16:0] product(input int pol, input int k);
    return 17'($signed(cross_high[pol][k])) * 17'sd16 + 17'($signed(cross_low[pol][k]));
  endfunction

  // Each polarization keeps its own term, and the accumulator adds both, so
  // that the pair stage holds two products rather than four.
  logic [1:0][17:0] term_re;
  logic [1:0][17:0] term_im;
  logic [1:0][16:0] term_power;
  logic               term_valid;
  logic               term_newer;
  logic               term_last;

  always_ff @(posedge clk) begin
    for (int pol = 0; pol < 2; pol++) begin
      logic signed [17:0] squares;
      term_re[pol] <= 18'(product(pol, 0)) + 18'(product(pol, 1));
      term_im[pol] <= 18'(product(pol, 2)) - 18'(product(pol, 3));
      squares = '0;
      for (int k = 2 * pol; k < 2 * pol + 2; k++) begin
        squares += 18'($signed(square_high[k])) * 18'sd16 + 18'($signed(square_low[k]));
      end
      term_power[pol] <= 17'(squares);
    end
  end

  // Accumulation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      term_valid    <= 1'b0;
      done          <= 1'b0;
    end else begin
      product_valid <= sample_valid;
      term_valid    <= product_valid;
      done          <= term_valid && term_last;
    end
  end

  always_ff @(posedge clk) begin
    product_newer <= sample_newer;
    product_last  <= sample_last;
    term_newer    <= product_newer;
    term_last     <= product_last;
    if (start) begin
      sum_re <= '0;
      sum_im <= '0;
      power  <= '0;
    end else if (term_valid) begin
      power <= power + 22'(term_power[0]) + 22'(term_power[1]);
      if (term_newer) begin
        sum_re <= sum_re + 22'($signed(term_re[0])) + 22'($signed(term_re[1]));
        sum_im <= sum_im + 22'($signed(term_im[0])) + 22'($signed(term_im[1]));
      end
    end
  end

endmodule
