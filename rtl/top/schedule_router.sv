// =============================================================================
// schedule_router.sv : schedule entries to the four partitions
// =============================================================================

module schedule_router (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [63:0]      sched_data,
  input  logic             sched_valid,
  output logic             sched_ready,
  input  logic [3:0]       port_alive,
  input  logic [3:0]       port_active,
  input  logic [3:0]       port_ready,
  output logic [3:0][63:0] port_data,
  output logic [3:0]       port_valid,
  output logic             discard
);

  logic [1:0] target;
  logic       accept;
  logic       accept_drop;
  logic       settled;
  logic       settled_next;
  logic [3:0] load;
  logic [3:0] drop;
  logic [3:0] port_valid_next;

  // ---------------------------------------------------------------------------
  // Holding stage
  // ---------------------------------------------------------------------------

  // The holding stage is kept as one copy above each partition, and at most
  // one copy is valid. An entry for a port that is not alive never enters it.
  assign target      = sched_data[49:48];
  assign accept      = sched_valid & sched_ready;
  assign accept_drop = accept & ~port_alive[target];

  for (genvar port = 0; port < 4; port++) begin : gen_port
    assign load[port]            = accept & (target == port) & port_alive[port];
    assign drop[port]            = port_valid[port] & ~port_ready[port] & ~port_alive[port];
    assign port_valid_next[port] = load[port] | (port_valid[port] & ~port_ready[port] & port_alive[port]);

    always_ff @(posedge clk) begin
      if (load[port]) begin
        port_data[port] <= sched_data;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Ready and discards
  // ---------------------------------------------------------------------------

  // After a core reset the partitions come back one by one. Entries wait until
  // every port is either running again or held in its own reset, because an
  // entry for a port still on its way up would be discarded.
  assign settled_next = settled | (&(port_alive | ~port_active));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid  <= 4'b0000;
      settled     <= 1'b0;
      sched_ready <= 1'b0;
      discard     <= 1'b0;
    end else begin
      port_valid  <= port_valid_next;
      settled     <= settled_next;
      sched_ready <= settled_next & ~(|port_valid_next);
      discard     <= accept_drop | (|drop);
    end
  end

endmodule
