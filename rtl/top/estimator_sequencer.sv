// =============================================================================
// estimator_sequencer.sv : round and slot counters, buffer take and release
// =============================================================================

module estimator_sequencer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] buffer_held,
  input  logic       round_continue,
  output logic [3:0] buffer_take,
  output logic [3:0] buffer_release,
  output logic       round_end,
  output logic       running,
  output logic [5:0] slot,
  output logic [7:0] slot_cycle,
  output logic       port_taken
);

  logic [1:0] port;
  logic       first_slot;
  logic       last_slot;
  logic       cycle_first;
  logic       cycle_before_last;
  logic       cycle_last;

  assign port              = slot[5:4];
  assign first_slot        = slot[3:0] == 4'd0;
  assign last_slot         = slot[3:0] == 4'd15;
  assign cycle_first       = running && slot_cycle == 8'd0;
  assign cycle_before_last = running && slot_cycle == 8'd254;
  assign cycle_last        = running && slot_cycle == 8'd255;

  // Slot and cycle counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running    <= 1'b1;
      slot       <= '0;
      slot_cycle <= '0;
    end else if (running) begin
      slot_cycle <= slot_cycle + 8'd1;
      if (cycle_last) begin
        slot <= slot + 6'd1;
        if (slot == 6'd63 && !round_continue) begin
          running <= 1'b0;
        end
      end
    end else if (round_continue) begin
      running <= 1'b1;
    end
  end

  // Take, release and round end
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_taken     <= 1'b0;
      buffer_take    <= '0;
      buffer_release <= '0;
      round_end      <= 1'b0;
    end else begin
      buffer_take    <= '0;
      buffer_release <= '0;
      round_end      <= cycle_before_last && slot == 6'd63;

      if (cycle_first && first_slot) begin
        port_taken        <= buffer_held[port];
        buffer_take[port] <= buffer_held[port];
      end

      if (cycle_before_last && last_slot) begin
        buffer_release[port] <= port_taken;
      end

      if (cycle_last && last_slot) begin
        port_taken <= 1'b0;
      end
    end
  end

endmodule
