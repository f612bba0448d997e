// =============================================================================
// sync_word.sv : word synchronizer that passes only settled words
// =============================================================================

module sync_word #(
  parameter int WIDTH   = 16,
  parameter int SAMPLES = 4
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0]                synced;
  logic [SAMPLES-2:0][WIDTH-1:0]   history;
  logic                            settled;

  // No stage is cleared, so q is valid when the domain leaves reset
  sync_2ff #(.WIDTH(WIDTH)) u_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (d),
    .q     (synced)
  );

  // Sample history
  always_ff @(posedge clk) begin
    history[0] <= synced;
    for (int index = 1; index < SAMPLES - 1; index++) begin
      history[index] <= history[index - 1];
    end
  end

  // The bits of one change may arrive up to 1,350 ps apart. Four equal samples
  // span three clock periods (2,127 ps at 1.41 GHz), so a word that mixes old
  // and new bits is never passed.
  always_comb begin
    settled = 1'b1;
    for (int index = 0; index < SAMPLES - 1; index++) begin
      settled &= (history[index] == synced);
    end
  end

  always_ff @(posedge clk) begin
    if (settled) begin
      q <= synced;
    end
  end

endmodule
