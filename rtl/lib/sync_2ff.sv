// =============================================================================
// sync_2ff.sv : two-stage synchronizer from non-scan cells
// =============================================================================

module sync_2ff #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : gen_bit
    logic first_stage_n;

    // The first stage keeps the inverted level, so the second stage reads its
    // QN directly and clears through SETN. No inverter sits between the stages.
    DFFASRHQNx1_ASAP7_75t_L u_sync (
      .CLK    (clk),
      .D      (d[bit_index]),
      .RESETN (rst_n),
      .SETN   (1'b1),
      .QN     (first_stage_n)
    );

    DFFASRHQNx1_ASAP7_75t_L u_hold (
      .CLK    (clk),
      .D      (first_stage_n),
      .RESETN (1'b1),
      .SETN   (rst_n),
      .QN     (q[bit_index])
    );
  end

endmodule
