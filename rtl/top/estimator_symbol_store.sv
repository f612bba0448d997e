// =============================================================================
// estimator_symbol_store.sv : local store of the training samples
// =============================================================================

module estimator_symbol_store #(
  parameter int CORR_LEN = 6
) (
  input  logic        clk,
  input  logic        load,
  input  logic        load_second,
  input  logic [31:0] sample,
  input  logic        rotate,
  input  logic        rotate_second,
  output logic [31:0] first_head,
  output logic [31:0] second_head
);

  localparam int HALF = CORR_LEN / 2;

  // Each half is a ring: loads enter at the tail, and a rotation moves the
  // head back to the tail, so the head always holds the next symbol.
  logic [HALF-1:0][31:0] first_half;
  logic [HALF-1:0][31:0] second_half;

  logic first_shift;
  logic second_shift;

  assign first_shift  = (load && !load_second) || (rotate && !rotate_second);
  assign second_shift = (load && load_second) || (rotate && rotate_second);

  always_ff @(posedge clk) begin
    if (first_shift) begin
      for (int k = 0; k < HALF - 1; k++) begin
        first_half[k] <= first_half[k + 1];
      end
      first_half[HALF - 1] <= load ? sample : first_half[0];
    end
    if (second_shift) begin
      for (int k = 0; k < HALF - 1; k++) begin
        second_half[k] <= second_half[k + 1];
      end
      second_half[HALF - 1] <= load ? sample : second_half[0];
    end
  end

  assign first_head  = first_half[0];
  assign second_head = second_half[0];

endmodule
