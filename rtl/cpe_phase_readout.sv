// Phase readout from the core to the PHASE register, by a four-phase handshake.
// The core's holding register follows p while no request is up and holds from
// the moment it sees one until it has seen it drop, so the fabric always takes a
// whole value. The fabric raises a new request as soon as the last one is over,
// except after a fabric reset, when it waits for the reset notice.

module cpe_phase_readout (
  input  logic       core_clk,
  input  logic [5:0] phase,
  input  logic       fab_clk,
  input  logic       fab_reset_n,
  input  logic       fab_ready,
  output logic [5:0] fab_phase
);

  logic       request;
  logic       request_seen;
  logic       acknowledge;
  logic       acknowledge_seen;
  logic [5:0] held_phase;

  // Core side. It has no reset, because a core reset that forced the
  // acknowledge low would put a second transition into the handshake.
  cpe_sync u_request_sync (
    .clk (core_clk),
    .d   (request),
    .q   (request_seen)
  );

  always_ff @(posedge core_clk) begin
    acknowledge <= request_seen;
  end

  always_ff @(posedge core_clk) begin
    if (!request_seen && !acknowledge) begin
      held_phase <= phase;
    end
  end

  // Fabric side
  cpe_sync u_acknowledge_sync (
    .clk (fab_clk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  always_ff @(posedge fab_clk) begin
    if (!fab_reset_n) begin
      request <= 1'b0;
      fab_phase <= 6'd0;
    end else if (request && acknowledge_seen) begin
      request <= 1'b0;
      fab_phase <= held_phase;
    end else if (!request && !acknowledge_seen && fab_ready) begin
      request <= 1'b1;
    end
  end

endmodule
