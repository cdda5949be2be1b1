// Fabric reset notice for the crossings. A fabric reset withdraws the request
// of each crossing, possibly after the core has seen it. The notice rises with
// the reset and stays up until the core echoes it, and the crossings start
// again only after the echo has dropped too. By then the core has seen every
// withdrawn request low, whatever the two clock periods are.

module cpe_reset_notice (
  input  logic fab_clk,
  input  logic fab_reset_n,
  input  logic core_clk,
  input  logic both_resets,
  output logic fab_ready
);

  logic wanted;
  logic notice;
  logic notice_seen;
  logic echo;
  logic echo_seen;
  logic [3:0] both_history;

  // Fabric side. A reset asks for a notice, which rises only once the echo of
  // the last one has dropped: raised while an old echo is still up, it would
  // drop on that echo before the core had seen it. A reset while the notice is
  // up needs no second one, because no request has risen since it rose.
  always_ff @(posedge fab_clk) begin
    if (!fab_reset_n) begin
      wanted <= 1'b1;
    end else if (notice) begin
      wanted <= 1'b0;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (wanted && !echo_seen) begin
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

  assign fab_ready = !wanted && !notice && !echo_seen;

  // Core side
  cpe_sync u_notice_sync (
    .clk (core_clk),
    .d   (notice),
    .q   (notice_seen)
  );

  // Both resets held together for four edges, as at power-on, clear the echo,
  // so that the loop starts from known values. A shorter overlap, such as a
  // fabric reset seen as a core reset ends, leaves it alone: an echo cleared
  // for an edge or two while the notice is up would come back as a pulse.
  always_ff @(posedge core_clk) begin
    both_history <= {both_history[2:0], both_resets};
  end

  always_ff @(posedge core_clk) begin
    if (&both_history) begin
      echo <= 1'b0;
    end else begin
      echo <= notice_seen;
    end
  end

endmodule
