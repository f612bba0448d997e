// =============================================================================
// grant_receiver.sv : capture credit toggle to pulse
// =============================================================================

module grant_receiver (
  input  logic clk,
  input  logic rst_n,
  input  logic win_grant,
  output logic grant
);

  logic grant_level;
  logic grant_seen;

  // The synchronizer is never cleared, so the level it shows at the end of a
  // reset is the real one and leaving reset makes no grant.
  sync_2ff u_grant_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (win_grant),
    .q     (grant_level)
  );

  always_ff @(posedge clk) begin
    grant_seen <= grant_level;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant <= 1'b0;
    end else begin
      grant <= grant_level ^ grant_seen;
    end
  end

endmodule
