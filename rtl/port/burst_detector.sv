// =============================================================================
// burst_detector.sv : threshold compare and span search, one subcarrier
// =============================================================================

module burst_detector (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  threshold,
  input  logic [20:0] energy,
  input  logic [23:0] metric,
  input  logic        step_open,
  input  logic        peak_load,
  input  logic        peak_enable,
  input  logic        span_allowed,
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
  logic        step_delayed;

  always_ff @(posedge clk) begin
    scaled_energy   <= ({4'b0, scaled_high} << 4) + {4'b0, scaled_low};
    metric_delayed  <= metric;
    nonzero_delayed <= energy_nonzero;
    step_delayed    <= step_open;
  end

  // ---------------------------------------------------------------------------
  // Stage 6: candidate
  // ---------------------------------------------------------------------------

  logic        candidate;
  logic [23:0] metric_candidate;
  logic        step_candidate;

  always_ff @(posedge clk) begin
    candidate        <= nonzero_delayed && ({1'b0, metric_delayed, 4'b0} >= scaled_energy);
    metric_candidate <= metric_delayed;
    step_candidate   <= step_delayed;
  end

  // ---------------------------------------------------------------------------
  // Stage 7: span
  // ---------------------------------------------------------------------------

  // A confirmed step opens a span of three indices, unless a span is open or
  // an earlier span of the window has passed. Inside the span a later index replaces the choice
  // only when strictly larger, and the threshold result travels with it.
  // Spans never overlap, because confirmed steps lie at least 2L-1 apart.
  logic [23:0] span_metric;
  logic [1:0]  span_left;
  logic        span_start;

  assign span_start = span_allowed && step_candidate && !peak_passed && (span_left == 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n || peak_load) begin
      peak_passed <= 1'b0;
      peak_index  <= '0;
      span_metric <= '0;
      span_left   <= '0;
    end else if (span_start) begin
      peak_passed <= candidate;
      peak_index  <= peak_position;
      span_metric <= metric_candidate;
      span_left   <= 2'd2;
    end else if (peak_enable && span_left != 2'd0) begin
      if (metric_candidate > span_metric) begin
        peak_passed <= candidate;
        peak_index  <= peak_position;
        span_metric <= metric_candidate;
      end
      span_left <= span_left - 2'd1;
    end
  end

endmodule
