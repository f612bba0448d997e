// =============================================================================
// window_writer.sv : window capture and buffer ownership for one port
// =============================================================================

module window_writer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [511:0] win_data,
  input  logic         win_valid,
  input  logic         win_first,
  input  logic         win_last,
  input  logic         win_alive,
  output logic         win_grant,
  output logic         alive,
  output logic         write_enable,
  output logic [6:0]   write_address,
  output logic [511:0] write_data,
  output logic [175:0] trailer,
  output logic         buffer_held,
  input  logic         buffer_take,
  input  logic         buffer_release
);

  typedef enum logic [1:0] {
    FREE    = 2'd0,
    FILLING = 2'd1,
    HELD    = 2'd2,
    TAKEN   = 2'd3
  } buffer_state_t;

  buffer_state_t state;
  logic [511:0]  stage_data;
  logic          stage_valid;
  logic          stage_first;
  logic          stage_last;
  logic          started;
  logic [6:0]    word_count;
  logic          word_ok;
  logic          trailer_done;

  // ---------------------------------------------------------------------------
  // Staging registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    stage_data  <= win_data;
    stage_first <= win_first;
    stage_last  <= win_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      alive       <= 1'b0;
    end else begin
      stage_valid <= win_valid;
      alive       <= win_alive;
    end
  end

  // ---------------------------------------------------------------------------
  // Buffer writes
  // ---------------------------------------------------------------------------

  assign word_ok       = stage_valid & alive & (state == FILLING);
  assign write_enable  = word_ok & ~stage_last & (stage_first | started);
  assign write_address = stage_first ? 7'd0 : word_count;
  assign write_data    = stage_data;
  assign trailer_done  = word_ok & stage_last & started;
  assign buffer_held   = (state == HELD);

  always_ff @(posedge clk) begin
    if (trailer_done) begin
      trailer <= stage_data[175:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Buffer state
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= FREE;
      win_grant  <= 1'b0;
      started    <= 1'b0;
      word_count <= 7'd0;
    end else begin
      if (write_enable) begin
        started    <= 1'b1;
        word_count <= write_address + 7'd1;
      end

      case (state)
        FREE: begin
          if (alive) begin
            state     <= FILLING;
            win_grant <= ~win_grant;
            started   <= 1'b0;
          end
        end
        FILLING: begin
          if (!alive) begin
            state <= FREE;
          end else if (trailer_done) begin
            state <= HELD;
          end
        end
        HELD: begin
          if (buffer_take) begin
            state <= TAKEN;
          end
        end
        TAKEN: begin
          if (buffer_release) begin
            state <= FREE;
          end
        end
      endcase
    end
  end

endmodule
