// =============================================================================
// bus_pipeline.sv : three-stage pass-through bus
// =============================================================================

module bus_pipeline (
  input  logic          clk,
  input  logic [1023:0] bus_in,
  output logic [1023:0] bus_out
);

  logic [1023:0] west_q;
  logic [1023:0] middle_q;

  // West edge
  bus_stage #(.WIDTH(1024)) u_stage_west (
    .clk (clk),
    .d   (bus_in),
    .q   (west_q)
  );

  // Channel between u_port1 and u_port2
  bus_stage #(.WIDTH(1024)) u_stage_middle (
    .clk (clk),
    .d   (west_q),
    .q   (middle_q)
  );

  // East edge
  bus_stage #(.WIDTH(1024)) u_stage_east (
    .clk (clk),
    .d   (middle_q),
    .q   (bus_out)
  );

endmodule
