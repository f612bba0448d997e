// =============================================================================
// estimate_bank.sv : one 64x256 estimate bank SRAM
// =============================================================================

module estimate_bank (
  input  logic         clk,
  input  logic         wr_en,
  input  logic [5:0]   wr_addr,
  input  logic [255:0] wr_data,
  input  logic         rd_en,
  input  logic [5:0]   rd_addr,
  output logic [255:0] rd_data
);

  logic       enable;
  logic [5:0] address;

  assign enable  = wr_en | rd_en;
  assign address = wr_en ? wr_addr : rd_addr;

  fakeram7_64x256 u_ram (
    .rd_out  (rd_data),
    .addr_in (address),
    .we_in   (wr_en),
    .wd_in   (wr_data),
    .clk     (clk),
    .ce_in   (enable)
  );

  // The bank swap keeps the estimator and the streamer on different banks
  no_read_during_write : assert property (@(posedge clk) (wr_en & rd_en) !== 1'b1);

endmodule
