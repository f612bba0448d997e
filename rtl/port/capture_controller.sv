// =============================================================================
// capture_controller.sv : schedule-driven window capture
// =============================================================================

module capture_controller #(
  parameter int CORR_LEN = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [511:0] sample_data,
  input  logic         sample_valid,
  input  logic         entry_valid,
  input  logic [63:0]  entry_data,
  output logic         entry_pop,
  input  logic         grant,
  output logic         warm,
  output logic         metric_warm,
  output logic         peak_load,
  output logic         peak_enable,
  output logic         span_allowed,
  output logic [6:0]   peak_position,
  input  logic [15:0]  peak_passed,
  input  logic [111:0] peak_index,
  output logic         window_busy,
  output logic         write_enable,
  output logic [513:0] write_word,
  output logic [2:0]   event_pulse
);

  // A span opens for a step at window index 1 to 126-2L, which it tests at
  // index 2L-2 to 123.
  localparam int WARM_SAMPLES = 2 * CORR_LEN;
  localparam int FIRST_SPAN   = 2 * CORR_LEN - 2;
  localparam int LAST_SPAN    = 123;
  localparam int PEAK_STAGE   = 6;

  // ---------------------------------------------------------------------------
  // Sample counter and warm-up flags
  // ---------------------------------------------------------------------------

  logic [31:0] sample_count;
  logic [5:0]  warm_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_count <= '0;
    end else if (sample_valid) begin
      sample_count <= sample_count + 32'd1;
    end
  end

  // The energy is warm from the sample with count 2L on, when the correlator
  // power history holds only samples received since reset, and the metric
  // from count 2L-2 on.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      warm_count  <= '0;
      warm        <= 1'b0;
      metric_warm <= 1'b0;
    end else if (sample_valid && !warm) begin
      warm_count  <= warm_count + 6'd1;
      warm        <= (warm_count == 6'(WARM_SAMPLES - 1));
      metric_warm <= metric_warm || (warm_count == 6'(WARM_SAMPLES - 3));
    end
  end

  // ---------------------------------------------------------------------------
  // Head entry
  // ---------------------------------------------------------------------------

  // The head keeps (count - start) of the sample due next, so each sample
  // needs only a zero test and a sign test.
  logic        head_valid;
  logic        head_ready;
  logic [31:0] head_start;
  logic [15:0] head_tag;
  logic [31:0] head_distance;
  logic        head_due;
  logic        head_late;
  logic        credit;
  logic        window_open;
  logic        window_drain;
  logic        open_window;
  logic        drop_no_credit;
  logic        drop_late;
  logic        head_retire;

  assign entry_pop      = entry_valid && !head_valid;
  assign head_due       = head_ready && sample_valid && (head_distance == 32'd0);
  assign head_late      = head_ready && sample_valid && (head_distance != 32'd0) && !head_distance[31];
  assign open_window    = head_due && credit && !window_open && !window_drain;
  assign drop_no_credit = head_due && !open_window;
  assign drop_late      = head_late;
  assign head_retire    = head_due || head_late;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_ready <= 1'b0;
    end else if (entry_pop) begin
      head_valid <= 1'b1;
      head_ready <= 1'b0;
    end else if (head_retire) begin
      head_valid <= 1'b0;
      head_ready <= 1'b0;
    end else if (head_valid) begin
      head_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_pop) begin
      head_start <= entry_data[31:0];
      head_tag   <= entry_data[47:32];
    end
  end

  always_ff @(posedge clk) begin
    if (head_valid && !head_ready) begin
      head_distance <= sample_count + {31'b0, sample_valid} - head_start;
    end else if (sample_valid) begin
      head_distance <= head_distance + 32'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Credit and window state
  // ---------------------------------------------------------------------------

  logic [6:0]  window_index;
  logic [31:0] window_start;
  logic [15:0] window_tag;
  logic        window_sample;
  logic [6:0]  sample_index;
  logic        trailer_due;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 1'b0;
    end else begin
      credit <= (credit && !open_window) || grant;
    end
  end

  assign window_sample = open_window || (window_open && sample_valid);
  assign window_busy   = open_window || window_open || window_drain;
  assign sample_index  = open_window ? 7'd0 : window_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_open  <= 1'b0;
      window_drain <= 1'b0;
      window_index <= '0;
    end else begin
      if (open_window) begin
        window_open  <= 1'b1;
        window_index <= 7'd1;
      end else if (window_open && sample_valid) begin
        window_index <= window_index + 7'd1;
        if (window_index == 7'd127) begin
          window_open  <= 1'b0;
          window_drain <= 1'b1;
        end
      end
      if (trailer_due) begin
        window_drain <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (open_window) begin
      window_start <= head_start;
      window_tag   <= head_tag;
    end
  end

  // ---------------------------------------------------------------------------
  // Detector tags
  // ---------------------------------------------------------------------------

  // The tags follow each sample down the correlator and detector pipeline,
  // so that the peak registers see the window index of their sample.
  logic       tag_load     [1:PEAK_STAGE];
  logic       tag_enable   [1:PEAK_STAGE];
  logic       tag_span     [1:PEAK_STAGE];
  logic       tag_last     [1:PEAK_STAGE+1];
  logic [6:0] tag_position [1:PEAK_STAGE];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 1; k <= PEAK_STAGE; k++) begin
        tag_load[k]   <= 1'b0;
        tag_enable[k] <= 1'b0;
        tag_span[k]   <= 1'b0;
      end
      for (int k = 1; k <= PEAK_STAGE + 1; k++) begin
        tag_last[k] <= 1'b0;
      end
    end else begin
      tag_load[1]   <= window_sample && (sample_index == 7'd0);
      tag_enable[1] <= window_sample;
      tag_span[1]   <= window_sample && (sample_index >= 7'(FIRST_SPAN))
                                     && (sample_index <= 7'(LAST_SPAN));
      tag_last[1]   <= window_sample && (sample_index == 7'd127);
      for (int k = 2; k <= PEAK_STAGE; k++) begin
        tag_load[k]   <= tag_load[k-1];
        tag_enable[k] <= tag_enable[k-1];
        tag_span[k]   <= tag_span[k-1];
      end
      for (int k = 2; k <= PEAK_STAGE + 1; k++) begin
        tag_last[k] <= tag_last[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    tag_position[1] <= sample_index;
    for (int k = 2; k <= PEAK_STAGE; k++) begin
      tag_position[k] <= tag_position[k-1];
    end
  end

  assign peak_load     = tag_load[PEAK_STAGE];
  assign peak_enable   = tag_enable[PEAK_STAGE];
  assign span_allowed  = tag_span[PEAK_STAGE];
  assign peak_position = tag_position[PEAK_STAGE];
  assign trailer_due   = tag_last[PEAK_STAGE+1];

  // ---------------------------------------------------------------------------
  // Window words and trailer
  // ---------------------------------------------------------------------------

  logic [511:0] stage_data;
  logic         stage_valid;
  logic         stage_first;
  logic [511:0] trailer;

  always_comb begin
    trailer = '0;
    for (int k = 0; k < 16; k++) begin
      trailer[8*k +: 7] = peak_index[7*k +: 7];
      trailer[8*k+7]    = peak_passed[k];
    end
    trailer[143:128] = window_tag;
    trailer[175:144] = window_start;
  end

  always_ff @(posedge clk) begin
    stage_data <= sample_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid  <= 1'b0;
      stage_first  <= 1'b0;
      write_enable <= 1'b0;
    end else begin
      stage_valid  <= window_sample;
      stage_first  <= open_window;
      write_enable <= stage_valid || trailer_due;
    end
  end

  always_ff @(posedge clk) begin
    if (trailer_due) begin
      write_word <= {1'b1, 1'b0, trailer};
    end else begin
      write_word <= {1'b0, stage_first, stage_data};
    end
  end

  // ---------------------------------------------------------------------------
  // Events
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_pulse <= '0;
    end else begin
      event_pulse <= {drop_late, drop_no_credit, trailer_due};
    end
  end

endmodule
