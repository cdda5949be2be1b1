// Test-phase tile: scores every group of four symbols at one carrier phase and
// returns the window sum of each valid group twelve cycles after its port register.
// Each symbol lane rotates its two pairs and finds the lowest score of the 16 nearest
// grid points in shell form, and the window adds the lane metrics of nearby groups.
// Datapath stages load only for valid groups of an enabled tile, through clock gates
// driven from a reset valid pipeline that runs on the free clock.

module cpe_tile (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        in_valid,
  input  logic [95:0] in_data,
  input  logic [6:0]  cfg_cos,
  input  logic [6:0]  cfg_sin,
  input  logic [39:0] cfg_penalty,
  input  logic        cfg_enable,
  output logic [15:0] out_wsum,
  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [1:0]  scan_out
);

  logic             reset_n_port;
  logic [95:0]      data_port;
  logic             metric_valid;
  logic [3:0][13:0] metric;

  assign scan_out = 2'b00;

  // Shared port registers
  always_ff @(posedge core_clk) begin
    reset_n_port <= core_rst_n;
    data_port <= in_data;
  end

  // Symbol lanes, each with its own copies of the wide-fanout port registers and of
  // the valid bits that enable its clock gates. Yosys merges equal flops, so synthesis
  // must carry keep onto the flops that drive the kept signals.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    (* keep *) logic [6:0]  cos_port;
    (* keep *) logic [6:0]  sin_port;
    (* keep *) logic [39:0] penalty_port;
    (* keep *) logic        valid_port;
    (* keep *) logic        enable_port;
    (* keep *) logic        enable_recent;
    (* keep *) logic        product_valid;
    (* keep *) logic        rotated_valid;
    (* keep *) logic        magnitude_valid;
    (* keep *) logic        shell_valid;
    (* keep *) logic        lowest_valid;
    logic [2:0]             enable_history;
    logic                   accepted;
    logic [1:0]             gated_product_i_clk;
    logic [1:0]             gated_product_q_clk;
    logic [1:0]             gated_sum_clk;
    logic [3:0][7:0]        rotated;

    // Port registers (the top times cfg_cos and cfg_sin for the products, cfg_penalty for the scores)
    always_ff @(posedge core_clk) begin
      cos_port <= cfg_cos;
      sin_port <= cfg_sin;
      penalty_port <= cfg_penalty;
      valid_port <= reset_n_port & in_valid;
      enable_port <= cfg_enable;
    end

    // Mask history of the four cycles before the port register's
    always_ff @(posedge core_clk) begin
      enable_history <= {enable_history[1:0], enable_port};
      enable_recent <= enable_port | (|enable_history);
    end

    // A group enters only if the tile was enabled in its own cycle or one of the four
    // before it, so groups already inside a tile that is masked still complete.
    assign accepted = valid_port & (enable_port | enable_recent);

    // Valid pipeline
    always_ff @(posedge core_clk) begin
      product_valid <= reset_n_port & accepted;
      rotated_valid <= reset_n_port & product_valid;
      magnitude_valid <= reset_n_port & rotated_valid;
      shell_valid <= reset_n_port & magnitude_valid;
      lowest_valid <= reset_n_port & shell_valid;
    end

    if (lane == 0) begin : g_window_valid
      always_ff @(posedge core_clk) begin
        metric_valid <= reset_n_port & lowest_valid;
      end
    end

    for (genvar pair = 0; pair < 2; pair++) begin : g_pair
      cpe_clock_gate #(.DRIVE(5)) u_product_i_gate (
        .clk         (core_clk),
        .enable      (accepted),
        .test_enable (scan_en),
        .gated_clk   (gated_product_i_clk[pair])
      );

      cpe_clock_gate #(.DRIVE(5)) u_product_q_gate (
        .clk         (core_clk),
        .enable      (accepted),
        .test_enable (scan_en),
        .gated_clk   (gated_product_q_clk[pair])
      );

      cpe_clock_gate #(.DRIVE(3)) u_sum_gate (
        .clk         (core_clk),
        .enable      (product_valid),
        .test_enable (scan_en),
        .gated_clk   (gated_sum_clk[pair])
      );

      cpe_rotator u_rotator (
        .product_i_clk (gated_product_i_clk[pair]),
        .product_q_clk (gated_product_q_clk[pair]),
        .sum_clk       (gated_sum_clk[pair]),
        .in_i          (data_port[24 * lane + 12 * pair +: 6]),
        .in_q          (data_port[24 * lane + 12 * pair + 6 +: 6]),
        .coef_cos      (cos_port),
        .coef_sin      (sin_port),
        .out_i         (rotated[2 * pair]),
        .out_q         (rotated[2 * pair + 1])
      );
    end

    cpe_metric u_metric (
      .clk              (core_clk),
      .test_enable      (scan_en),
      .magnitude_enable (rotated_valid),
      .shell_enable     (magnitude_valid),
      .lowest_enable    (shell_valid),
      .metric_enable    (lowest_valid),
      .rotated          (rotated),
      .penalty          (penalty_port),
      .metric           (metric[lane])
    );
  end

  cpe_window u_window (
    .clk          (core_clk),
    .reset_n      (reset_n_port),
    .test_enable  (scan_en),
    .metric_valid (metric_valid),
    .metric       (metric),
    .window_sum   (out_wsum)
  );

endmodule
