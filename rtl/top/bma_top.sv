// =============================================================================
// bma_top.sv : Mallard-BMA top level
// =============================================================================

module bma_top (
  input  logic [511:0]  ch0_data,
  input  logic [511:0]  ch1_data,
  input  logic [511:0]  ch2_data,
  input  logic [511:0]  ch3_data,
  input  logic          ch0_valid,
  input  logic          ch1_valid,
  input  logic          ch2_valid,
  input  logic          ch3_valid,
  input  logic          clk_pf0,
  input  logic          clk_pf1,
  input  logic          clk_pf2,
  input  logic          clk_pf3,
  input  logic          clk_ph0,
  input  logic          clk_ph1,
  input  logic          clk_ph2,
  input  logic          clk_ph3,
  input  logic          rst_port0_n,
  input  logic          rst_port1_n,
  input  logic          rst_port2_n,
  input  logic          rst_port3_n,
  input  logic [3:0]    rate_sel,
  input  logic [63:0]   sched_data,
  input  logic          sched_valid,
  output logic          sched_ready,
  output logic [255:0]  est_data,
  output logic          est_valid,
  input  logic          est_ready,
  input  logic [15:0]   ring_in,
  output logic [15:0]   ring_out,
  input  logic          clk_core,
  input  logic          clk_ring,
  input  logic          clk_scan,
  input  logic          rst_core_n,
  input  logic          rst_ring_n,
  input  logic          scan_mode,
  input  logic          scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [71:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [71:0]   scan_out,
  input  logic [1023:0] bus_in,
  output logic [1023:0] bus_out
);

  // ---------------------------------------------------------------------------
  // Design sizing
  // ---------------------------------------------------------------------------

  // The partitions are hardened at their own default CORR_LEN and placed
  // without overrides. This value must equal that default, because it sets
  // the estimator's preamble length and the ring node's threshold default.
  localparam int         CORR_LEN          = 6;
  localparam logic [7:0] THRESHOLD_DEFAULT = 8'((4 * CORR_LEN) / 3);
  localparam logic [7:0] FLOOR_DEFAULT     = 8'h40;

  logic clk_core_root;
  logic clk_ring_root;
  logic rst_n_core;
  logic rst_n_ring;
  logic core_active_ring;
  logic [3:0] port_active_core;
  logic [3:0] port_active_ring;
  logic [3:0] rst_port_n;

  logic [3:0][511:0] win_data;
  logic [3:0]        win_valid;
  logic [3:0]        win_first;
  logic [3:0]        win_last;
  logic [3:0]        win_grant;
  logic [3:0]        win_alive;
  logic [3:0]        port_alive;
  logic [3:0][63:0]  port_sched_data;
  logic [3:0]        port_sched_valid;
  logic [3:0]        port_sched_ready;
  logic [3:0][15:0]  cfg_data;
  logic [3:0]        cfg_load;
  logic              ring_alive;
  logic [3:0][2:0]   stat_event;
  logic [3:0][15:0]  port_scan_in;
  logic [3:0][15:0]  port_scan_out;
  logic              discard;

  logic [3:0]        write_enable;
  logic [3:0][6:0]   write_address;
  logic [3:0][511:0] write_data;
  logic [3:0]        buffer_held;
  logic [3:0]        buffer_take;
  logic [3:0]        buffer_release;
  logic [3:0][175:0] trailer;
  logic [31:0]       read_enable;
  logic [6:0]        read_address;
  logic [31:0][63:0] read_data;

  logic [7:0]        mu0;
  logic [2:0]        lambda_shift;
  logic              estimate_write;
  logic [5:0]        estimate_index;
  logic [255:0]      estimate_word;
  logic              round_continue;
  logic              round_end;
  logic [15:0]       stat_round_cycles;
  logic [15:0]       stat_latency_max;

  assign rst_port_n = {rst_port3_n, rst_port2_n, rst_port1_n, rst_port0_n};

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  top_reset u_reset (
    .clk_core         (clk_core),
    .clk_ring         (clk_ring),
    .clk_scan         (clk_scan),
    .scan_mode        (scan_mode),
    .rst_core_n       (rst_core_n),
    .rst_ring_n       (rst_ring_n),
    .rst_port_n       (rst_port_n),
    .win_alive        (win_alive),
    .clk_core_root    (clk_core_root),
    .clk_ring_root    (clk_ring_root),
    .rst_n_core       (rst_n_core),
    .rst_n_ring       (rst_n_ring),
    .port_active_core (port_active_core),
    .port_active_ring (port_active_ring),
    .core_active_ring (core_active_ring)
  );

  // ---------------------------------------------------------------------------
  // Partitions
  // ---------------------------------------------------------------------------

  // Chains are stitched after placement, so the top's own chains read zero
  assign port_scan_in = scan_in[71:8];
  assign scan_out     = {port_scan_out, 8'h00};

  bma_port u_port0 (
    .ch_data     (ch0_data),
    .ch_valid    (ch0_valid),
    .clk_pf      (clk_pf0),
    .clk_ph      (clk_ph0),
    .rst_port_n  (rst_port0_n),
    .rate_sel    (rate_sel[0]),
    .win_data    (win_data[0]),
    .win_valid   (win_valid[0]),
    .win_first   (win_first[0]),
    .win_last    (win_last[0]),
    .win_grant   (win_grant[0]),
    .win_alive   (win_alive[0]),
    .sched_data  (port_sched_data[0]),
    .sched_valid (port_sched_valid[0]),
    .sched_ready (port_sched_ready[0]),
    .cfg_data    (cfg_data[0]),
    .cfg_load    (cfg_load[0]),
    .ring_alive  (ring_alive),
    .stat_event  (stat_event[0]),
    .clk_core    (clk_core),
    .clk_scan    (clk_scan),
    .rst_core_n  (rst_core_n),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (port_scan_in[0]),
    .scan_out    (port_scan_out[0])
  );

  bma_port u_port1 (
    .ch_data     (ch1_data),
    .ch_valid    (ch1_valid),
    .clk_pf      (clk_pf1),
    .clk_ph      (clk_ph1),
    .rst_port_n  (rst_port1_n),
    .rate_sel    (rate_sel[1]),
    .win_data    (win_data[1]),
    .win_valid   (win_valid[1]),
    .win_first   (win_first[1]),
    .win_last    (win_last[1]),
    .win_grant   (win_grant[1]),
    .win_alive   (win_alive[1]),
    .sched_data  (port_sched_data[1]),
    .sched_valid (port_sched_valid[1]),
    .sched_ready (port_sched_ready[1]),
    .cfg_data    (cfg_data[1]),
    .cfg_load    (cfg_load[1]),
    .ring_alive  (ring_alive),
    .stat_event  (stat_event[1]),
    .clk_core    (clk_core),
    .clk_scan    (clk_scan),
    .rst_core_n  (rst_core_n),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (port_scan_in[1]),
    .scan_out    (port_scan_out[1])
  );

  bma_port u_port2 (
    .ch_data     (ch2_data),
    .ch_valid    (ch2_valid),
    .clk_pf      (clk_pf2),
    .clk_ph      (clk_ph2),
    .rst_port_n  (rst_port2_n),
    .rate_sel    (rate_sel[2]),
    .win_data    (win_data[2]),
    .win_valid   (win_valid[2]),
    .win_first   (win_first[2]),
    .win_last    (win_last[2]),
    .win_grant   (win_grant[2]),
    .win_alive   (win_alive[2]),
    .sched_data  (port_sched_data[2]),
    .sched_valid (port_sched_valid[2]),
    .sched_ready (port_sched_ready[2]),
    .cfg_data    (cfg_data[2]),
    .cfg_load    (cfg_load[2]),
    .ring_alive  (ring_alive),
    .stat_event  (stat_event[2]),
    .clk_core    (clk_core),
    .clk_scan    (clk_scan),
    .rst_core_n  (rst_core_n),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (port_scan_in[2]),
    .scan_out    (port_scan_out[2])
  );

  bma_port u_port3 (
    .ch_data     (ch3_data),
    .ch_valid    (ch3_valid),
    .clk_pf      (clk_pf3),
    .clk_ph      (clk_ph3),
    .rst_port_n  (rst_port3_n),
    .rate_sel    (rate_sel[3]),
    .win_data    (win_data[3]),
    .win_valid   (win_valid[3]),
    .win_first   (win_first[3]),
    .win_last    (win_last[3]),
    .win_grant   (win_grant[3]),
    .win_alive   (win_alive[3]),
    .sched_data  (port_sched_data[3]),
    .sched_valid (port_sched_valid[3]),
    .sched_ready (port_sched_ready[3]),
    .cfg_data    (cfg_data[3]),
    .cfg_load    (cfg_load[3]),
    .ring_alive  (ring_alive),
    .stat_event  (stat_event[3]),
    .clk_core    (clk_core),
    .clk_scan    (clk_scan),
    .rst_core_n  (rst_core_n),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (port_scan_in[3]),
    .scan_out    (port_scan_out[3])
  );

  // ---------------------------------------------------------------------------
  // Window writers and burst buffers
  // ---------------------------------------------------------------------------

  for (genvar port = 0; port < 4; port++) begin : gen_port
    window_writer u_writer (
      .clk            (clk_core_root),
      .rst_n          (rst_n_core),
      .win_data       (win_data[port]),
      .win_valid      (win_valid[port]),
      .win_first      (win_first[port]),
      .win_last       (win_last[port]),
      .win_alive      (win_alive[port]),
      .win_grant      (win_grant[port]),
      .alive          (port_alive[port]),
      .write_enable   (write_enable[port]),
      .write_address  (write_address[port]),
      .write_data     (write_data[port]),
      .trailer        (trailer[port]),
      .buffer_held    (buffer_held[port]),
      .buffer_take    (buffer_take[port]),
      .buffer_release (buffer_release[port])
    );

    // Buffer 8p+j keeps subcarriers 2j and 2j+1 of port p
    for (genvar column = 0; column < 8; column++) begin : gen_buffer
      burst_buffer u_buffer (
        .clk     (clk_core_root),
        .wr_en   (write_enable[port]),
        .wr_addr (write_address[port]),
        .wr_data (write_data[port][64*column +: 64]),
        .rd_en   (read_enable[8*port + column]),
        .rd_addr (read_address),
        .rd_data (read_data[8*port + column])
      );
    end
  end

  // ---------------------------------------------------------------------------
  // Schedule router
  // ---------------------------------------------------------------------------

  schedule_router u_router (
    .clk           (clk_core_root),
    .rst_n         (rst_n_core),
    .sched_data    (sched_data),
    .sched_valid   (sched_valid),
    .sched_ready   (sched_ready),
    .port_alive    (port_alive),
    .port_active   (port_active_core),
    .port_ready    (port_sched_ready),
    .port_data     (port_sched_data),
    .port_valid    (port_sched_valid),
    .discard       (discard)
  );

  // ---------------------------------------------------------------------------
  // Estimator and estimate stream
  // ---------------------------------------------------------------------------

  estimator #(
    .CORR_LEN (CORR_LEN)
  ) u_estimator (
    .clk               (clk_core_root),
    .rst_n             (rst_n_core),
    .mu0               (mu0),
    .lambda_shift      (lambda_shift),
    .buffer_held       (buffer_held),
    .buffer_take       (buffer_take),
    .buffer_release    (buffer_release),
    .trailer           (trailer),
    .read_enable       (read_enable),
    .read_address      (read_address),
    .read_data         (read_data),
    .estimate_write    (estimate_write),
    .estimate_index    (estimate_index),
    .estimate_word     (estimate_word),
    .round_continue    (round_continue),
    .round_end         (round_end),
    .stat_round_cycles (stat_round_cycles),
    .stat_latency_max  (stat_latency_max)
  );

  estimate_streamer u_streamer (
    .clk            (clk_core_root),
    .rst_n          (rst_n_core),
    .estimate_write (estimate_write),
    .estimate_index (estimate_index),
    .estimate_word  (estimate_word),
    .round_end      (round_end),
    .round_continue (round_continue),
    .est_data       (est_data),
    .est_valid      (est_valid),
    .est_ready      (est_ready)
  );

  // ---------------------------------------------------------------------------
  // Configuration ring
  // ---------------------------------------------------------------------------

  ring_node #(
    .THRESHOLD_DEFAULT (THRESHOLD_DEFAULT),
    .FLOOR_DEFAULT     (FLOOR_DEFAULT)
  ) u_ring (
    .clk_ring      (clk_ring_root),
    .rst_n_ring    (rst_n_ring),
    .clk_core      (clk_core_root),
    .rst_n_core    (rst_n_core),
    .ring_in       (ring_in),
    .ring_out      (ring_out),
    .cfg_data      (cfg_data),
    .cfg_load      (cfg_load),
    .ring_alive    (ring_alive),
    .stat_event    (stat_event),
    .port_active   (port_active_ring),
    .core_active   (core_active_ring),
    .discard       (discard),
    .round_cycles  (stat_round_cycles),
    .latency_max   (stat_latency_max),
    .mu0           (mu0),
    .lambda_shift  (lambda_shift)
  );

  // ---------------------------------------------------------------------------
  // Pass-through bus
  // ---------------------------------------------------------------------------

  bus_pipeline u_bus (
    .clk     (clk_core_root),
    .bus_in  (bus_in),
    .bus_out (bus_out)
  );

endmodule
