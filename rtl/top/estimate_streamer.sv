// =============================================================================
// estimate_streamer.sv : estimate bank swap and the est stream
// =============================================================================

module estimate_streamer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         estimate_write,
  input  logic [5:0]   estimate_index,
  input  logic [255:0] estimate_word,
  input  logic         round_end,
  output logic         round_continue,
  output logic [255:0] est_data,
  output logic         est_valid,
  input  logic         est_ready
);

  logic         write_bank;
  logic         busy;
  logic         swap_pending;
  logic         swap;
  logic [6:0]   issue_count;
  logic [5:0]   sent_count;
  logic         issue;
  logic         arrive;
  logic         send;
  logic         load_output;
  logic [2:0]   occupancy;
  logic [255:0] read_data;
  logic [1:0][255:0] bank_read_data;
  logic [1:0][255:0] queue_data;
  logic [1:0]   queue_count;
  logic         queue_head;
  logic         queue_tail;
  logic         queue_pop;
  logic         queue_push;

  // ---------------------------------------------------------------------------
  // Bank swap
  // ---------------------------------------------------------------------------

  // A round that ends while the other bank is still being sent waits here.
  // The estimator starts its next round on the cycle round_continue is high,
  // which is the cycle of the swap, so the new write bank is already set
  // before its first write.
  assign round_continue = ~busy;
  assign swap           = (round_end | swap_pending) & ~busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_bank   <= 1'b0;
      swap_pending <= 1'b0;
    end else begin
      swap_pending <= (round_end | swap_pending) & ~swap;
      if (swap) begin
        write_bank <= ~write_bank;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------

  for (genvar bank = 0; bank < 2; bank++) begin : gen_bank
    logic bank_write;
    logic bank_read;

    assign bank_write = estimate_write & (write_bank == bank);
    assign bank_read  = issue & (write_bank != bank);

    estimate_bank u_bank (
      .clk     (clk),
      .wr_en   (bank_write),
      .wr_addr (estimate_index),
      .wr_data (estimate_word),
      .rd_en   (bank_read),
      .rd_addr (issue_count[5:0]),
      .rd_data (bank_read_data[bank])
    );
  end

  assign read_data = bank_read_data[~write_bank];

  // ---------------------------------------------------------------------------
  // Read issue
  // ---------------------------------------------------------------------------

  // Reads are issued only while the output register and the two-entry queue
  // can take every word in flight, so a low est_ready never reaches the banks
  // in the same cycle.
  assign occupancy = 3'(est_valid) + 3'(queue_count) + 3'(arrive);
  assign issue     = busy & ~issue_count[6] & (occupancy <= 3'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy        <= 1'b0;
      issue_count <= 7'd0;
      sent_count  <= 6'd0;
      arrive      <= 1'b0;
    end else begin
      arrive <= issue;
      if (swap) begin
        busy        <= 1'b1;
        issue_count <= 7'd0;
        sent_count  <= 6'd0;
      end else begin
        if (issue) begin
          issue_count <= issue_count + 7'd1;
        end
        if (send) begin
          sent_count <= sent_count + 6'd1;
          if (sent_count == 6'd63) begin
            busy <= 1'b0;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Output register and queue
  // ---------------------------------------------------------------------------

  assign send        = est_valid & est_ready;
  assign load_output = ~est_valid | est_ready;
  assign queue_pop   = load_output & (queue_count != 2'd0);
  assign queue_push  = arrive & ~(load_output & (queue_count == 2'd0));

  always_ff @(posedge clk) begin
    if (load_output) begin
      est_data <= (queue_count != 2'd0) ? queue_data[queue_head] : read_data;
    end
    if (queue_push) begin
      queue_data[queue_tail] <= read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      est_valid   <= 1'b0;
      queue_count <= 2'd0;
      queue_head  <= 1'b0;
      queue_tail  <= 1'b0;
    end else begin
      if (load_output) begin
        est_valid <= (queue_count != 2'd0) | arrive;
      end
      if (queue_pop) begin
        queue_head <= ~queue_head;
      end
      if (queue_push) begin
        queue_tail <= ~queue_tail;
      end
      queue_count <= queue_count + 2'(queue_push) - 2'(queue_pop);
    end
  end

endmodule
