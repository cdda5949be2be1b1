// Quadrant unwrap, stage 18, a loop closed in one cycle. The phase index is kept
// as its quadrant and tile, p = quadrant * N + tile, so a decision takes the
// winner as the new tile and only moves the quadrant when the nearest step
// crosses a tile wrap. Beside it the selected coefficients reload on every valid
// group, for the tile of the p that the group's own decision leaves.

module cpe_unwrap
  import cpe_config_pkg::*;
#(
  parameter int NUM_TILES = 16
) (
  input  logic                                core_clk,
  input  logic                                core_reset_n,
  input  logic                                scan_en,
  input  logic [17:16]                        valid,
  input  logic [3:0]                          winner,
  input  logic                                winner_found,
  input  logic                                estimator_enable,
  input  logic [NUM_TILES-1:0][COEF_BITS-1:0] derotator_coef,
  output logic [1:0]                          quadrant,
  output logic [5:0]                          phase,
  output logic [3:0][COEF_BITS-1:0]           selected_coef
);

  localparam logic signed [5:0] TILE_COUNT = 6'(NUM_TILES);

  logic [3:0]                 tile;
  logic                       tie_held;
  logic [15:0][COEF_BITS-1:0] coef_table;
  logic [4:0]                 difference;
  logic signed [5:0]          twice_difference;
  logic                       wrap_forward;
  logic                       wrap_backward;
  logic                       half_turn;
  logic                       decision;
  logic                       take_winner;
  logic [COEF_BITS-1:0]       select_next;

  (* keep *) logic select_enable;

  // Nearest step from the current tile to the winner. With e = winner - tile in
  // [-(N-1), N-1], the step d = e mod N crosses a tile wrap forward when 2e < -N
  // and backward when 2e > N, and it is an exact half turn when 2e = +N or -N.
  assign difference = {1'b0, winner} - {1'b0, tile};
  assign twice_difference = {difference, 1'b0};
  assign wrap_forward = twice_difference < -TILE_COUNT;
  assign wrap_backward = twice_difference > TILE_COUNT;
  assign half_turn = twice_difference == TILE_COUNT || twice_difference == -TILE_COUNT;

  // An exact half turn holds p once, and the second in a row takes the winner
  // within the current quadrant.
  assign decision = valid[17] && estimator_enable && winner_found;
  assign take_winner = decision && (!half_turn || tie_held);

  // Unwrap state
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      quadrant <= 2'd0;
      tile <= 4'd0;
      tie_held <= 1'b1;
    end else if (decision) begin
      if (take_winner) begin
        tile <= winner;
      end
      if (wrap_forward) begin
        quadrant <= quadrant + 2'd1;
      end else if (wrap_backward) begin
        quadrant <= quadrant - 2'd1;
      end
      tie_held <= half_turn && !tie_held;
    end
  end

  assign phase = 6'(quadrant) * 6'(NUM_TILES) + 6'(tile);

  // Coefficient select
  always_comb begin
    coef_table = '0;
    for (int k = 0; k < NUM_TILES; k++) begin
      coef_table[k] = derotator_coef[k];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      select_enable <= 1'b0;
    end else begin
      select_enable <= valid[16];
    end
  end

  assign select_next = take_winner ? coef_table[winner] : coef_table[tile];

  // One copy for each symbol lane of the derotator, to keep the multiplier fanout low
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic                 select_clk;
    logic [COEF_BITS-1:0] coef_word;

    cpe_clock_gate #(.DRIVE(3)) u_gate (
      .clk         (core_clk),
      .enable      (select_enable),
      .test_enable (scan_en),
      .gated_clk   (select_clk)
    );

    always_ff @(posedge select_clk) begin
      coef_word <= select_next;
    end

    assign selected_coef[lane] = coef_word;
  end

endmodule
