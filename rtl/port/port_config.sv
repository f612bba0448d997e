// =============================================================================
// port_config.sv : detection settings and event toggles
// =============================================================================

module port_config #(
  parameter logic [7:0] THRESHOLD_DEFAULT = 8'h08,
  parameter logic [7:0] FLOOR_DEFAULT     = 8'h40
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] cfg_data,
  input  logic        cfg_load,
  input  logic        ring_alive,
  input  logic        window_busy,
  output logic [7:0]  threshold,
  output logic [7:0]  floor,
  input  logic [2:0]  event_pulse,
  output logic [2:0]  stat_event
);

  // ---------------------------------------------------------------------------
  // Threshold and floor
  // ---------------------------------------------------------------------------

  logic load_level;
  logic load_seen;
  logic alive_level;
  logic alive_seen;
  logic after_reset;
  logic load_now;
  logic load_waiting;
  logic [15:0] cfg_settled;

  // Neither synchronizer is cleared, so the levels are valid when the
  // partition leaves reset.
  sync_2ff u_load_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (cfg_load),
    .q     (load_level)
  );

  sync_2ff u_ring_alive_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (ring_alive),
    .q     (alive_level)
  );

  // The bits of one cfg_data change arrive at different times, and a waiting
  // load or the load after reset can fall among them. Every load therefore
  // takes the settled word, which passes only a whole old or new value and
  // follows a change well before its cfg_load toggle is seen.
  sync_word #(.WIDTH(16)) u_data_sync (
    .clk (clk),
    .d   (cfg_data),
    .q   (cfg_settled)
  );

  always_ff @(posedge clk) begin
    load_seen <= load_level;
    alive_seen <= alive_level;
  end

  // Load on a cfg_load toggle, on ring start and once after reset. A toggle
  // seen while the ring is in reset is dropped.
  assign load_now = alive_level & (after_reset | ~alive_seen | (load_level ^ load_seen));

  // A load waits while a window is open or its trailer pending, so that one
  // window sees one threshold and one floor. A waiting load is dropped when
  // ring_alive falls, and the defaults load when it rises.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_reset  <= 1'b1;
      load_waiting <= 1'b0;
      threshold    <= THRESHOLD_DEFAULT;
      floor        <= FLOOR_DEFAULT;
    end else begin
      after_reset  <= 1'b0;
      load_waiting <= (load_waiting | load_now) & window_busy & alive_level;
      if ((load_now | (load_waiting & alive_level)) & ~window_busy) begin
        threshold <= cfg_settled[7:0];
        floor     <= cfg_settled[15:8];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Event toggles
  // ---------------------------------------------------------------------------

  localparam int SPACING = 32;
  localparam int HOLDOFF = 128;

  logic [$clog2(HOLDOFF)-1:0] holdoff_count;
  logic                       holdoff_done;

  // No toggle is sent in the first 128 cycles after reset. The receiver
  // resynchronizes while win_alive rises, and a toggle in that time is lost.
  assign holdoff_done = &holdoff_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holdoff_count <= '0;
    end else if (!holdoff_done) begin
      holdoff_count <= holdoff_count + 1'b1;
    end
  end

  for (genvar kind = 0; kind < 3; kind++) begin : gen_event
    logic [7:0]                 pending;
    logic [$clog2(SPACING)-1:0] spacing_count;
    logic                       spacing_done;
    logic                       send;

    assign spacing_done = &spacing_count;
    assign send = holdoff_done & spacing_done & (pending != '0);

    // Pending count, saturating
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending <= '0;
      end else if (event_pulse[kind] && !send) begin
        if (pending != '1) begin
          pending <= pending + 1'b1;
        end
      end else if (send && !event_pulse[kind]) begin
        pending <= pending - 1'b1;
      end
    end

    // At least 32 cycles between toggles, so the ring clock sees every level
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        spacing_count <= '0;
      end else if (send) begin
        spacing_count <= '0;
      end else if (!spacing_done) begin
        spacing_count <= spacing_count + 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stat_event[kind] <= 1'b0;
      end else if (send) begin
        stat_event[kind] <= ~stat_event[kind];
      end
    end
  end

endmodule
