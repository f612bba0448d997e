// =============================================================================
// schedule_fifo.sv : schedule entries from clk_core to port clock
// =============================================================================

module schedule_fifo (
  input  logic        write_clk,
  input  logic        write_rst_n,
  input  logic        write_valid,
  input  logic [63:0] write_data,
  output logic        write_ready,
  input  logic        read_clk,
  input  logic        read_rst_n,
  output logic        read_valid,
  output logic [63:0] read_data,
  input  logic        read_pop
);

  localparam int DEPTH = 4;
  localparam int POINTER_WIDTH = 3;

  // ---------------------------------------------------------------------------
  // Write side
  // ---------------------------------------------------------------------------

  logic                     read_alive;
  logic [POINTER_WIDTH-1:0] read_gray;
  logic [POINTER_WIDTH-1:0] read_gray_sync;
  logic [POINTER_WIDTH-1:0] read_binary_sync;
  logic                     write_active;
  logic                     write_accept;
  logic [POINTER_WIDTH-1:0] write_binary;
  logic [POINTER_WIDTH-1:0] write_binary_next;
  logic [POINTER_WIDTH-1:0] write_gray;
  logic [POINTER_WIDTH-1:0] write_used_next;
  logic [63:0]              storage [DEPTH];

  // The write side stays closed until the read side is seen out of reset,
  // because the read pointer is stale while the port clock is stopped.
  sync_2ff u_read_alive_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_rst_n),
    .q     (read_alive)
  );

  sync_2ff #(
    .WIDTH (POINTER_WIDTH)
  ) u_read_pointer_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_sync)
  );

  // Gray to binary
  assign read_binary_sync[2] = read_gray_sync[2];
  assign read_binary_sync[1] = read_gray_sync[2] ^ read_gray_sync[1];
  assign read_binary_sync[0] = read_gray_sync[2] ^ read_gray_sync[1] ^ read_gray_sync[0];

  assign write_active = write_rst_n & read_alive;
  assign write_accept = write_valid & write_ready;
  assign write_binary_next = write_binary + 1'b1;

  // Room after this cycle's write, against the delayed read pointer
  always_comb begin
    if (write_accept) begin
      write_used_next = write_binary_next - read_binary_sync;
    end else begin
      write_used_next = write_binary - read_binary_sync;
    end
  end

  always_ff @(posedge write_clk) begin
    if (!write_active) begin
      write_binary <= '0;
      write_gray <= '0;
      write_ready <= 1'b0;
    end else begin
      write_ready <= write_used_next < POINTER_WIDTH'(DEPTH);
      if (write_accept) begin
        write_binary <= write_binary_next;
        write_gray <= write_binary_next ^ (write_binary_next >> 1);
      end
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_accept) begin
      storage[write_binary[1:0]] <= write_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Read side
  // ---------------------------------------------------------------------------

  logic                     write_alive;
  logic [POINTER_WIDTH-1:0] write_gray_sync;
  logic                     read_active;
  logic [POINTER_WIDTH-1:0] read_binary;
  logic [POINTER_WIDTH-1:0] read_binary_next;

  sync_2ff u_write_alive_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_rst_n),
    .q     (write_alive)
  );

  sync_2ff #(
    .WIDTH (POINTER_WIDTH)
  ) u_write_pointer_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  assign read_active = read_rst_n & write_alive;
  assign read_valid = read_active & (read_gray != write_gray_sync);
  assign read_binary_next = read_binary + 1'b1;

  // The head word is read across the clock boundary. It was written at least
  // two read clocks before its pointer value is seen here.
  assign read_data = storage[read_binary[1:0]];

  always_ff @(posedge read_clk) begin
    if (!read_active) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (read_pop && read_valid) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  // ---------------------------------------------------------------------------
  // Overflow check
  // ---------------------------------------------------------------------------

  always_ff @(posedge write_clk) begin
    if (write_active && write_accept) begin
      assert (write_binary - read_binary != POINTER_WIDTH'(DEPTH))
        else $error("schedule_fifo: write into a full FIFO");
    end
  end

endmodule
