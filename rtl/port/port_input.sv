// =============================================================================
// port_input.sv : channelizer input register
// =============================================================================

module port_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [511:0] ch_data,
  input  logic         ch_valid,
  output logic [511:0] sample_data,
  output logic         sample_valid
);

  // Data flops carry no reset, so only the valid flop gates them.
  always_ff @(posedge clk) begin
    sample_data <= ch_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= ch_valid;
    end
  end

endmodule
