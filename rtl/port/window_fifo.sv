// =============================================================================
// window_fifo.sv : window words from port clock to clk_core
// =============================================================================

module window_fifo (
  input  logic         write_clk,
  input  logic         write_rst_n,
  input  logic         write_enable,
  input  logic [513:0] write_word,
  input  logic         read_clk,
  input  logic         read_rst_n,
  output logic         read_valid,
  output logic [513:0] read_word,
  input  logic         test_enable
);

  localparam int DEPTH = 8;
  localparam int POINTER_WIDTH = 4;

  // ---------------------------------------------------------------------------
  // Write side
  // ---------------------------------------------------------------------------

  logic [POINTER_WIDTH-1:0] write_binary;
  logic [POINTER_WIDTH-1:0] write_binary_next;
  logic [POINTER_WIDTH-1:0] write_gray;
  logic [513:0]             storage [DEPTH];

  assign write_binary_next = write_binary + 1'b1;

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // Storage, one clock gate a word
  for (genvar word = 0; word < DEPTH; word++) begin : gen_word
    logic         word_enable;
    logic         word_clk;
    logic [513:0] word_data;

    assign word_enable = write_enable & (write_binary[2:0] == word);

    clock_gate u_word_gate (
      .clk         (write_clk),
      .enable      (word_enable),
      .test_enable (test_enable),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_data <= write_word;
    end

    assign storage[word] = word_data;
  end

  // ---------------------------------------------------------------------------
  // Read side
  // ---------------------------------------------------------------------------

  localparam int SLICES      = 8;
  localparam int SLICE_WIDTH = 512 / SLICES;

  logic                          write_alive;
  logic [POINTER_WIDTH-1:0]      write_gray_sync;
  logic                          read_active;
  logic [POINTER_WIDTH-1:0]      read_binary;
  logic [POINTER_WIDTH-1:0]      read_binary_next;
  logic [POINTER_WIDTH-1:0]      read_gray;
  logic                          not_empty;
  logic [SLICES-1:0][DEPTH-1:0]  read_select;
  logic [1:0]                    read_flags;
  logic [511:0]                  read_data;

  // The port clock stops while rst_port_n is low, so the write pointer is
  // cleared only once that clock runs again. The read side therefore waits
  // until it sees the write side out of reset.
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
  assign not_empty = read_active & (read_gray != write_gray_sync);
  assign read_binary_next = read_binary + 1'b1;

  // Pop whenever a word is there
  always_ff @(posedge read_clk) begin
    if (!read_active) begin
      read_binary <= '0;
      read_gray <= '0;
      read_valid <= 1'b0;
      read_flags <= '0;
    end else begin
      read_valid <= not_empty;
      if (not_empty) begin
        read_binary <= read_binary_next;
        read_gray <= read_binary_next ^ (read_binary_next >> 1);
        read_flags <= storage[read_binary[2:0]][513:512];
      end else begin
        read_flags <= '0;
      end
    end
  end

  // One-hot read select, one copy for each 64-bit slice of the word. The
  // copies keep the select fan-out at 64, and the pointer stays off the
  // 512-bit data path.
  always_ff @(posedge read_clk) begin
    for (int slice = 0; slice < SLICES; slice++) begin
      if (!read_active) begin
        read_select[slice] <= DEPTH'(1);
      end else if (not_empty) begin
        read_select[slice] <= {read_select[slice][DEPTH-2:0], read_select[slice][DEPTH-1]};
      end
    end
  end

  // Storage is read across the clock boundary. The word was written at least
  // two read clocks before its pointer value is seen here.
  always_ff @(posedge read_clk) begin
    for (int slice = 0; slice < SLICES; slice++) begin
      logic [SLICE_WIDTH-1:0] gathered;
      gathered = '0;
      for (int word = 0; word < DEPTH; word++) begin
        if (read_select[slice][word]) begin
          gathered = gathered | storage[word][slice * SLICE_WIDTH +: SLICE_WIDTH];
        end
      end
      if (not_empty) begin
        read_data[slice * SLICE_WIDTH +: SLICE_WIDTH] <= gathered;
      end
    end
  end

  assign read_word = {read_flags, read_data};

  // ---------------------------------------------------------------------------
  // Overflow check
  // ---------------------------------------------------------------------------

`ifndef SYNTHESIS
  // A random start state can hold any pointers, so the check waits for the
  // first write-side reset. The writer has no full flag, so a write into a
  // full FIFO is an error.
  bit reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always @(posedge write_clk) begin
    if (!write_rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always @(posedge write_clk) begin
    if (reset_seen && write_rst_n && write_enable) begin
      assert (write_binary - read_binary != POINTER_WIDTH'(DEPTH))
        else $error("window_fifo: write into a full FIFO");
    end
  end
`endif

endmodule
