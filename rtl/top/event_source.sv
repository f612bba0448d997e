// =============================================================================
// event_source.sv : rate-limited event toggle source
// =============================================================================

module event_source #(
  parameter int WIDTH = 3
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] increment,
  output logic             event_toggle
);

  logic [7:0] pending;
  logic [4:0] spacing;
  logic       send;
  logic [8:0] total;

  // Toggles leave at least 32 cycles apart, so the 100 MHz receiver samples
  // every level. Events that come faster wait in the saturating count.
  assign send  = (pending != 8'd0) & (spacing == 5'd31);
  assign total = 9'(pending) + 9'(increment) - 9'(send);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending      <= 8'd0;
      spacing      <= 5'd31;
      event_toggle <= 1'b0;
    end else begin
      pending <= total[8] ? 8'd255 : total[7:0];
      if (send) begin
        event_toggle <= ~event_toggle;
        spacing      <= 5'd0;
      end else if (spacing != 5'd31) begin
        spacing <= spacing + 5'd1;
      end
    end
  end

endmodule
