// =============================================================================
// burst_detector.sv : threshold compare and peak search, one subcarrier
// =============================================================================

module burst_detector (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  threshold,
  input  logic [20:0] energy,
  input  logic [23:0] metric,
  input  logic        peak_load,
  input  logic        peak_enable,
  input  logic [6:0]  peak_position,
  output logic        peak_passed,
  output logic [6:0]  peak_index
);

  // ---------------------------------------------------------------------------
  // Stage 4: threshold times energy, two partial products
  // ---------------------------------------------------------------------------

  // A local copy of the static threshold keeps its fanout inside the
  // detector, off the stage 4 path.
  logic [7:0]  threshold_local;
  logic [24:0] scaled_high;
  logic [24:0] scaled_low;
  logic        energy_nonzero;

  always_ff @(posedge clk) begin
    threshold_local <= threshold;
  end

  always_ff @(posedge clk) begin
    scaled_high    <= threshold_local[7:4] * energy;
    scaled_low     <= threshold_local[3:0] * energy;
    energy_nonzero <= |energy;
  end

  // ---------------------------------------------------------------------------
  // Stage 5: product sum
  // ---------------------------------------------------------------------------

  logic [28:0] scaled_energy;
  logic [23:0] metric_delayed;
  logic        nonzero_delayed;

  always_ff @(posedge clk) begin
    scaled_energy   <= ({4'b0, scaled_high} << 4) + {4'b0, scaled_low};
    metric_delayed  <= metric;
    nonzero_delayed <= energy_nonzero;
  end

  // ---------------------------------------------------------------------------
  // Stage 6: candidate
  // ---------------------------------------------------------------------------

  logic        candidate;
  logic [23:0] metric_candidate;

  always_ff @(posedge clk) begin
    candidate        <= nonzero_delayed && ({1'b0, metric_delayed, 4'b0} >= scaled_energy);
    metric_candidate <= metric_delayed;
  end

  // ---------------------------------------------------------------------------
  // Stage 7: peak
  // ---------------------------------------------------------------------------

  // Every window sample takes part, and a later one replaces the peak only
  // when strictly larger. The threshold result travels with the peak.
  logic [23:0] peak_metric;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      peak_passed <= 1'b0;
      peak_index  <= '0;
      peak_metric <= '0;
    end else if (peak_load || (peak_enable && metric_candidate > peak_metric)) begin
      peak_passed <= candidate;
      peak_index  <= peak_position;
      peak_metric <= metric_candidate;
    end
  end

endmodule
