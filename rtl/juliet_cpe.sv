// juliet-cpe carrier phase estimator, top level.
// The sample path feeds every test-phase tile and a delay line, the window sums
// come back to the argmin and the quadrant unwrap, and the derotator corrects
// each delayed group by its phase. The register block and the configuration
// cross between fab_clk and core_clk only through request and acknowledge pairs.

module juliet_cpe
  import cpe_config_pkg::*;
#(
  // Test-phase tiles, 12 to 16
  parameter int NUM_TILES = 16,
  localparam int SCAN_CHAINS = 2 * NUM_TILES + 3
) (
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   fab_clk,
  input  logic                   fab_rst_n,
  input  logic                   in_valid,
  input  logic [95:0]            in_data,
  output logic                   out_valid,
  output logic [95:0]            out_data,
  output logic [5:0]             out_phase,
  input  logic                   ahb_hsel,
  input  logic [11:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready,
  output logic [31:0]            ahb_hrdata,
  output logic                   ahb_hreadyout,
  output logic                   ahb_hresp,
  input  logic                   scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS-1:0] scan_out
);

  logic                                core_reset_pin_n;
  logic                                core_reset_n;
  logic [18:1]                         valid;
  logic [95:0]                         port_data;
  logic [95:0]                         delayed_data;
  logic [NUM_TILES-1:0][15:0]          tile_window;
  logic [NUM_TILES-1:0][COEF_BITS-1:0] tile_coef;
  logic [NUM_TILES-1:0]                tile_enable;
  logic [PENALTY_BITS-1:0]             tile_penalty;
  logic [NUM_TILES-1:0]                mask_current;
  logic [NUM_TILES-1:0]                mask_earlier;
  logic [NUM_TILES-1:0][COEF_BITS-1:0] derotator_coef;
  logic                                estimator_enable;
  logic [3:0]                          winner;
  logic                                winner_found;
  logic [1:0]                          quadrant;
  logic [5:0]                          phase;
  logic [3:0][COEF_BITS-1:0]           selected_coef;
  logic                                fab_reset_pin_n;
  logic                                fab_ready;
  logic                                both_resets;
  logic [5:0]                          fab_phase;
  logic                                apply_request;
  logic                                apply_acknowledge;
  logic [NUM_TILES-1:0][COEF_BITS-1:0] transfer_coef;
  logic [PENALTY_BITS-1:0]             transfer_penalty;
  logic [NUM_TILES-1:0]                transfer_mask;
  logic                                transfer_estimator_enable;

  // The flow stitches the top's own chains
  assign scan_out[SCAN_CHAINS-1:2*NUM_TILES] = '0;

  cpe_valid_pipeline u_valid_pipeline (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .in_valid         (in_valid),
    .core_reset_pin_n (core_reset_pin_n),
    .core_reset_n     (core_reset_n),
    .valid            (valid),
    .out_valid        (out_valid)
  );

  cpe_sample_path u_sample_path (
    .core_clk     (core_clk),
    .core_reset_n (core_reset_n),
    .scan_en      (scan_en),
    .in_valid     (in_valid),
    .in_data      (in_data),
    .valid        (valid[16:1]),
    .port_data    (port_data),
    .delayed_data (delayed_data)
  );

  // Test-phase tiles
  for (genvar k = 0; k < NUM_TILES; k++) begin : g_tile
    cpe_tile u_tile (
      .core_clk    (core_clk),
      .core_rst_n  (core_reset_pin_n),
      .in_valid    (valid[1]),
      .in_data     (port_data),
      .cfg_cos     (tile_coef[k][6:0]),
      .cfg_sin     (tile_coef[k][13:7]),
      .cfg_penalty (tile_penalty),
      .cfg_enable  (tile_enable[k]),
      .out_wsum    (tile_window[k]),
      .scan_en     (scan_en),
      .scan_in     (scan_in[2 * k +: 2]),
      .scan_out    (scan_out[2 * k +: 2])
    );
  end

  cpe_argmin #(.NUM_TILES(NUM_TILES)) u_argmin (
    .core_clk     (core_clk),
    .core_reset_n (core_reset_n),
    .scan_en      (scan_en),
    .valid        (valid[15:14]),
    .tile_window  (tile_window),
    .mask_current (mask_current),
    .mask_earlier (mask_earlier),
    .winner       (winner),
    .winner_found (winner_found)
  );

  cpe_unwrap #(.NUM_TILES(NUM_TILES)) u_unwrap (
    .core_clk         (core_clk),
    .core_reset_n     (core_reset_n),
    .scan_en          (scan_en),
    .valid            (valid[17:16]),
    .winner           (winner),
    .winner_found     (winner_found),
    .estimator_enable (estimator_enable),
    .derotator_coef   (derotator_coef),
    .quadrant         (quadrant),
    .phase            (phase),
    .selected_coef    (selected_coef)
  );

  cpe_derotator u_derotator (
    .core_clk         (core_clk),
    .core_reset_pin_n (core_reset_pin_n),
    .core_reset_n     (core_reset_n),
    .scan_en          (scan_en),
    .valid            (valid[18:17]),
    .sample           (delayed_data),
    .selected_coef    (selected_coef),
    .quadrant         (quadrant),
    .phase            (phase),
    .out_data         (out_data),
    .out_phase        (out_phase)
  );

  // Configuration
  cpe_config #(.NUM_TILES(NUM_TILES)) u_config (
    .core_clk                  (core_clk),
    .core_reset_pin_n          (core_reset_pin_n),
    .core_reset_n              (core_reset_n),
    .scan_en                   (scan_en),
    .fab_reset_pin_n           (fab_reset_pin_n),
    .apply_request             (apply_request),
    .apply_acknowledge         (apply_acknowledge),
    .transfer_coef             (transfer_coef),
    .transfer_penalty          (transfer_penalty),
    .transfer_mask             (transfer_mask),
    .transfer_estimator_enable (transfer_estimator_enable),
    .tile_coef                 (tile_coef),
    .tile_enable               (tile_enable),
    .tile_penalty              (tile_penalty),
    .mask_current              (mask_current),
    .mask_earlier              (mask_earlier),
    .derotator_coef            (derotator_coef),
    .estimator_enable          (estimator_enable),
    .both_resets               (both_resets)
  );

  cpe_phase_readout u_phase_readout (
    .core_clk    (core_clk),
    .phase       (phase),
    .fab_clk     (fab_clk),
    .fab_reset_n (fab_reset_pin_n),
    .fab_ready   (fab_ready),
    .fab_phase   (fab_phase)
  );

  cpe_reset_notice u_reset_notice (
    .fab_clk     (fab_clk),
    .fab_reset_n (fab_reset_pin_n),
    .core_clk    (core_clk),
    .both_resets (both_resets),
    .fab_ready   (fab_ready)
  );

  // Registers
  cpe_regs #(.NUM_TILES(NUM_TILES)) u_regs (
    .fab_clk                   (fab_clk),
    .fab_rst_n                 (fab_rst_n),
    .scan_en                   (scan_en),
    .ahb_hsel                  (ahb_hsel),
    .ahb_haddr                 (ahb_haddr),
    .ahb_htrans                (ahb_htrans),
    .ahb_hwrite                (ahb_hwrite),
    .ahb_hsize                 (ahb_hsize),
    .ahb_hwdata                (ahb_hwdata),
    .ahb_hready                (ahb_hready),
    .ahb_hrdata                (ahb_hrdata),
    .ahb_hreadyout             (ahb_hreadyout),
    .ahb_hresp                 (ahb_hresp),
    .fab_reset_pin_n           (fab_reset_pin_n),
    .core_reset_n              (core_reset_n),
    .fab_ready                 (fab_ready),
    .phase                     (fab_phase),
    .apply_request             (apply_request),
    .apply_acknowledge         (apply_acknowledge),
    .transfer_coef             (transfer_coef),
    .transfer_penalty          (transfer_penalty),
    .transfer_mask             (transfer_mask),
    .transfer_estimator_enable (transfer_estimator_enable)
  );

endmodule
