// =============================================================================
// estimator_derotator.sv : training symbol issue and offset derotation
// =============================================================================

module estimator_derotator #(
  parameter int CORR_LEN = 6
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   sample_valid,
  input  logic [31:0]            sample,
  input  logic                   sample_newer,
  input  logic                   sample_training,
  input  logic                   start,
  input  logic signed [17:0]     increment,
  output logic                   symbol_valid,
  output logic [4:0]             symbol_index,
  output logic                   symbol_second_pass,
  output logic                   symbol_last,
  output logic [3:0][8:0]        derotated
);

  localparam int HALF = CORR_LEN / 2;

  // Issue one symbol every four cycles over two passes
  logic       issuing;
  logic [1:0] gap;
  logic [4:0] next_index;
  logic       next_second_pass;
  logic       issue;

  assign issue = issuing && gap == 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issuing          <= 1'b0;
      gap              <= '0;
      next_index       <= '0;
      next_second_pass <= 1'b0;
    end else if (start) begin
      issuing          <= 1'b1;
      gap              <= '0;
      next_index       <= '0;
      next_second_pass <= 1'b0;
    end else if (issuing) begin
      gap <= gap + 2'd1;
      if (issue) begin
        if (next_index == 5'(CORR_LEN - 1)) begin
          next_index       <= '0;
          next_second_pass <= 1'b1;
          issuing          <= !next_second_pass;
        end else begin
          next_index <= next_index + 5'd1;
        end
      end
    end
  end

  // Local store
  logic [31:0] first_head;
  logic [31:0] second_head;
  logic        next_in_second;

  assign next_in_second = next_index >= 5'(HALF);

  estimator_symbol_store #(
    .CORR_LEN (CORR_LEN)
  ) u_store (
    .clk           (clk),
    .load          (sample_valid && sample_training),
    .load_second   (sample_newer),
    .sample        (sample),
    .rotate        (issue),
    .rotate_second (next_in_second),
    .first_head    (first_head),
    .second_head   (second_head)
  );

  // Issue stage with the derotation phase
  logic [4:0]  issue_index;
  logic        issue_second_pass;
  logic        issue_last;
  logic [31:0] issue_sample;
  logic [19:0] phase;
  logic [5:0]  step;

  always_ff @(posedge clk) begin
    if (issue) begin
      issue_index       <= next_index;
      issue_second_pass <= next_second_pass;
      issue_last        <= next_second_pass && next_index == 5'(CORR_LEN - 1);
      issue_sample      <= next_in_second ? second_head : first_head;
      phase             <= next_index == 5'd0 ? 20'd0 : phase - (20'(increment) <<< 1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step         <= '0;
      symbol_valid <= 1'b0;
    end else begin
      step         <= {step[4:0], issue};
      symbol_valid <= step[5];
    end
  end

  // Table addresses of the sine and the cosine
  logic [9:0] sine_index;
  logic [9:0] cosine_index;
  logic [8:0] sine_address;
  logic [8:0] cosine_address;
  logic       sine_negative;
  logic       cosine_negative;

  assign sine_index   = 10'((phase + 20'd512) >> 10);
  assign cosine_index = sine_index + 10'd256;

  always_ff @(posedge clk) begin
    if (step[0]) begin
      sine_address    <= sine_index[8] ? 9'd256 - 9'(sine_index[7:0]) : 9'(sine_index[7:0]);
      cosine_address  <= cosine_index[8] ? 9'd256 - 9'(cosine_index[7:0]) : 9'(cosine_index[7:0]);
      sine_negative   <= sine_index[9];
      cosine_negative <= cosine_index[9];
    end
  end

  // One quarter-wave table, the sine first and the cosine a cycle later
  logic [10:0]        magnitude;
  logic signed [11:0] sine;
  logic signed [11:0] cosine;

  estimator_sine_table u_sine_table (
    .index (step[1] ? sine_address : cosine_address),
    .value (magnitude)
  );

  always_ff @(posedge clk) begin
    if (step[1]) begin
      sine <= sine_negative ? -$signed({1'b0, magnitude}) : $signed({1'b0, magnitude});
    end
    if (step[2]) begin
      cosine <= cosine_negative ? -$signed({1'b0, magnitude}) : $signed({1'b0, magnitude});
    end
  end

  // Rotation partial products of one polarization a cycle: re cos, im sin,
  // re sin and im cos, split on the upper and lower nibble of the sample
  logic [3:0][16:0] rotate_high;
  logic [3:0][16:0] rotate_low;
  logic [15:0]      sample_y;
  logic [7:0]       rotate_re;
  logic [7:0]       rotate_im;

  // The issue stage takes the next symbol before the Y rotation, so Y is kept
  always_ff @(posedge clk) begin
    if (step[0]) begin
      sample_y <= issue_sample[31:16];
    end
  end

  assign rotate_re = step[4] ? sample_y[7:0] : issue_sample[7:0];
  assign rotate_im = step[4] ? sample_y[15:8] : issue_sample[15:8];

  always_ff @(posedge clk) begin
    rotate_high[0] <= cosine * $signed(rotate_re[7:4]);
    rotate_low[0]  <= cosine * $signed({1'b0, rotate_re[3:0]});
    rotate_high[1] <= sine * $signed(rotate_im[7:4]);
    rotate_low[1]  <= sine * $signed({1'b0, rotate_im[3:0]});
    rotate_high[2] <= sine * $signed(rotate_re[7:4]);
    rotate_low[2]  <= sine * $signed({1'b0, rotate_re[3:0]});
    rotate_high[3] <= cosine * $signed(rotate_im[7:4]);
    rotate_low[3]  <= cosine * $signed({1'b0, rotate_im[3:0]});
  end

  // Sum and round to 9 bits, X and then Y
  function automatic logic signed [20:0] rotation_product(input int k);
    return 21'($signed(rotate_high[k])) * 21'sd16 + 21'($signed(rotate_low[k]));
  endfunction

  logic [1:0][8:0] rotated;
  logic [4:0]      rotate_index;
  logic            rotate_second_pass;
  logic            rotate_last;

  always_comb begin
    logic signed [21:0] re;
    logic signed [21:0] im;
    re = 22'(rotation_product(0)) - 22'(rotation_product(1)) + 22'sd1024;
    im = 22'(rotation_product(2)) + 22'(rotation_product(3)) + 22'sd1024;
    rotated[0] = 9'(re >>> 11);
    rotated[1] = 9'(im >>> 11);
  end

  always_ff @(posedge clk) begin
    if (step[3]) begin
      rotate_index       <= issue_index;
      rotate_second_pass <= issue_second_pass;
      rotate_last        <= issue_last;
    end
    if (step[4]) begin
      derotated[1:0] <= rotated;
    end
    if (step[5]) begin
      derotated[3:2]     <= rotated;
      symbol_index       <= rotate_index;
      symbol_second_pass <= rotate_second_pass;
      symbol_last        <= rotate_last;
    end
  end

endmodule
