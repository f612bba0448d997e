// =============================================================================
// top_unit_tb.sv : unit testbench of the top's control units
// =============================================================================

`timescale 1ns/1ps

module top_unit_tb #(
  parameter int CORR_LEN = 6
);

  localparam real CORE_HALF = 0.3545;
  localparam real RING_HALF = 5.0;

  // Threshold default of the partition, CORR_LEN / 8 in unsigned 4.4
  localparam logic [7:0] THRESHOLD_DEFAULT = 8'((4 * CORR_LEN) / 3);

  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_n_core = 1'b0;
  logic rst_n_ring = 1'b0;
  int   errors = 0;

  always #(CORE_HALF) clk_core = ~clk_core;
  always #(RING_HALF) clk_ring = ~clk_ring;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("MISMATCH at %0.3f ns: %s", $realtime, message);
    end
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic ring_cycles(input int count);
    repeat (count) @(negedge clk_ring);
  endtask

  // ---------------------------------------------------------------------------
  // Schedule router
  // ---------------------------------------------------------------------------

  logic [63:0]      sched_data = '0;
  logic             sched_valid = 1'b0;
  logic             sched_ready;
  logic [3:0]       router_alive = 4'b0000;
  logic [3:0]       router_active = 4'b1111;
  logic [3:0]       router_port_ready = 4'b1111;
  logic [3:0][63:0] router_port_data;
  logic [3:0]       router_port_valid;
  logic             discard;
  int               discards_seen = 0;
  logic [63:0]      delivered [4][$];

  schedule_router u_router (
    .clk           (clk_core),
    .rst_n         (rst_n_core),
    .sched_data    (sched_data),
    .sched_valid   (sched_valid),
    .sched_ready   (sched_ready),
    .port_alive    (router_alive),
    .port_active   (router_active),
    .port_ready    (router_port_ready),
    .port_data     (router_port_data),
    .port_valid    (router_port_valid),
    .discard       (discard)
  );

  always @(posedge clk_core) begin
    if (rst_n_core) begin
      discards_seen += int'(discard);
      for (int port = 0; port < 4; port++) begin
        if (router_port_valid[port] && router_port_ready[port]) begin
          delivered[port].push_back(router_port_data[port]);
        end
      end
    end
  end

  function automatic logic [63:0] entry(input int port, input int tag);
    return {14'd0, 2'(port), 16'(tag), 32'(tag * 1000)};
  endfunction

  // Offers one entry and waits until it is taken; returns the cycles waited
  task automatic send_entry(input logic [63:0] data, output int waited);
    waited = 0;
    sched_data  = data;
    sched_valid = 1'b1;
    while (!sched_ready) begin
      waited++;
      @(negedge clk_core);
    end
    @(negedge clk_core);
    sched_valid = 1'b0;
  endtask

  task automatic test_router();
    int waited;
    int cycles;

    // Ready stays low until every active port is alive
    core_cycles(8);
    check(!sched_ready, "router: sched_ready high before the ports are alive");
    router_alive = 4'b0111;
    core_cycles(8);
    check(!sched_ready, "router: sched_ready high while port 3 is still coming up");
    router_active[3] = 1'b0;
    core_cycles(3);
    check(sched_ready, "router: sched_ready low with port 3 held in reset");
    router_active[3] = 1'b1;

    // Delivery in order, discard for the dead port
    for (int tag = 0; tag < 8; tag++) begin
      send_entry(entry(tag % 4, tag), waited);
    end
    core_cycles(6);
    check(discards_seen == 2, $sformatf("router: %0d discards, expected 2", discards_seen));
    for (int port = 0; port < 3; port++) begin
      check(delivered[port].size() == 2, $sformatf("router: port %0d got %0d entries", port, delivered[port].size()));
      for (int index = 0; index < delivered[port].size(); index++) begin
        check(delivered[port][index] == entry(port, port + 4 * index), $sformatf("router: port %0d entry %0d wrong", port, index));
      end
      delivered[port].delete();
    end

    // Back-to-back entries to free ports take at most two cycles each
    cycles = 0;
    sched_valid = 1'b1;
    for (int tag = 0; tag < 12; tag++) begin
      sched_data = entry(tag % 3, 100 + tag);
      while (!sched_ready) begin
        cycles++;
        @(negedge clk_core);
      end
      cycles++;
      @(negedge clk_core);
    end
    sched_valid = 1'b0;
    core_cycles(4);
    check(cycles <= 24, $sformatf("router: 12 entries took %0d cycles", cycles));
    for (int port = 0; port < 3; port++) begin
      check(delivered[port].size() == 4, $sformatf("router: burst port %0d got %0d", port, delivered[port].size()));
      for (int index = 0; index < delivered[port].size(); index++) begin
        check(delivered[port][index] == entry(port, 100 + port + 3 * index), $sformatf("router: burst port %0d entry %0d wrong", port, index));
      end
      delivered[port].delete();
    end

    // Head of line: an entry for full port 1 holds back an entry for port 2
    router_port_ready[1] = 1'b0;
    send_entry(entry(1, 200), waited);
    fork
      send_entry(entry(2, 201), waited);
      begin
        core_cycles(20);
        check(delivered[1].size() == 0 && delivered[2].size() == 0, "router: an entry passed a stalled entry for port 1");
        check(router_port_valid == 4'b0010, "router: stalled entry not offered to port 1");
        router_port_ready[1] = 1'b1;
      end
    join
    core_cycles(6);
    check(waited >= 19, $sformatf("router: port 2 entry waited only %0d cycles", waited));
    check(delivered[1].size() == 1 && delivered[2].size() == 1, "router: head-of-line release lost an entry");
    check(delivered[1][0] == entry(1, 200) && delivered[2][0] == entry(2, 201), "router: head-of-line entries wrong");
    for (int port = 0; port < 4; port++) begin
      delivered[port].delete();
    end

    // A port that dies with an entry in the holding stage
    router_port_ready[0] = 1'b0;
    send_entry(entry(0, 300), waited);
    core_cycles(3);
    cycles = discards_seen;
    router_alive[0] = 1'b0;
    core_cycles(3);
    check(discards_seen == cycles + 1, "router: output entry of a dead port not discarded");
    check(router_port_valid[0] == 1'b0, "router: dead port still offered an entry");
    router_port_ready[0] = 1'b1;
    router_alive[0] = 1'b1;

    // Core reset: ready low in reset and until the ports are back
    rst_n_core = 1'b0;
    router_alive = 4'b0000;
    core_cycles(2);
    check(!sched_ready, "router: sched_ready high in core reset");
    rst_n_core = 1'b1;
    core_cycles(5);
    check(!sched_ready, "router: sched_ready high after core reset before the ports are alive");
    router_alive = 4'b1111;
    core_cycles(3);
    check(sched_ready, "router: sched_ready low after the ports came back");
  endtask

  // ---------------------------------------------------------------------------
  // Window writer and burst buffers
  // ---------------------------------------------------------------------------

  logic [511:0] win_data = '0;
  logic         win_valid = 1'b0;
  logic         win_first = 1'b0;
  logic         win_last = 1'b0;
  logic         win_alive = 1'b0;
  logic         win_grant;
  logic         writer_alive;
  logic         write_enable;
  logic [6:0]   write_address;
  logic [511:0] write_data;
  logic [175:0] trailer;
  logic         buffer_held;
  logic         buffer_take = 1'b0;
  logic         buffer_release = 1'b0;
  logic [7:0]   buffer_read = '0;
  logic [6:0]   buffer_read_address = '0;
  logic [7:0][63:0] buffer_read_data;
  int           grants_seen = 0;
  int           writes_seen = 0;
  logic         last_grant = 1'b0;

  window_writer u_writer (
    .clk            (clk_core),
    .rst_n          (rst_n_core),
    .win_data       (win_data),
    .win_valid      (win_valid),
    .win_first      (win_first),
    .win_last       (win_last),
    .win_alive      (win_alive),
    .win_grant      (win_grant),
    .alive          (writer_alive),
    .write_enable   (write_enable),
    .write_address  (write_address),
    .write_data     (write_data),
    .trailer        (trailer),
    .buffer_held    (buffer_held),
    .buffer_take    (buffer_take),
    .buffer_release (buffer_release)
  );

  for (genvar column = 0; column < 8; column++) begin : gen_buffer
    burst_buffer u_buffer (
      .clk     (clk_core),
      .wr_en   (write_enable),
      .wr_addr (write_address),
      .wr_data (write_data[64*column +: 64]),
      .rd_en   (buffer_read[column]),
      .rd_addr (buffer_read_address),
      .rd_data (buffer_read_data[column])
    );
  end

  always @(posedge clk_core) begin
    last_grant <= win_grant;
    if (rst_n_core && (win_grant != last_grant)) begin
      grants_seen++;
    end
    if (write_enable) begin
      writes_seen++;
    end
  end

  function automatic logic [511:0] sample_word(input int window, input int index);
    logic [511:0] word;
    for (int lane = 0; lane < 16; lane++) begin
      word[32*lane +: 32] = 32'(window * 65536 + index * 16 + lane);
    end
    return word;
  endfunction

  task automatic send_word(input logic [511:0] data, input logic first, input logic last);
    win_data  = data;
    win_valid = 1'b1;
    win_first = first;
    win_last  = last;
    @(negedge clk_core);
    win_valid = 1'b0;
    win_first = 1'b0;
    win_last  = 1'b0;
  endtask

  task automatic send_window(input int window, input int words);
    for (int index = 0; index < words; index++) begin
      send_word(sample_word(window, index), index == 0, 1'b0);
      if (index % 5 == 3) begin
        @(negedge clk_core);
      end
    end
  endtask

  task automatic send_trailer(input int window);
    send_word({336'd0, 32'(window * 7), 16'(window), 128'(window * 3)}, 1'b0, 1'b1);
  endtask

  task automatic read_back(input int window, output int bad);
    bad = 0;
    for (int index = 0; index < 128; index++) begin
      for (int column = 0; column < 8; column++) begin
        buffer_read         = 8'(1 << column);
        buffer_read_address = 7'(index);
        @(negedge clk_core);
        buffer_read = '0;
        if (buffer_read_data[column] != sample_word(window, index)[64*column +: 64]) begin
          bad++;
        end
      end
    end
  endtask

  task automatic test_writer();
    int bad;

    // Grant only once alive
    core_cycles(5);
    check(grants_seen == 0, "writer: grant while the partition is in reset");
    win_alive = 1'b1;
    core_cycles(4);
    check(grants_seen == 1, $sformatf("writer: %0d grants after alive, expected 1", grants_seen));

    // Stray words before win_first are discarded
    send_word(sample_word(9, 60), 1'b0, 1'b0);
    send_word(sample_word(9, 61), 1'b0, 1'b1);
    core_cycles(3);
    check(writes_seen == 0 && !buffer_held, "writer: words before win_first were kept");

    // A whole window and its trailer
    send_window(1, 128);
    send_trailer(1);
    core_cycles(3);
    check(writes_seen == 128, $sformatf("writer: %0d words written, expected 128", writes_seen));
    check(buffer_held, "writer: buffer not HELD after the trailer");
    check(trailer == {32'(7), 16'(1), 128'(3)}, "writer: trailer wrong");
    read_back(1, bad);
    check(bad == 0, $sformatf("writer: %0d buffer words wrong", bad));

    // A partition reset leaves HELD and TAKEN alone
    win_alive = 1'b0;
    core_cycles(4);
    check(buffer_held, "writer: partition reset changed a HELD buffer");
    buffer_take = 1'b1;
    @(negedge clk_core);
    buffer_take = 1'b0;
    core_cycles(2);
    check(!buffer_held, "writer: take did not leave HELD");
    win_alive = 1'b1;
    send_window(2, 10);
    core_cycles(2);
    check(writes_seen == 128, "writer: words written into a TAKEN buffer");
    check(grants_seen == 1, "writer: grant while TAKEN");

    // Release frees the buffer and grants again
    buffer_release = 1'b1;
    @(negedge clk_core);
    buffer_release = 1'b0;
    core_cycles(3);
    check(grants_seen == 2, $sformatf("writer: %0d grants after release, expected 2", grants_seen));

    // Alive low while filling drops the window and voids the grant
    send_window(3, 40);
    win_alive = 1'b0;
    core_cycles(3);
    send_window(3, 20);
    send_trailer(3);
    core_cycles(2);
    check(!buffer_held, "writer: dropped window became HELD");
    check(grants_seen == 2, "writer: grant while the partition is in reset");
    win_alive = 1'b1;
    core_cycles(3);
    check(grants_seen == 3, "writer: no new grant after the partition came back");
    writes_seen = 0;
    send_window(4, 128);
    send_trailer(4);
    core_cycles(2);
    check(buffer_held && writes_seen == 128, "writer: window after a dropped one not captured");
    read_back(4, bad);
    check(bad == 0, $sformatf("writer: %0d buffer words wrong after a dropped window", bad));

    // Core reset frees a HELD buffer
    rst_n_core = 1'b0;
    core_cycles(2);
    rst_n_core = 1'b1;
    core_cycles(1);
    check(!buffer_held, "writer: core reset left the buffer HELD");
  endtask

  // ---------------------------------------------------------------------------
  // Ring node
  // ---------------------------------------------------------------------------

  logic [15:0]     ring_in = '0;
  logic [15:0]     ring_out;
  logic [3:0][15:0] cfg_data;
  logic [3:0]      cfg_load;
  logic            ring_alive;
  logic [3:0][2:0] stat_event = '0;
  logic [3:0]      ring_port_active = 4'b1111;
  logic            ring_core_active = 1'b1;
  logic            ring_discards = 1'b0;
  logic [15:0]     round_cycles = 16'h4000;
  logic [15:0]     latency_max = 16'h00E1;
  logic [7:0]      mu0;
  logic [2:0]      lambda_shift;

  ring_node #(
    .THRESHOLD_DEFAULT    (THRESHOLD_DEFAULT),
    .MU0_DEFAULT          (8'h20),
    .LAMBDA_SHIFT_DEFAULT (3'd4)
  ) u_ring (
    .clk_ring      (clk_ring),
    .rst_n_ring    (rst_n_ring),
    .clk_core      (clk_core),
    .rst_n_core    (rst_n_core),
    .ring_in       (ring_in),
    .ring_out      (ring_out),
    .cfg_data      (cfg_data),
    .cfg_load      (cfg_load),
    .ring_alive    (ring_alive),
    .stat_event    (stat_event),
    .port_active   (ring_port_active),
    .core_active   (ring_core_active),
    .discard       (ring_discards),
    .round_cycles  (round_cycles),
    .latency_max   (latency_max),
    .mu0           (mu0),
    .lambda_shift  (lambda_shift)
  );

  // Sends a header and its data frame; returns the data frame as it left
  task automatic ring_access(input logic write, input logic [5:0] node, input logic [7:0] address,
                             input logic [15:0] data, output logic [15:0] returned);
    @(negedge clk_ring);
    ring_in = {1'b1, write, node, address};
    @(negedge clk_ring);
    check(ring_out == {1'b1, write, node, address}, "ring: header not passed on");
    ring_in = data;
    @(negedge clk_ring);
    returned = ring_out;
    ring_in = 16'h0000;
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [15:0] value);
    ring_access(1'b0, 6'd0, address, 16'hDEAD, value);
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [15:0] value);
    logic [15:0] returned;
    ring_access(1'b1, 6'd0, address, value, returned);
    check(returned == value, "ring: write data not passed on");
  endtask

  task automatic toggle_event(input int port, input int kind);
    stat_event[port][kind] = ~stat_event[port][kind];
    ring_cycles(4);
  endtask

  task automatic test_ring();
    logic [15:0] value;
    logic [3:0]  load_before;

    // Reset values
    check(ring_out == 16'h0000, "ring: output not zero in reset");
    rst_n_ring = 1'b1;
    ring_cycles(3);
    check(ring_alive, "ring: ring_alive low out of reset");
    ring_read(8'h00, value);
    check(value == 16'hB3A1, $sformatf("ring: identity read %h", value));
    ring_read(8'h06, value);
    check(value == {8'h00, THRESHOLD_DEFAULT}, $sformatf("ring: threshold default read %h", value));
    ring_read(8'h30, value);
    check(value == 16'h0000, "ring: unlisted address not zero");
    ring_access(1'b0, 6'd5, 8'h00, 16'h1234, value);
    check(value == 16'h1234, "ring: frame for another node changed");

    // Threshold write, load toggle one cycle after the data
    load_before = cfg_load;
    ring_write(8'h06, 16'h0035);
    check(cfg_data[2][7:0] == 8'h35, "ring: threshold 2 not written");
    check(cfg_load == load_before, "ring: cfg_load toggled with the data");
    @(negedge clk_ring);
    check(cfg_load == (load_before ^ 4'b0100), "ring: cfg_load 2 did not toggle one cycle later");
    ring_read(8'h06, value);
    check(value == 16'h0035, "ring: threshold 2 read back wrong");
    ring_access(1'b1, 6'd3, 8'h05, 16'h0077, value);
    check(cfg_data[1][7:0] == THRESHOLD_DEFAULT, "ring: write for another node taken");

    // Floor write, the same load toggle, and the floor default
    ring_read(8'h0E, value);
    check(value == 16'h0040, $sformatf("ring: floor default read %h", value));
    load_before = cfg_load;
    ring_write(8'h0D, 16'h0093);
    check(cfg_data[1] == {8'h93, THRESHOLD_DEFAULT}, "ring: floor 1 not written");
    @(negedge clk_ring);
    check(cfg_load == (load_before ^ 4'b0010), "ring: cfg_load 1 did not toggle after a floor write");
    ring_read(8'h0D, value);
    check(value == 16'h0093, "ring: floor 1 read back wrong");

    // Estimator configuration reaches the core domain
    check(mu0 == 8'h20 && lambda_shift == 3'd4, "ring: core configuration not at its default");
    ring_write(8'h08, 16'h0013);
    ring_write(8'h09, 16'h0006);
    ring_cycles(2);
    check(mu0 == 8'h13 && lambda_shift == 3'd6, $sformatf("ring: core configuration %h %h", mu0, lambda_shift));

    // A core reset restores the default and then loads the ring value again
    @(negedge clk_core);
    rst_n_core = 1'b0;
    core_cycles(2);
    check(mu0 == 8'h20, "ring: core configuration not at its default in core reset");
    rst_n_core = 1'b1;
    core_cycles(3);
    check(mu0 == 8'h13 && lambda_shift == 3'd6, "ring: core configuration not reloaded after core reset");

    // Event counting, and no count for a sender in reset
    toggle_event(1, 2);
    toggle_event(1, 2);
    toggle_event(1, 2);
    toggle_event(3, 0);
    ring_port_active[3] = 1'b0;
    toggle_event(3, 0);
    ring_port_active[3] = 1'b1;
    ring_cycles(2);
    ring_read(8'h19, value);
    check(value == 16'd3, $sformatf("ring: late count of port 1 is %0d", value));
    ring_read(8'h13, value);
    check(value == 16'd1, $sformatf("ring: captured count of port 3 is %0d", value));
    ring_read(8'h10, value);
    check(value == 16'd0, "ring: captured count of port 0 moved");

    // No-credit count of port 0 past 0x0FFF
    for (int i = 0; i < 4096; i++) begin
      stat_event[0][1] = ~stat_event[0][1];
      ring_cycles(3);
    end
    ring_cycles(2);
    ring_read(8'h14, value);
    check(value == 16'h1000, $sformatf("ring: no-credit count of port 0 is %h after 4096 events", value));

    // Router discards: five in consecutive core cycles arrive as five toggles
    @(negedge clk_core);
    ring_discards = 1'b1;
    core_cycles(5);
    ring_discards = 1'b0;
    ring_cycles(40);
    ring_read(8'h1C, value);
    check(value == 16'd5, $sformatf("ring: discard count %0d, expected 5", value));

    // Statistics snapshots
    ring_read(8'h20, value);
    check(value == 16'h4000, $sformatf("ring: round length read %h", value));
    ring_read(8'h21, value);
    check(value == 16'h00E1, $sformatf("ring: latency read %h", value));
    latency_max = 16'h0105;
    ring_cycles(6);
    ring_read(8'h21, value);
    check(value == 16'h0105, $sformatf("ring: latency update read %h", value));

    // Ring reset restores defaults and the core follows on ring_alive rising
    rst_n_ring = 1'b0;
    ring_cycles(2);
    check(ring_out == 16'h0000 && !ring_alive, "ring: output or ring_alive not low in reset");
    rst_n_ring = 1'b1;
    ring_cycles(4);
    ring_read(8'h06, value);
    check(value == {8'h00, THRESHOLD_DEFAULT}, "ring: threshold not back at default after ring reset");
    check(mu0 == 8'h20 && lambda_shift == 3'd4, "ring: core configuration not reloaded after ring reset");
    ring_read(8'h19, value);
    check(value == 16'd0, "ring: counter not cleared by ring reset");
  endtask

  // ---------------------------------------------------------------------------
  // Estimate streamer
  // ---------------------------------------------------------------------------

  logic         estimate_write = 1'b0;
  logic [5:0]   estimate_index = '0;
  logic [255:0] estimate_word = '0;
  logic         round_end = 1'b0;
  logic         round_continue;
  logic [255:0] est_data;
  logic         est_valid;
  logic         est_ready = 1'b1;
  int           stall_percent = 0;
  logic [255:0] received [$];

  estimate_streamer u_streamer (
    .clk            (clk_core),
    .rst_n          (rst_n_core),
    .estimate_write (estimate_write),
    .estimate_index (estimate_index),
    .estimate_word  (estimate_word),
    .round_end      (round_end),
    .round_continue (round_continue),
    .est_data       (est_data),
    .est_valid      (est_valid),
    .est_ready      (est_ready)
  );

  always @(posedge clk_core) begin
    if (rst_n_core && est_valid && est_ready) begin
      received.push_back(est_data);
    end
    est_ready <= ($urandom_range(99) >= stall_percent);
  end

  function automatic logic [255:0] estimate_value(input int round, input int index);
    return {8'(round), 240'(index * 3 + 1), 8'(index)};
  endfunction

  // Writes the 64 words of a round in a shuffled order, then ends the round
  task automatic write_round(input int round);
    int order [64];
    for (int index = 0; index < 64; index++) begin
      order[index] = (index * 37) % 64;
    end
    for (int index = 0; index < 64; index++) begin
      estimate_write = 1'b1;
      estimate_index = 6'(order[index]);
      estimate_word  = estimate_value(round, order[index]);
      @(negedge clk_core);
      estimate_write = 1'b0;
      core_cycles(2);
    end
    round_end = 1'b1;
    @(negedge clk_core);
    round_end = 1'b0;
  endtask

  task automatic check_round(input int round);
    check(received.size() == 64, $sformatf("streamer: round %0d sent %0d words", round, received.size()));
    for (int index = 0; index < received.size(); index++) begin
      check(received[index] == estimate_value(round, index), $sformatf("streamer: round %0d word %0d wrong", round, index));
    end
    received.delete();
  endtask

  task automatic test_streamer();
    int start;
    int cycles;

    // Nothing to send before the first round ends
    core_cycles(4);
    check(round_continue && !est_valid, "streamer: not idle after reset");

    // Full rate with est_ready high
    write_round(1);
    check(!round_continue, "streamer: round_continue high while sending");
    start = 1;
    while (!est_valid && start < 200) begin
      start++;
      @(negedge clk_core);
    end
    check(start == 3, $sformatf("streamer: first word valid %0d cycles after the swap cycle", start));
    while (!round_continue && start < 200) begin
      start++;
      @(negedge clk_core);
    end
    check(start == 67, $sformatf("streamer: idle again %0d cycles after the swap cycle", start));
    core_cycles(2);
    check_round(1);

    // Back-pressure, and a round that ends while the last one is still going
    stall_percent = 80;
    write_round(2);
    core_cycles(20);
    write_round(3);
    check(!round_continue, "streamer: round 3 ended with round 2 still going, but round_continue is high");
    cycles = 0;
    while (received.size() < 128 && cycles < 4000) begin
      cycles++;
      @(negedge clk_core);
    end
    core_cycles(4);
    check(received.size() == 128, $sformatf("streamer: rounds 2 and 3 sent %0d words", received.size()));
    for (int index = 0; index < received.size(); index++) begin
      check(received[index] == estimate_value(2 + index / 64, index % 64), $sformatf("streamer: word %0d of rounds 2 and 3 wrong", index));
    end
    received.delete();
    stall_percent = 0;

    // Core reset stops the stream at once
    write_round(4);
    core_cycles(10);
    rst_n_core = 1'b0;
    core_cycles(2);
    check(!est_valid, "streamer: est_valid high in core reset");
    rst_n_core = 1'b1;
    core_cycles(4);
    check(round_continue && !est_valid, "streamer: not idle after core reset");
    received.delete();
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    core_cycles(4);
    rst_n_core = 1'b1;
    $display("router");
    test_router();
    $display("writer");
    test_writer();
    $display("ring");
    test_ring();
    $display("streamer");
    test_streamer();
    core_cycles(10);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d mismatches)", errors);
      $fatal(1, "top unit bench failed");
    end
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL (watchdog)");
    $fatal(1, "top unit bench stopped by its watchdog");
  end

endmodule
