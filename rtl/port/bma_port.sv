// =============================================================================
// bma_port.sv : port partition, correlators to window FIFO
// =============================================================================

module bma_port #(
  parameter int CORR_LEN = 6
) (
  input  logic [511:0] ch_data,
  input  logic         ch_valid,
  input  logic         clk_pf,
  input  logic         clk_ph,
  input  logic         rst_port_n,
  input  logic         rate_sel,
  output logic [511:0] win_data,
  output logic         win_valid,
  output logic         win_first,
  output logic         win_last,
  input  logic         win_grant,
  output logic         win_alive,
  input  logic [63:0]  sched_data,
  input  logic         sched_valid,
  output logic         sched_ready,
  input  logic [15:0]  cfg_data,
  input  logic         cfg_load,
  input  logic         ring_alive,
  output logic [2:0]   stat_event,
  input  logic         clk_core,
  input  logic         clk_scan,
  input  logic         rst_core_n,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  if (CORR_LEN % 2 != 0 || CORR_LEN < 6 || CORR_LEN > 18) begin : g_corr_len_check
    $error("CORR_LEN must be even and from 6 to 18");
  end

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  logic clk_port;
  logic clk_local_core;
  logic rst_n_port;
  logic rst_n_core;

  port_clock_mux u_port_clock_mux (
    .clk_pf     (clk_pf),
    .clk_ph     (clk_ph),
    .clk_scan   (clk_scan),
    .scan_mode  (scan_mode),
    .rate_sel   (rate_sel),
    .rst_port_n (rst_port_n),
    .clk_out    (clk_port)
  );

  clock_mux2 u_core_clock_mux (
    .clk_functional (clk_core),
    .clk_scan       (clk_scan),
    .scan_mode      (scan_mode),
    .clk_out        (clk_local_core)
  );

  partition_reset u_partition_reset (
    .clk_port   (clk_port),
    .clk_core   (clk_local_core),
    .rst_port_n (rst_port_n),
    .rst_core_n (rst_core_n),
    .rst_n_port (rst_n_port),
    .rst_n_core (rst_n_core),
    .win_alive  (win_alive)
  );

  // Chains are stitched after placement.
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------

  logic [511:0] sample_data;
  logic         sample_valid;

  port_input u_port_input (
    .clk          (clk_port),
    .rst_n        (rst_n_port),
    .ch_data      (ch_data),
    .ch_valid     (ch_valid),
    .sample_data  (sample_data),
    .sample_valid (sample_valid)
  );

  // ---------------------------------------------------------------------------
  // Schedule, grant and configuration
  // ---------------------------------------------------------------------------

  logic        entry_valid;
  logic [63:0] entry_data;
  logic        entry_pop;
  logic        grant;
  logic [7:0]  threshold;
  logic [7:0]  floor;
  logic        window_busy;
  logic [2:0]  event_pulse;

  schedule_fifo u_schedule_fifo (
    .write_clk   (clk_local_core),
    .write_rst_n (rst_n_core),
    .write_valid (sched_valid),
    .write_data  (sched_data),
    .write_ready (sched_ready),
    .read_clk    (clk_port),
    .read_rst_n  (rst_n_port),
    .read_valid  (entry_valid),
    .read_data   (entry_data),
    .read_pop    (entry_pop)
  );

  grant_receiver u_grant_receiver (
    .clk       (clk_port),
    .rst_n     (rst_n_port),
    .win_grant (win_grant),
    .grant     (grant)
  );

  // The threshold default is CORR_LEN / 12 in 4.4, rounded down, under the
  // smallest ratio at a true preamble end over the offset range. The floor
  // default is F = 1,024. The ring node's defaults must match both.
  localparam logic [7:0] THRESHOLD_DEFAULT = 8'((4 * CORR_LEN) / 3);
  localparam logic [7:0] FLOOR_DEFAULT     = 8'h40;

  port_config #(
    .THRESHOLD_DEFAULT (THRESHOLD_DEFAULT),
    .FLOOR_DEFAULT     (FLOOR_DEFAULT)
  ) u_port_config (
    .clk         (clk_port),
    .rst_n       (rst_n_port),
    .cfg_data    (cfg_data),
    .cfg_load    (cfg_load),
    .ring_alive  (ring_alive),
    .window_busy (window_busy),
    .threshold   (threshold),
    .floor       (floor),
    .event_pulse (event_pulse),
    .stat_event  (stat_event)
  );

  // ---------------------------------------------------------------------------
  // Correlators and detectors
  // ---------------------------------------------------------------------------

  logic         warm;
  logic         metric_warm;
  logic         peak_load;
  logic         peak_enable;
  logic         span_allowed;
  logic [6:0]   peak_position;
  logic [15:0]  peak_passed;
  logic [111:0] peak_index;

  for (genvar k = 0; k < 16; k++) begin : g_subcarrier
    logic [23:0] metric;
    logic [20:0] energy;
    logic        step_open;

    preamble_correlator #(
      .CORR_LEN (CORR_LEN)
    ) u_correlator (
      .clk          (clk_port),
      .rst_n        (rst_n_port),
      .test_enable  (scan_en),
      .sample_valid (sample_valid),
      .sample       (sample_data[32*k +: 32]),
      .warm         (warm),
      .metric_warm  (metric_warm),
      .floor        (floor),
      .metric       (metric),
      .energy       (energy),
      .step_open    (step_open)
    );

    burst_detector u_detector (
      .clk           (clk_port),
      .rst_n         (rst_n_port),
      .threshold     (threshold),
      .energy        (energy),
      .metric        (metric),
      .step_open     (step_open),
      .peak_load     (peak_load),
      .peak_enable   (peak_enable),
      .span_allowed  (span_allowed),
      .peak_position (peak_position),
      .peak_passed   (peak_passed[k]),
      .peak_index    (peak_index[7*k +: 7])
    );
  end

  // ---------------------------------------------------------------------------
  // Capture and window FIFO
  // ---------------------------------------------------------------------------

  logic         write_enable;
  logic [513:0] write_word;
  logic [513:0] read_word;

  capture_controller #(
    .CORR_LEN (CORR_LEN)
  ) u_capture_controller (
    .clk           (clk_port),
    .rst_n         (rst_n_port),
    .sample_data   (sample_data),
    .sample_valid  (sample_valid),
    .entry_valid   (entry_valid),
    .entry_data    (entry_data),
    .entry_pop     (entry_pop),
    .grant         (grant),
    .warm          (warm),
    .metric_warm   (metric_warm),
    .peak_load     (peak_load),
    .peak_enable   (peak_enable),
    .span_allowed  (span_allowed),
    .peak_position (peak_position),
    .peak_passed   (peak_passed),
    .peak_index    (peak_index),
    .window_busy   (window_busy),
    .write_enable  (write_enable),
    .write_word    (write_word),
    .event_pulse   (event_pulse)
  );

  window_fifo u_window_fifo (
    .write_clk    (clk_port),
    .write_rst_n  (rst_n_port),
    .write_enable (write_enable),
    .write_word   (write_word),
    .read_clk     (clk_local_core),
    .read_rst_n   (rst_n_core),
    .read_valid   (win_valid),
    .read_word    (read_word),
    .test_enable  (scan_en)
  );

  assign win_data  = read_word[511:0];
  assign win_first = read_word[512];
  assign win_last  = read_word[513];

endmodule
