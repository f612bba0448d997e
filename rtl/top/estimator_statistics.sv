// =============================================================================
// estimator_statistics.sv : round length and estimate latency
// =============================================================================

module estimator_statistics (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        round_start,
  input  logic        estimate_write,
  input  logic [7:0]  slot_cycle,
  output logic [15:0] stat_round_cycles,
  output logic [15:0] stat_latency_max
);

  logic [15:0] round_counter;
  logic        started;

  // Cycles between round starts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_counter     <= '0;
      started           <= 1'b0;
      stat_round_cycles <= '0;
    end else if (round_start) begin
      round_counter <= 16'd1;
      started       <= 1'b1;
      if (started) begin
        stat_round_cycles <= round_counter;
      end
    end else if (round_counter != 16'hFFFF) begin
      round_counter <= round_counter + 16'd1;
    end
  end

  // Largest write cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_latency_max <= '0;
    end else if (estimate_write && {8'd0, slot_cycle} > stat_latency_max) begin
      stat_latency_max <= {8'd0, slot_cycle};
    end
  end

endmodule
