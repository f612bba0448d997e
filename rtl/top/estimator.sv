// =============================================================================
// estimator.sv : shared frequency offset and polarization estimator
// =============================================================================

module estimator #(
  parameter int CORR_LEN = 6
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [7:0]        mu0,
  input  logic [2:0]        lambda_shift,
  input  logic [3:0]        buffer_held,
  output logic [3:0]        buffer_take,
  output logic [3:0]        buffer_release,
  input  logic [3:0][175:0] trailer,
  output logic [31:0]       read_enable,
  output logic [6:0]        read_address,
  input  logic [31:0][63:0] read_data,
  output logic              estimate_write,
  output logic [5:0]        estimate_index,
  output logic [255:0]      estimate_word,
  input  logic              round_continue,
  output logic              round_end,
  output logic [15:0]       stat_round_cycles,
  output logic [15:0]       stat_latency_max
);

  // ---------------------------------------------------------------------------
  // Rounds and slots
  // ---------------------------------------------------------------------------

  logic       running;
  logic [5:0] slot;
  logic [7:0] slot_cycle;
  logic       port_taken;

  estimator_sequencer u_sequencer (
    .clk            (clk),
    .rst_n          (rst_n),
    .buffer_held    (buffer_held),
    .round_continue (round_continue),
    .buffer_take    (buffer_take),
    .buffer_release (buffer_release),
    .round_end      (round_end),
    .running        (running),
    .slot           (slot),
    .slot_cycle     (slot_cycle),
    .port_taken     (port_taken)
  );

  estimator_statistics u_statistics (
    .clk               (clk),
    .rst_n             (rst_n),
    .round_start       (running && slot == 6'd0 && slot_cycle == 8'd0),
    .estimate_write    (estimate_write),
    .slot_cycle        (slot_cycle),
    .stat_round_cycles (stat_round_cycles),
    .stat_latency_max  (stat_latency_max)
  );

  // Step settings of the slot
  logic [7:0] slot_mu0;
  logic [2:0] slot_lambda_shift;

  // The core copy can load in any cycle, while one training step reads mu0
  // and lambda_shift over several cycles. Both are taken in the slot's first
  // cycle, so a load that falls in a slot takes effect from the next slot.
  always_ff @(posedge clk) begin
    if (slot_cycle == 8'd0) begin
      slot_mu0          <= mu0;
      slot_lambda_shift <= lambda_shift;
    end
  end

  // Subcarrier of the slot, from the trailer of its port
  logic         job_start;
  logic [1:0]   port;
  logic [3:0]   subcarrier;
  logic [175:0] port_trailer;
  logic [7:0]   peak_field;
  logic         detected;
  logic         training;

  assign job_start    = running && slot_cycle == 8'd1;
  assign port         = slot[5:4];
  assign subcarrier   = slot[3:0];
  assign port_trailer = trailer[port];
  assign peak_field   = port_trailer[8 * subcarrier +: 8];
  assign detected     = peak_field[7];
  assign training     = job_start && port_taken && detected;

  // ---------------------------------------------------------------------------
  // Frequency offset
  // ---------------------------------------------------------------------------

  logic        sample_valid;
  logic [31:0] sample;
  logic        sample_newer;
  logic        sample_training;
  logic        sample_last;

  estimator_read_tree #(
    .CORR_LEN (CORR_LEN)
  ) u_read_tree (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (training),
    .port            (port),
    .subcarrier      (subcarrier),
    .peak            (peak_field[6:0]),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .read_data       (read_data),
    .sample_valid    (sample_valid),
    .sample          (sample),
    .sample_newer    (sample_newer),
    .sample_training (sample_training),
    .sample_last     (sample_last)
  );

  logic               correlation_done;
  logic signed [21:0] sum_re;
  logic signed [21:0] sum_im;
  logic        [21:0] power_sum;

  estimator_autocorrelation u_autocorrelation (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (training),
    .sample_valid (sample_valid),
    .sample       (sample),
    .sample_newer (sample_newer),
    .sample_last  (sample_last),
    .done         (correlation_done),
    .sum_re       (sum_re),
    .sum_im       (sum_im),
    .power        (power_sum)
  );

  logic               angle_done;
  logic signed [17:0] increment;
  logic        [23:0] start_power;

  estimator_cordic #(
    .CORR_LEN (CORR_LEN)
  ) u_cordic (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (correlation_done),
    .sum_re      (sum_re),
    .sum_im      (sum_im),
    .power       (power_sum),
    .done        (angle_done),
    .increment   (increment),
    .start_power (start_power)
  );

  // ---------------------------------------------------------------------------
  // Training front end
  // ---------------------------------------------------------------------------

  logic            symbol_valid;
  logic [4:0]      symbol_index;
  logic            symbol_second_pass;
  logic            symbol_last;
  logic [3:0][8:0] derotated;

  estimator_derotator #(
    .CORR_LEN (CORR_LEN)
  ) u_derotator (
    .clk                (clk),
    .rst_n              (rst_n),
    .sample_valid       (sample_valid),
    .sample             (sample),
    .sample_newer       (sample_newer),
    .sample_training    (sample_training),
    .start              (angle_done),
    .increment          (increment),
    .symbol_valid       (symbol_valid),
    .symbol_index       (symbol_index),
    .symbol_second_pass (symbol_second_pass),
    .symbol_last        (symbol_last),
    .derotated          (derotated)
  );

  logic [22:0] step_mantissa;
  logic [4:0]  step_shift;
  logic [23:0] power;

  estimator_power u_power (
    .clk           (clk),
    .rst_n         (rst_n),
    .mu0           (slot_mu0),
    .lambda_shift  (slot_lambda_shift),
    .start_power   (start_power),
    .symbol_valid  (symbol_valid),
    .symbol_first  (symbol_index == 5'd0),
    .derotated     (derotated),
    .step_mantissa (step_mantissa),
    .step_shift    (step_shift),
    .power         (power)
  );

  logic             lane_start;
  logic             lane_valid;
  logic [4:0]       lane_index;
  logic             lane_second_pass;
  logic             lane_last;
  logic [3:0][8:0]  lane_sample;
  logic [3:0][15:0] scaled;

  estimator_step_sample u_step_sample (
    .clk                (clk),
    .rst_n              (rst_n),
    .symbol_valid       (symbol_valid),
    .symbol_index       (symbol_index),
    .symbol_second_pass (symbol_second_pass),
    .symbol_last        (symbol_last),
    .derotated          (derotated),
    .step_mantissa      (step_mantissa),
    .step_shift         (step_shift),
    .lane_start         (lane_start),
    .lane_valid         (lane_valid),
    .lane_index         (lane_index),
    .lane_second_pass   (lane_second_pass),
    .lane_last          (lane_last),
    .lane_sample        (lane_sample),
    .scaled             (scaled)
  );

  // ---------------------------------------------------------------------------
  // NLMS lanes
  // ---------------------------------------------------------------------------

  localparam int INDEX_BITS = $clog2(CORR_LEN);

  logic [CORR_LEN-1:0]   negative_x;
  logic [CORR_LEN-1:0]   negative_y;
  logic [1:0][3:0][21:0] weights;
  logic [1:0][1:0][9:0]  error;

  estimator_preamble #(
    .CORR_LEN (CORR_LEN)
  ) u_preamble (
    .negative_x (negative_x),
    .negative_y (negative_y)
  );

  estimator_lane u_lane (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (job_start),
    .lane_start  (lane_start),
    .negative_x  (negative_x[lane_index[INDEX_BITS-1:0]]),
    .negative_y  (negative_y[lane_index[INDEX_BITS-1:0]]),
    .lane_sample (lane_sample),
    .scaled      (scaled),
    .weights     (weights),
    .error       (error)
  );

  // Pass and last flags, aligned with the loop steps
  logic       error_second_pass;
  logic [1:0] error_delay;
  logic [4:0] last_delay;

  always_ff @(posedge clk) begin
    if (lane_valid) begin
      error_second_pass <= lane_second_pass;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_delay <= '0;
      last_delay  <= '0;
    end else begin
      error_delay <= {error_delay[0], lane_valid};
      last_delay  <= {last_delay[3:0], lane_valid && lane_last};
    end
  end

  // ---------------------------------------------------------------------------
  // Estimate word
  // ---------------------------------------------------------------------------

  estimator_packer u_packer (
    .clk               (clk),
    .rst_n             (rst_n),
    .start             (job_start),
    .index             (slot),
    .fresh             (port_taken),
    .detected          (detected),
    .tag               (port_trailer[143:128]),
    .peak              (peak_field[6:0]),
    .error_valid       (error_delay[1]),
    .error_second_pass (error_second_pass),
    .error             (error),
    .final_weights     (last_delay[4]),
    .weights           (weights),
    .increment         (increment),
    .power             (power),
    .estimate_write    (estimate_write),
    .estimate_index    (estimate_index),
    .estimate_word     (estimate_word)
  );

endmodule
