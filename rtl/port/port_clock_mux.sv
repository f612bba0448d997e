// =============================================================================
// port_clock_mux.sv : glitch-free port clock select
// =============================================================================

module port_clock_mux (
  input  logic clk_pf,
  input  logic clk_ph,
  input  logic clk_scan,
  input  logic scan_mode,
  input  logic rate_sel,
  input  logic rst_port_n,
  output logic clk_out
);

  logic scan_mode_n;
  logic rate_sel_n;
  logic request_pf;
  logic request_ph;
  logic request_scan;
  logic clk_pf_n;
  logic clk_ph_n;
  logic clk_scan_n;
  logic enable_pf;
  logic enable_ph;
  logic enable_scan;
  logic gated_pf;
  logic gated_ph;
  logic gated_scan;

  // Select decode
  INVx1_ASAP7_75t_L u_scan_mode_inverter (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  INVx1_ASAP7_75t_L u_rate_sel_inverter (
    .A (rate_sel),
    .Y (rate_sel_n)
  );

  // Requests
  // A source asks for the output only while both other enables are seen low.
  NOR4xp25_ASAP7_75t_L u_request_pf (
    .A (scan_mode),
    .B (rate_sel),
    .C (enable_ph),
    .D (enable_scan),
    .Y (request_pf)
  );

  NOR4xp25_ASAP7_75t_L u_request_ph (
    .A (scan_mode),
    .B (rate_sel_n),
    .C (enable_pf),
    .D (enable_scan),
    .Y (request_ph)
  );

  NOR3xp33_ASAP7_75t_L u_request_scan (
    .A (scan_mode_n),
    .B (enable_pf),
    .C (enable_ph),
    .Y (request_scan)
  );

  // Falling-edge enable synchronizers
  // The stages are cleared straight from rst_port_n, so the mux starts with no
  // source enabled from any power-up state, and a core reset leaves it alone.
  INVx2_ASAP7_75t_L u_pf_inverter (
    .A (clk_pf),
    .Y (clk_pf_n)
  );

  INVx2_ASAP7_75t_L u_ph_inverter (
    .A (clk_ph),
    .Y (clk_ph_n)
  );

  INVx2_ASAP7_75t_L u_scan_inverter (
    .A (clk_scan),
    .Y (clk_scan_n)
  );

  sync_2ff u_enable_pf_sync (
    .clk   (clk_pf_n),
    .rst_n (rst_port_n),
    .d     (request_pf),
    .q     (enable_pf)
  );

  sync_2ff u_enable_ph_sync (
    .clk   (clk_ph_n),
    .rst_n (rst_port_n),
    .d     (request_ph),
    .q     (enable_ph)
  );

  sync_2ff u_enable_scan_sync (
    .clk   (clk_scan_n),
    .rst_n (rst_port_n),
    .d     (request_scan),
    .q     (enable_scan)
  );

  // Source gates
  // The gate latch is closed while its source is high, so a clear that lands
  // in a high phase takes effect only after that phase ends.
  clock_gate u_pf_gate (
    .clk         (clk_pf),
    .enable      (enable_pf),
    .test_enable (1'b0),
    .gated_clk   (gated_pf)
  );

  clock_gate u_ph_gate (
    .clk         (clk_ph),
    .enable      (enable_ph),
    .test_enable (1'b0),
    .gated_clk   (gated_ph)
  );

  clock_gate u_scan_gate (
    .clk         (clk_scan),
    .enable      (enable_scan),
    .test_enable (1'b0),
    .gated_clk   (gated_scan)
  );

  // Output
  OR3x4_ASAP7_75t_L u_clock_or (
    .A (gated_pf),
    .B (gated_ph),
    .C (gated_scan),
    .Y (clk_out)
  );

endmodule
