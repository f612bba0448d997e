// =============================================================================
// burst_buffer.sv : one 128x64 burst buffer SRAM
// =============================================================================

module burst_buffer (
  input  logic        clk,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data
);

  logic       enable;
  logic [6:0] address;

  assign enable  = wr_en | rd_en;
  assign address = wr_en ? wr_addr : rd_addr;

  fakeram7_128x64 u_ram (
    .rd_out  (rd_data),
    .addr_in (address),
    .we_in   (wr_en),
    .wd_in   (wr_data),
    .clk     (clk),
    .ce_in   (enable)
  );

  // The buffer states keep the writer and the estimator apart. A meeting here
  // would silently drop the read, so it is flagged.
  no_read_during_write : assert property (@(posedge clk) (wr_en & rd_en) !== 1'b1);

endmodule
