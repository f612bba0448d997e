// =============================================================================
// ring_node.sv : configuration ring node and statistics registers
// =============================================================================

module ring_node #(
  parameter logic [7:0] THRESHOLD_DEFAULT    = 8'h08,
  parameter logic [7:0] FLOOR_DEFAULT        = 8'h40,
  parameter logic [7:0] MU0_DEFAULT          = 8'h40,
  parameter logic [2:0] LAMBDA_SHIFT_DEFAULT = 3'd3
) (
  input  logic            clk_ring,
  input  logic            rst_n_ring,
  input  logic            clk_core,
  input  logic            rst_n_core,
  input  logic [15:0]     ring_in,
  output logic [15:0]     ring_out,
  output logic [3:0][15:0] cfg_data,
  output logic [3:0]      cfg_load,
  output logic            ring_alive,
  input  logic [3:0][2:0] stat_event,
  input  logic [3:0]      port_active,
  input  logic            core_active,
  input  logic            discard,
  input  logic [15:0]     round_cycles,
  input  logic [15:0]     latency_max,
  output logic [7:0]      mu0,
  output logic [2:0]      lambda_shift
);

  localparam logic [15:0] IDENTITY = 16'hB3A1;

  logic        data_phase;
  logic        header_write;
  logic        header_ours;
  logic [7:0]  header_address;
  logic        register_write;
  logic [15:0] read_value;
  logic [3:0]  port_written;
  logic        core_written;
  logic        core_load;
  logic [7:0]  mu0_ring;
  logic [2:0]  lambda_shift_ring;
  logic [3:0][2:0][15:0] event_count;
  logic [15:0] discard_total;
  logic        discard_toggle;
  logic [31:0] statistics;

  // ---------------------------------------------------------------------------
  // Frame handling
  // ---------------------------------------------------------------------------

  // Every frame after a header is its data frame, whatever its bit 15
  always_ff @(posedge clk_ring) begin
    if (!rst_n_ring) begin
      ring_out       <= 16'h0000;
      data_phase     <= 1'b0;
      header_write   <= 1'b0;
      header_ours    <= 1'b0;
      header_address <= 8'h00;
    end else begin
      ring_out <= ring_in;
      if (data_phase) begin
        data_phase <= 1'b0;
        if (header_ours && !header_write) begin
          ring_out <= read_value;
        end
      end else if (ring_in[15]) begin
        data_phase     <= 1'b1;
        header_write   <= ring_in[14];
        header_ours    <= (ring_in[13:8] == 6'd0);
        header_address <= ring_in[7:0];
      end
    end
  end

  assign register_write = data_phase & header_ours & header_write;

  // ---------------------------------------------------------------------------
  // Configuration registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_ring) begin
    if (!rst_n_ring) begin
      port_written <= 4'b0000;
      core_written <= 1'b0;
      ring_alive   <= 1'b0;

      // A receiver that still sees ring_alive high loads cfg_data on a toggle
      // change, and a partition also when the trailer of a window with a
      // waiting load is written. The values and the toggles that feed the
      // receivers therefore take their defaults at the earliest one ring
      // cycle (10 ns) after ring_alive has fallen, far beyond the 1,350 ps
      // that either crossing may take.
      if (!ring_alive) begin
        cfg_data          <= {4{FLOOR_DEFAULT, THRESHOLD_DEFAULT}};
        mu0_ring          <= MU0_DEFAULT;
        lambda_shift_ring <= LAMBDA_SHIFT_DEFAULT;
        cfg_load          <= 4'b0000;
        core_load         <= 1'b0;
      end
    end else begin
      for (int port = 0; port < 4; port++) begin
        port_written[port] <= register_write && ((header_address == 8'h04 + 8'(port))
                                                 || (header_address == 8'h0C + 8'(port)));
        if (register_write && (header_address == 8'h04 + 8'(port))) begin
          cfg_data[port][7:0] <= ring_in[7:0];
        end
        if (register_write && (header_address == 8'h0C + 8'(port))) begin
          cfg_data[port][15:8] <= ring_in[7:0];
        end
      end
      core_written <= register_write && (header_address[7:1] == 7'h04);
      if (register_write && (header_address == 8'h08)) begin
        mu0_ring <= ring_in[7:0];
      end
      if (register_write && (header_address == 8'h09)) begin
        lambda_shift_ring <= ring_in[2:0];
      end

      // Load toggles one cycle behind the data
      cfg_load   <= cfg_load ^ port_written;
      core_load  <= core_load ^ core_written;
      ring_alive <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Register reads
  // ---------------------------------------------------------------------------

  always_comb begin
    read_value = 16'h0000;
    case (header_address)
      8'h00: read_value = IDENTITY;
      8'h04: read_value = {8'h00, cfg_data[0][7:0]};
      8'h05: read_value = {8'h00, cfg_data[1][7:0]};
      8'h06: read_value = {8'h00, cfg_data[2][7:0]};
      8'h07: read_value = {8'h00, cfg_data[3][7:0]};
      8'h08: read_value = {8'h00, mu0_ring};
      8'h09: read_value = {13'h0000, lambda_shift_ring};
      8'h0C: read_value = {8'h00, cfg_data[0][15:8]};
      8'h0D: read_value = {8'h00, cfg_data[1][15:8]};
      8'h0E: read_value = {8'h00, cfg_data[2][15:8]};
      8'h0F: read_value = {8'h00, cfg_data[3][15:8]};
      8'h10: read_value = event_count[0][0];
      8'h11: read_value = event_count[1][0];
      8'h12: read_value = event_count[2][0];
      8'h13: read_value = event_count[3][0];
      8'h14: read_value = event_count[0][1];
      8'h15: read_value = event_count[1][1];
      8'h16: read_value = event_count[2][1];
      8'h17: read_value = event_count[3][1];
      8'h18: read_value = event_count[0][2];
      8'h19: read_value = event_count[1][2];
      8'h1A: read_value = event_count[2][2];
      8'h1B: read_value = event_count[3][2];
      8'h1C: read_value = discard_total;
      8'h20: read_value = statistics[15:0];
      8'h21: read_value = statistics[31:16];
      default: read_value = 16'h0000;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Event counters
  // ---------------------------------------------------------------------------

  for (genvar port = 0; port < 4; port++) begin : gen_port
    for (genvar kind = 0; kind < 3; kind++) begin : gen_kind
      event_counter u_counter (
        .clk           (clk_ring),
        .rst_n         (rst_n_ring),
        .event_toggle  (stat_event[port][kind]),
        .sender_active (port_active[port]),
        .count         (event_count[port][kind])
      );
    end
  end

  event_source #(.WIDTH(1)) u_discard_source (
    .clk          (clk_core),
    .rst_n        (rst_n_core),
    .increment    (discard),
    .event_toggle (discard_toggle)
  );

  event_counter u_discard_counter (
    .clk           (clk_ring),
    .rst_n         (rst_n_ring),
    .event_toggle  (discard_toggle),
    .sender_active (core_active),
    .count         (discard_total)
  );

  // ---------------------------------------------------------------------------
  // Core domain crossings
  // ---------------------------------------------------------------------------

  config_receiver #(
    .WIDTH   (11),
    .DEFAULT ({LAMBDA_SHIFT_DEFAULT, MU0_DEFAULT})
  ) u_core_config (
    .clk        (clk_core),
    .rst_n      (rst_n_core),
    .cfg_data   ({lambda_shift_ring, mu0_ring}),
    .cfg_load   (core_load),
    .ring_alive (ring_alive),
    .value      ({lambda_shift, mu0})
  );

  snapshot_crossing #(.WIDTH(32)) u_statistics (
    .clk_source    (clk_core),
    .rst_n_source  (rst_n_core),
    .value_source  ({latency_max, round_cycles}),
    .clk_target    (clk_ring),
    .rst_n_target  (rst_n_ring),
    .source_active (core_active),
    .value_target  (statistics)
  );

endmodule
