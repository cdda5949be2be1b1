// Core side of the configuration. The working registers load from the fabric's
// transfer register, and delayed copies of them keep every later stage on the
// configuration of its own group. A load at edge L starts a timer and each copy
// loads at its own lag after L. The acknowledge waits until the last copy has
// loaded, so a second load can never land inside a lag. The handshake state
// ignores a core reset alone, so that a reset never sends the fabric a pulse.

module cpe_config
  import cpe_config_pkg::*;
#(
  parameter int NUM_TILES = 16
) (
  input  logic                                core_clk,
  input  logic                                core_reset_pin_n,
  input  logic                                core_reset_n,
  input  logic                                scan_en,
  input  logic                                fab_reset_pin_n,
  input  logic                                apply_request,
  output logic                                apply_acknowledge,
  input  logic [NUM_TILES-1:0][COEF_BITS-1:0] transfer_coef,
  input  logic [PENALTY_BITS-1:0]             transfer_penalty,
  input  logic [NUM_TILES-1:0]                transfer_mask,
  input  logic                                transfer_estimator_enable,
  output logic [NUM_TILES-1:0][COEF_BITS-1:0] tile_coef,
  output logic [NUM_TILES-1:0]                tile_enable,
  output logic [PENALTY_BITS-1:0]             tile_penalty,
  output logic [NUM_TILES-1:0]                mask_current,
  output logic [NUM_TILES-1:0]                mask_earlier,
  output logic [NUM_TILES-1:0][COEF_BITS-1:0] derotator_coef,
  output logic                                estimator_enable,
  output logic                                both_resets
);

  // Lags behind the working registers, in core edges. A group sampled at edge t
  // reads its tile port registers for cos and sin at stage 3 and for the penalty
  // at stage 6, so the penalty lags by 6 - 3. The argmin's first stage loads at
  // edge t + 15 from values of edge t + 14, so the mask copies lag by 14 (cycle t)
  // and 18 (cycle t - 4). Coefficient select and the unwrap load at edge t + 17
  // from values of edge t + 16, so the derotator's coefficients and the estimator
  // enable lag by 16.
  localparam int PENALTY_LAG = 3;
  localparam int MASK_LAG = 14;
  localparam int HISTORY_LAG = 18;
  localparam int COEF_LAG = 16;
  localparam int LAST_COUNT = HISTORY_LAG;

  localparam logic [NUM_TILES*COEF_BITS-1:0] DEFAULT_COEF = (NUM_TILES * COEF_BITS)'(default_coefficients(NUM_TILES));

  logic                                request_seen;
  logic                                fab_reset_seen_n;
  logic                                use_defaults;
  logic                                power_on_next;
  logic                                load;
  logic [4:0]                          timer;
  logic                                taken;
  logic                                stale;
  logic [NUM_TILES-1:0][COEF_BITS-1:0] work_coef;
  logic [PENALTY_BITS-1:0]             work_penalty;
  logic [NUM_TILES-1:0]                work_mask;
  logic                                work_estimator_enable;
  logic                                penalty_copy_enable;
  logic                                mask_copy_enable;
  logic                                history_copy_enable;
  logic                                coef_copy_enable;
  logic                                mask_clk;
  logic                                history_clk;

  // Crossings
  cpe_sync u_request_sync (
    .clk (core_clk),
    .d   (apply_request),
    .q   (request_seen)
  );

  cpe_sync u_fab_reset_sync (
    .clk (core_clk),
    .d   (fab_reset_pin_n),
    .q   (fab_reset_seen_n)
  );

  assign power_on_next = !core_reset_pin_n && !fab_reset_seen_n;
  assign load = core_reset_n && request_seen && !taken && !stale && timer == 5'd0;

  // The clear and the copy enables both take this one sample of the two
  // resets. Sampled apart, a fabric reset that arrives as a core reset ends
  // cleared the working registers but none of the copies.
  always_ff @(posedge core_clk) begin
    use_defaults <= power_on_next;
  end

  // Lag timer. A core reset alone leaves a load in progress to finish, so every
  // copy still lands at its own lag and the tiles and the derotator never
  // disagree after the reset. Only the power-on condition clears it.
  always_ff @(posedge core_clk) begin
    if (use_defaults) begin
      timer <= 5'd0;
    end else if (load) begin
      timer <= 5'd1;
    end else if (timer == 5'(LAST_COUNT)) begin
      timer <= 5'd0;
    end else if (timer != 5'd0) begin
      timer <= timer + 5'd1;
    end
  end

  // Handshake. A request is taken once and stays taken until it is seen low.
  // After the power-on clear the request in the synchronizer may be one that
  // the fabric reset withdrew, so it is stale until seen low. A request that
  // drops while the copies load was cut off by a fabric reset, so it is not
  // acknowledged, and the request after it loads again.
  always_ff @(posedge core_clk) begin
    if (!request_seen || use_defaults) begin
      taken <= 1'b0;
    end else if (load) begin
      taken <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (use_defaults) begin
      stale <= 1'b1;
    end else if (!request_seen) begin
      stale <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    apply_acknowledge <= request_seen && taken && (timer == 5'd0 || timer == 5'(LAST_COUNT));
  end

  // Working configuration
  always_ff @(posedge core_clk) begin
    if (use_defaults) begin
      work_coef <= DEFAULT_COEF;
      work_penalty <= DEFAULT_PENALTY;
      work_mask <= '1;
      work_estimator_enable <= 1'b1;
    end else if (load) begin
      work_coef <= transfer_coef;
      work_penalty <= transfer_penalty;
      work_mask <= transfer_mask;
      work_estimator_enable <= transfer_estimator_enable;
    end
  end

  // Copy enables, one edge ahead. While both resets are asserted every copy
  // loads the defaults at every edge.
  always_ff @(posedge core_clk) begin
    penalty_copy_enable <= power_on_next || timer == 5'(PENALTY_LAG - 1);
    mask_copy_enable <= power_on_next || timer == 5'(MASK_LAG - 1);
    history_copy_enable <= power_on_next || timer == 5'(HISTORY_LAG - 1);
    coef_copy_enable <= power_on_next || timer == 5'(COEF_LAG - 1);
  end

  // Penalty copy
  for (genvar half = 0; half < 2; half++) begin : g_penalty
    logic        penalty_clk;
    logic [19:0] penalty_half;

    cpe_clock_gate #(.DRIVE(4)) u_gate (
      .clk         (core_clk),
      .enable      (penalty_copy_enable),
      .test_enable (scan_en),
      .gated_clk   (penalty_clk)
    );

    always_ff @(posedge penalty_clk) begin
      penalty_half <= use_defaults ? DEFAULT_PENALTY[20 * half +: 20] : work_penalty[20 * half +: 20];
    end

    assign tile_penalty[20 * half +: 20] = penalty_half;
  end

  // Mask copies
  cpe_clock_gate #(.DRIVE(3)) u_mask_gate (
    .clk         (core_clk),
    .enable      (mask_copy_enable),
    .test_enable (scan_en),
    .gated_clk   (mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    mask_current <= use_defaults ? '1 : work_mask;
  end

  cpe_clock_gate #(.DRIVE(3)) u_history_gate (
    .clk         (core_clk),
    .enable      (history_copy_enable),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  always_ff @(posedge history_clk) begin
    mask_earlier <= use_defaults ? '1 : work_mask;
  end

  // Derotator coefficients, with the estimator enable beside word 0
  for (genvar k = 0; k < NUM_TILES; k++) begin : g_coef
    logic                 coef_clk;
    logic [COEF_BITS-1:0] coef_word;

    cpe_clock_gate #(.DRIVE(3)) u_gate (
      .clk         (core_clk),
      .enable      (coef_copy_enable),
      .test_enable (scan_en),
      .gated_clk   (coef_clk)
    );

    always_ff @(posedge coef_clk) begin
      coef_word <= use_defaults ? DEFAULT_COEF[COEF_BITS * k +: COEF_BITS] : work_coef[k];
    end

    assign derotator_coef[k] = coef_word;

    if (k == 0) begin : g_estimator
      always_ff @(posedge coef_clk) begin
        estimator_enable <= use_defaults || work_estimator_enable;
      end
    end
  end

  assign both_resets = use_defaults;
  assign tile_coef = work_coef;
  assign tile_enable = work_mask;

endmodule
