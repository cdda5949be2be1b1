// Return registers for the tiles' window sums, then the argmin in two stages.
// Each sum is compared with a flag above its top bit that marks an ineligible
// tile, so an eligible tile always beats an ineligible one and the winner's flag
// says whether any tile was eligible. Stage 16 picks the best of each group of
// four tiles and stage 17 the best group, keeping the lower index on ties.

module cpe_argmin #(
  parameter int NUM_TILES = 16
) (
  input  logic                       core_clk,
  input  logic                       core_reset_n,
  input  logic                       scan_en,
  input  logic [15:14]               valid,
  input  logic [NUM_TILES-1:0][15:0] tile_window,
  input  logic [NUM_TILES-1:0]       mask_current,
  input  logic [NUM_TILES-1:0]       mask_earlier,
  output logic [3:0]                 winner,
  output logic                       winner_found
);

  localparam int KEY_BITS = 17;
  localparam logic [KEY_BITS-1:0] NO_TILE = '1;

  logic [NUM_TILES-1:0][15:0]   window;
  logic [15:0][KEY_BITS-1:0]    key;
  wire  [3:0][KEY_BITS-1:0]     group_best_key;
  wire  [3:0][1:0]              group_best_index;
  logic [KEY_BITS+1:0]          final_best;
  logic                         final_clk;
  logic [1:0]                   best_group;
  logic [KEY_BITS-1:0]          best_key;

  (* keep *) logic first_enable;
  (* keep *) logic second_enable;

  // Return registers, stage 15. They are not gated and load on the top's own valid.
  always_ff @(posedge core_clk) begin
    if (valid[14]) begin
      window <= tile_window;
    end
  end

  // Eligibility. For the group in stage 15 mask_current is the mask of its own
  // cycle and mask_earlier that of four cycles before, and between them the mask
  // changes at most once, so a tile enabled in both was enabled throughout.
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      if (k < NUM_TILES) begin
        key[k] = {!(mask_current[k] && mask_earlier[k]), window[k]};
      end else begin
        key[k] = NO_TILE;
      end
    end
  end

  // Gate enables
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      first_enable <= 1'b0;
      second_enable <= 1'b0;
    end else begin
      first_enable <= valid[14];
      second_enable <= valid[15];
    end
  end

  // Best of four keys. All six comparisons run side by side and the winner is
  // the key that beats every lower index and ties or beats every higher one,
  // which halves the depth of a tree of compare and select steps.
  function automatic logic [KEY_BITS+1:0] best_of_four(input logic [4*KEY_BITS-1:0] keys);
    logic [KEY_BITS-1:0] key0;
    logic [KEY_BITS-1:0] key1;
    logic [KEY_BITS-1:0] key2;
    logic [KEY_BITS-1:0] key3;
    logic                beats_10;
    logic                beats_20;
    logic                beats_30;
    logic                beats_21;
    logic                beats_31;
    logic                beats_32;
    logic [3:0]          wins;
    logic [KEY_BITS-1:0] best;
    key0 = keys[0 +: KEY_BITS];
    key1 = keys[KEY_BITS +: KEY_BITS];
    key2 = keys[2 * KEY_BITS +: KEY_BITS];
    key3 = keys[3 * KEY_BITS +: KEY_BITS];
    beats_10 = key1 < key0;
    beats_20 = key2 < key0;
    beats_30 = key3 < key0;
    beats_21 = key2 < key1;
    beats_31 = key3 < key1;
    beats_32 = key3 < key2;
    wins[0] = !beats_10 && !beats_20 && !beats_30;
    wins[1] = beats_10 && !beats_21 && !beats_31;
    wins[2] = beats_20 && beats_21 && !beats_32;
    wins[3] = beats_30 && beats_31 && beats_32;
    best = ({KEY_BITS{wins[0]}} & key0) | ({KEY_BITS{wins[1]}} & key1) | ({KEY_BITS{wins[2]}} & key2) | ({KEY_BITS{wins[3]}} & key3);
    return {wins[3] || wins[2], wins[3] || wins[1], best};
  endfunction

  // Best of each group of four tiles, stage 16
  for (genvar g = 0; g < 4; g++) begin : g_group
    logic                group_clk;
    logic [KEY_BITS+1:0] best;
    logic [KEY_BITS+1:0] best_q;

    assign best = best_of_four({key[4 * g + 3], key[4 * g + 2], key[4 * g + 1], key[4 * g]});

    cpe_clock_gate #(.DRIVE(4)) u_gate (
      .clk         (core_clk),
      .enable      (first_enable),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      best_q <= best;
    end

    assign group_best_key[g] = best_q[KEY_BITS-1:0];
    assign group_best_index[g] = best_q[KEY_BITS+1:KEY_BITS];
  end

  // Best group, stage 17
  assign final_best = best_of_four({group_best_key[3], group_best_key[2], group_best_key[1], group_best_key[0]});
  assign best_group = final_best[KEY_BITS+1:KEY_BITS];
  assign best_key = final_best[KEY_BITS-1:0];

  cpe_clock_gate #(.DRIVE(1)) u_final_gate (
    .clk         (core_clk),
    .enable      (second_enable),
    .test_enable (scan_en),
    .gated_clk   (final_clk)
  );

  always_ff @(posedge final_clk) begin
    winner <= {best_group, group_best_index[best_group]};
    winner_found <= !best_key[KEY_BITS-1];
  end

endmodule
