// =============================================================================
// snapshot_crossing.sv : multi-bit snapshot by request and acknowledge
// =============================================================================

module snapshot_crossing #(
  parameter int WIDTH = 32
) (
  input  logic             clk_source,
  input  logic             rst_n_source,
  input  logic [WIDTH-1:0] value_source,
  input  logic             clk_target,
  input  logic             rst_n_target,
  input  logic             source_active,
  output logic [WIDTH-1:0] value_target
);

  logic             request;
  logic             acknowledge;
  logic             request_target;
  logic             acknowledge_source;
  logic [WIDTH-1:0] hold;

  // ---------------------------------------------------------------------------
  // Source side
  // ---------------------------------------------------------------------------

  sync_2ff #(.WIDTH(1)) u_acknowledge_sync (
    .clk   (clk_source),
    .rst_n (1'b1),
    .d     (acknowledge),
    .q     (acknowledge_source)
  );

  // The holding register changes only while no request is open, so the target
  // always samples a settled value.
  always_ff @(posedge clk_source) begin
    if (request == acknowledge_source) begin
      hold <= value_source;
    end
  end

  always_ff @(posedge clk_source) begin
    if (!rst_n_source) begin
      request <= 1'b0;
    end else if (request == acknowledge_source) begin
      request <= ~request;
    end
  end

  // ---------------------------------------------------------------------------
  // Target side
  // ---------------------------------------------------------------------------

  sync_2ff #(.WIDTH(1)) u_request_sync (
    .clk   (clk_target),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_target)
  );

  // The acknowledge follows the request in every state, so neither reset can
  // leave the handshake waiting.
  always_ff @(posedge clk_target) begin
    if (!rst_n_target) begin
      acknowledge  <= request_target;
      value_target <= '0;
    end else begin
      acknowledge <= request_target;
      if (source_active && (request_target != acknowledge)) begin
        value_target <= hold;
      end
    end
  end

endmodule
