// =============================================================================
// config_receiver.sv : ring configuration loaded into another domain
// =============================================================================

module config_receiver #(
  parameter int                WIDTH   = 11,
  parameter logic [WIDTH-1:0] DEFAULT = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] cfg_data,
  input  logic             cfg_load,
  input  logic             ring_alive,
  output logic [WIDTH-1:0] value
);

  logic load_level;
  logic alive_level;
  logic load_seen;
  logic alive_seen;
  logic load;
  logic [WIDTH-1:0] cfg_settled;

  sync_2ff #(.WIDTH(1)) u_load_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (cfg_load),
    .q     (load_level)
  );

  sync_2ff #(.WIDTH(1)) u_alive_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (ring_alive),
    .q     (alive_level)
  );

  // The load after a reset can fall among the bits of a cfg_data change, so
  // every load takes the settled word, which passes only a whole old or new
  // value and follows a change well before its cfg_load toggle is seen.
  sync_word #(.WIDTH(WIDTH)) u_data_sync (
    .clk (clk),
    .d   (cfg_data),
    .q   (cfg_settled)
  );

  // A load follows each cfg_load change, each rise of ring_alive and each
  // reset, because alive_seen is cleared in reset.
  assign load = alive_level & (~alive_seen | (load_level != load_seen));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_seen  <= load_level;
      alive_seen <= 1'b0;
      value      <= DEFAULT;
    end else begin
      load_seen  <= load_level;
      alive_seen <= alive_level;
      if (load) begin
        value <= cfg_settled;
      end
    end
  end

endmodule
