// =============================================================================
// partition_reset.sv : bridged port and core resets
// =============================================================================

module partition_reset (
  input  logic clk_port,
  input  logic clk_core,
  input  logic rst_port_n,
  input  logic rst_core_n,
  output logic rst_n_port,
  output logic rst_n_core,
  output logic win_alive
);

  logic clear_n;
  logic port_alive;

  // Either reset clears both domains
  assign clear_n = rst_port_n & rst_core_n;

  // The port side holds its reset for eight cycles after the two
  // synchronizing stages, counted from the first edge of the restarted mux.
  reset_sync #(
    .STAGES (10)
  ) u_port_reset (
    .clk     (clk_port),
    .clear_n (clear_n),
    .rst_n   (rst_n_port)
  );

  reset_sync #(
    .STAGES (2)
  ) u_core_reset (
    .clk     (clk_core),
    .clear_n (clear_n),
    .rst_n   (rst_n_core)
  );

  // Port domain state seen from the core
  sync_2ff u_alive_sync (
    .clk   (clk_core),
    .rst_n (rst_n_core),
    .d     (rst_n_port),
    .q     (port_alive)
  );

  always_ff @(posedge clk_core) begin
    if (!rst_n_core) begin
      win_alive <= 1'b0;
    end else begin
      win_alive <= port_alive;
    end
  end

endmodule
