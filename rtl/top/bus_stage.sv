// =============================================================================
// bus_stage.sv : one register stage of the pass-through bus
// =============================================================================

module bus_stage #(
  parameter int WIDTH = 1024
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  always_ff @(posedge clk) begin
    q <= d;
  end

endmodule
