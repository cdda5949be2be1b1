// Fabric reset notice for the crossings. A fabric reset withdraws the request
// of each crossing, possibly after the core has seen it. The notice rises with
// the reset and stays up until the core echoes it, and the crossings start
// again only after the echo has dropped too. By then the core has seen every
// withdrawn request low, whatever the two clock periods are.

module cpe_reset_notice (
  input  logic fab_clk,
  input  logic fab_reset_n,
  input  logic core_clk,
  output logic fab_ready
);

  logic notice;
  logic notice_seen;
  logic echo;
  logic echo_seen;

  // Fabric side
  always_ff @(posedge fab_clk) begin
    if (!fab_reset_n) begin
      notice <= 1'b1;
    end else if (echo_seen) begin
      notice <= 1'b0;
    end
  end

  cpe_sync u_echo_sync (
    .clk (fab_clk),
    .d   (echo),
    .q   (echo_seen)
  );

  assign fab_ready = !notice && !echo_seen;

  // Core side
  cpe_sync u_notice_sync (
    .clk (core_clk),
    .d   (notice),
    .q   (notice_seen)
  );

  always_ff @(posedge core_clk) begin
    echo <= notice_seen;
  end

endmodule
