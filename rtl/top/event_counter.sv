// =============================================================================
// event_counter.sv : toggle event counter in the ring domain
// =============================================================================

module event_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        event_toggle,
  input  logic        sender_active,
  output logic [15:0] count
);

  logic level;
  logic last_seen;

  // The synchronizer is never cleared, so the level it shows is valid the
  // moment either side leaves reset.
  sync_2ff #(.WIDTH(1)) u_event_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (event_toggle),
    .q     (level)
  );

  // A change seen while the sender is in reset is its reset, not an event
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_seen <= level;
      count     <= 16'd0;
    end else begin
      last_seen <= level;
      if (sender_active && (level != last_seen)) begin
        count <= count + 16'd1;
      end
    end
  end

endmodule
