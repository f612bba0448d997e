// =============================================================================
// estimator_read_tree.sv : preamble reads and burst buffer output select
// =============================================================================

module estimator_read_tree #(
  parameter int CORR_LEN = 6
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  input  logic [1:0]        port,
  input  logic [3:0]        subcarrier,
  input  logic [6:0]        peak,
  output logic [31:0]       read_enable,
  output logic [6:0]        read_address,
  input  logic [31:0][63:0] read_data,
  output logic              sample_valid,
  output logic [31:0]       sample,
  output logic              sample_newer,
  output logic              sample_training,
  output logic              sample_last
);

  localparam int PAIR_BITS = $clog2(CORR_LEN);

  logic                 active;
  logic [6:0]           peak_index;
  logic                 newer;
  logic [PAIR_BITS-1:0] pair;
  logic [6:0]           older_address;
  logic [6:0]           newer_address;
  logic                 last_read;

  assign older_address = peak_index - 7'(2 * CORR_LEN - 1) + 7'(pair);
  assign newer_address = peak_index - 7'(CORR_LEN - 1) + 7'(pair);
  assign last_read     = newer && pair == PAIR_BITS'(CORR_LEN - 1);

  // Read order a(0), b(0), a(1), b(1), ...
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active      <= 1'b0;
      newer       <= 1'b0;
      pair        <= '0;
      read_enable <= '0;
    end else begin
      read_enable <= '0;
      if (start) begin
        active <= 1'b1;
        newer  <= 1'b0;
        pair   <= '0;
      end else if (active) begin
        read_enable[{port, subcarrier[3:1]}] <= 1'b1;
        newer <= !newer;
        if (newer) begin
          pair <= pair + PAIR_BITS'(1);
        end
        if (last_read) begin
          active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      peak_index <= peak;
    end
    if (active) begin
      read_address <= newer ? newer_address : older_address;
    end
  end

  // Read tags: request with the enable, read with the data, group after the
  // first select
  logic       request_valid;
  logic       request_newer;
  logic       request_training;
  logic       request_last;
  logic       read_valid;
  logic       read_newer;
  logic       read_training;
  logic       read_last;
  logic [4:0] read_macro;
  logic       read_half;
  logic       group_valid;
  logic       group_newer;
  logic       group_training;
  logic       group_last;
  logic [1:0] group_port;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      read_valid    <= 1'b0;
      group_valid   <= 1'b0;
    end else begin
      request_valid <= active;
      read_valid    <= request_valid;
      group_valid   <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_newer    <= newer;
    request_training <= pair[0];
    request_last     <= last_read;
    read_newer       <= request_newer;
    read_training    <= request_training;
    read_last        <= request_last;
    read_macro       <= {port, subcarrier[3:1]};
    read_half        <= subcarrier[0];
    group_newer      <= read_newer;
    group_training   <= read_training;
    group_last       <= read_last;
    group_port       <= read_macro[4:3];
  end

  // Select within each port
  logic [3:0][31:0] group_data;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      logic [31:0] selected;
      selected = '0;
      for (int j = 0; j < 8; j++) begin
        if (read_macro == 5'(8 * p + j)) begin
          selected |= read_half ? read_data[8 * p + j][63:32] : read_data[8 * p + j][31:0];
        end
      end
      group_data[p] <= selected;
    end
  end

  // Select across the ports
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= group_valid;
    end
  end

  always_ff @(posedge clk) begin
    sample          <= group_data[group_port];
    sample_newer    <= group_newer;
    sample_training <= group_training;
    sample_last     <= group_last;
  end

endmodule
