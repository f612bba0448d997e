// =============================================================================
// reset_sync.sv : asynchronous assert, synchronous release
// =============================================================================

module reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic clear_n,
  output logic rst_n
);

  // Stage chain
  // Even stages hold the inverted level and clear through RESETN, odd stages
  // hold the true level and clear through SETN, so QN feeds D with no inverter.
  logic [STAGES-1:0] stage_qn;

  for (genvar stage = 0; stage < STAGES; stage++) begin : gen_stage
    logic stage_d;

    if (stage == 0) begin : gen_head
      assign stage_d = 1'b1;
    end else begin : gen_link
      assign stage_d = stage_qn[stage-1];
    end

    if (stage == 0) begin : gen_first
      DFFASRHQNx1_ASAP7_75t_L u_sync (
        .CLK    (clk),
        .D      (stage_d),
        .RESETN (clear_n),
        .SETN   (1'b1),
        .QN     (stage_qn[stage])
      );
    end else if (stage % 2 == 0) begin : gen_even
      DFFASRHQNx1_ASAP7_75t_L u_stage (
        .CLK    (clk),
        .D      (stage_d),
        .RESETN (clear_n),
        .SETN   (1'b1),
        .QN     (stage_qn[stage])
      );
    end else begin : gen_odd
      DFFASRHQNx1_ASAP7_75t_L u_stage (
        .CLK    (clk),
        .D      (stage_d),
        .RESETN (1'b1),
        .SETN   (clear_n),
        .QN     (stage_qn[stage])
      );
    end
  end

  // Output polarity
  if (STAGES % 2 == 0) begin : gen_true_output
    assign rst_n = stage_qn[STAGES-1];
  end else begin : gen_inverted_output
    INVx2_ASAP7_75t_L u_output_inverter (
      .A (stage_qn[STAGES-1]),
      .Y (rst_n)
    );
  end

endmodule
