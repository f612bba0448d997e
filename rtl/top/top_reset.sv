// =============================================================================
// top_reset.sv : top clock roots and reset synchronizers
// =============================================================================

module top_reset (
  input  logic       clk_core,
  input  logic       clk_ring,
  input  logic       clk_scan,
  input  logic       scan_mode,
  input  logic       rst_core_n,
  input  logic       rst_ring_n,
  input  logic [3:0] rst_port_n,
  input  logic [3:0] win_alive,
  output logic       clk_core_root,
  output logic       clk_ring_root,
  output logic       rst_n_core,
  output logic       rst_n_ring,
  output logic [3:0] port_active_core,
  output logic [3:0] port_active_ring,
  output logic       core_active_ring
);

  // ---------------------------------------------------------------------------
  // Clock roots
  // ---------------------------------------------------------------------------

  clock_mux2 u_core_clock_mux (
    .clk_functional (clk_core),
    .clk_scan       (clk_scan),
    .scan_mode      (scan_mode),
    .clk_out        (clk_core_root)
  );

  clock_mux2 u_ring_clock_mux (
    .clk_functional (clk_ring),
    .clk_scan       (clk_scan),
    .scan_mode      (scan_mode),
    .clk_out        (clk_ring_root)
  );

  // ---------------------------------------------------------------------------
  // Domain resets
  // ---------------------------------------------------------------------------

  reset_sync u_core_reset_sync (
    .clk     (clk_core_root),
    .clear_n (rst_core_n),
    .rst_n   (rst_n_core)
  );

  reset_sync u_ring_reset_sync (
    .clk     (clk_ring_root),
    .clear_n (rst_ring_n),
    .rst_n   (rst_n_ring)
  );

  // ---------------------------------------------------------------------------
  // Reset state of other domains
  // ---------------------------------------------------------------------------

  reset_sync u_core_reset_ring (
    .clk     (clk_ring_root),
    .clear_n (rst_core_n),
    .rst_n   (core_active_ring)
  );

  for (genvar port = 0; port < 4; port++) begin : gen_port
    logic partition_clear_n;
    logic alive_ring;
    logic alive_ring_delayed;

    assign partition_clear_n = rst_port_n[port] & rst_core_n;

    reset_sync u_port_reset_core (
      .clk     (clk_core_root),
      .clear_n (rst_port_n[port]),
      .rst_n   (port_active_core[port])
    );

    // The ring view of partition p falls at once with either reset but rises
    // only a ring cycle after win_alive has crossed. A port reset stops the
    // port clock, so stat_event is cleared only after the release, and a view
    // that rose with the reset pins would count that change as an event.
    sync_2ff #(.WIDTH(1)) u_port_alive_ring (
      .clk   (clk_ring_root),
      .rst_n (partition_clear_n),
      .d     (win_alive[port]),
      .q     (alive_ring)
    );

    always_ff @(posedge clk_ring_root) begin
      if (!rst_n_ring) begin
        alive_ring_delayed <= 1'b0;
      end else begin
        alive_ring_delayed <= alive_ring;
      end
    end

    assign port_active_ring[port] = alive_ring & alive_ring_delayed;
  end

endmodule
