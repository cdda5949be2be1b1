// AHB-Lite register block on fab_clk with zero wait states, and the fabric side
// of the apply. Writes update the working registers by byte lane at the end of
// the data phase. An apply waits as a pending flag until no request is up, then
// snapshots the working registers into the transfer register and raises the
// request, which drops once the core's acknowledge is seen.

module cpe_regs
  import cpe_config_pkg::*;
#(
  parameter int NUM_TILES = 16
) (
  input  logic                                fab_clk,
  input  logic                                fab_rst_n,
  input  logic                                scan_en,
  input  logic                                ahb_hsel,
  input  logic [11:0]                         ahb_haddr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]                          ahb_htrans,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                                ahb_hwrite,
  input  logic [2:0]                          ahb_hsize,
  input  logic [31:0]                         ahb_hwdata,
  input  logic                                ahb_hready,
  output logic [31:0]                         ahb_hrdata,
  output logic                                ahb_hreadyout,
  output logic                                ahb_hresp,
  output logic                                fab_reset_pin_n,
  input  logic                                core_reset_n,
  input  logic                                fab_ready,
  input  logic [5:0]                          phase,
  output logic                                apply_request,
  input  logic                                apply_acknowledge,
  output logic [NUM_TILES-1:0][COEF_BITS-1:0] transfer_coef,
  output logic [PENALTY_BITS-1:0]             transfer_penalty,
  output logic [NUM_TILES-1:0]                transfer_mask,
  output logic                                transfer_estimator_enable
);

  localparam logic [9:0] CTRL_WORD = 10'h000;
  localparam logic [9:0] STATUS_WORD = 10'h001;
  localparam logic [9:0] PHASE_WORD = 10'h002;
  localparam logic [9:0] PENALTY0_WORD = 10'h003;
  localparam logic [9:0] PENALTY1_WORD = 10'h004;
  localparam logic [9:0] COEF_WORD = 10'h010;

  // Register selects, decoded in the address phase
  localparam int CTRL = 0;
  localparam int STATUS = 1;
  localparam int PHASE = 2;
  localparam int PENALTY0 = 3;
  localparam int PENALTY1 = 4;
  localparam int COEF = 5;
  localparam int SELECTS = COEF + NUM_TILES;

  localparam logic [NUM_TILES*COEF_BITS-1:0] DEFAULT_COEF = (NUM_TILES * COEF_BITS)'(default_coefficients(NUM_TILES));

  logic                                address_taken;
  logic [3:0]                          address_lanes;
  logic                                data_valid;
  logic                                data_write;
  logic [9:0]                          address_word;
  logic [SELECTS-1:0]                  address_select;
  logic [SELECTS-1:0]                  data_select;
  logic [3:0]                          data_lanes;
  logic [3:0]                          write_lanes;
  logic                                ctrl_write;
  logic                                penalty0_write;
  logic                                penalty1_write;
  logic                                apply_write;
  logic                                estimator_enable;
  logic [NUM_TILES-1:0]                tile_enable;
  logic [PENALTY_BITS-1:0]             penalty;
  wire  [NUM_TILES-1:0][31:0]          coef_read;
  logic [15:0]                         tile_enable_field;
  logic                                pending;
  logic                                acknowledge_seen;
  logic                                start;
  logic                                busy;
  logic                                core_reset_seen_n;
  logic [31:0]                         read_data;
  logic                                config_clk;

  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp = 1'b0;

  // Fabric reset pin register
  always_ff @(posedge fab_clk) begin
    fab_reset_pin_n <= fab_rst_n;
  end

  // Address phase
  assign address_taken = ahb_hsel && ahb_htrans[1] && ahb_hready;

  always_comb begin
    if (ahb_hsize == 3'd0) begin
      address_lanes = 4'b0001 << ahb_haddr[1:0];
    end else if (ahb_hsize == 3'd1) begin
      address_lanes = ahb_haddr[1] ? 4'b1100 : 4'b0011;
    end else begin
      address_lanes = 4'b1111;
    end
  end

  assign address_word = ahb_haddr[11:2];

  always_comb begin
    address_select[CTRL] = address_word == CTRL_WORD;
    address_select[STATUS] = address_word == STATUS_WORD;
    address_select[PHASE] = address_word == PHASE_WORD;
    address_select[PENALTY0] = address_word == PENALTY0_WORD;
    address_select[PENALTY1] = address_word == PENALTY1_WORD;
    for (int k = 0; k < NUM_TILES; k++) begin
      address_select[COEF + k] = address_word == COEF_WORD + 10'(k);
    end
  end

  always_ff @(posedge fab_clk) begin
    if (!fab_reset_pin_n) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= address_taken;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (address_taken) begin
      data_write <= ahb_hwrite;
      data_select <= address_select;
      data_lanes <= address_lanes;
    end
  end

  // Data phase writes
  assign write_lanes = (data_valid && data_write) ? data_lanes : 4'b0000;
  assign ctrl_write = data_select[CTRL];
  assign penalty0_write = data_select[PENALTY0];
  assign penalty1_write = data_select[PENALTY1];
  assign apply_write = ctrl_write && write_lanes[0] && ahb_hwdata[1];

  always_ff @(posedge fab_clk) begin
    if (!fab_reset_pin_n) begin
      estimator_enable <= 1'b1;
      tile_enable <= '1;
      penalty <= DEFAULT_PENALTY;
    end else begin
      if (ctrl_write && write_lanes[0]) begin
        estimator_enable <= ahb_hwdata[0];
      end
      for (int k = 0; k < NUM_TILES; k++) begin
        if (ctrl_write && write_lanes[2 + k / 8]) begin
          tile_enable[k] <= ahb_hwdata[16 + k];
        end
      end
      for (int b = 0; b < 4; b++) begin
        if (penalty0_write && write_lanes[b]) begin
          penalty[8 * b +: 8] <= ahb_hwdata[8 * b +: 8];
        end
      end
      if (penalty1_write && write_lanes[0]) begin
        penalty[39:32] <= ahb_hwdata[7:0];
      end
    end
  end

  // Apply
  cpe_sync u_acknowledge_sync (
    .clk (fab_clk),
    .d   (apply_acknowledge),
    .q   (acknowledge_seen)
  );

  assign start = fab_reset_pin_n && pending && !apply_request && !acknowledge_seen && fab_ready;
  assign busy = pending || apply_request || acknowledge_seen;

  always_ff @(posedge fab_clk) begin
    if (!fab_reset_pin_n) begin
      pending <= 1'b0;
      apply_request <= 1'b0;
    end else begin
      pending <= apply_write || (pending && !start);
      if (start) begin
        apply_request <= 1'b1;
      end else if (acknowledge_seen) begin
        apply_request <= 1'b0;
      end
    end
  end

  // Transfer register. It has no reset and loads only as a request rises, so it
  // is stable whenever the core may sample it.
  cpe_clock_gate #(.DRIVE(4)) u_config_gate (
    .clk         (fab_clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    transfer_mask <= tile_enable;
    transfer_estimator_enable <= estimator_enable;
  end

  for (genvar half = 0; half < 2; half++) begin : g_penalty
    logic        penalty_clk;
    logic [19:0] penalty_half;

    cpe_clock_gate #(.DRIVE(4)) u_gate (
      .clk         (fab_clk),
      .enable      (start),
      .test_enable (scan_en),
      .gated_clk   (penalty_clk)
    );

    always_ff @(posedge penalty_clk) begin
      penalty_half <= penalty[20 * half +: 20];
    end

    assign transfer_penalty[20 * half +: 20] = penalty_half;
  end

  // Coefficient words, working and transfer copies
  for (genvar k = 0; k < NUM_TILES; k++) begin : g_coef
    logic                 coef_write;
    logic [COEF_BITS-1:0] work_word;
    logic                 coef_clk;
    logic [COEF_BITS-1:0] transfer_word;

    assign coef_write = data_select[COEF + k];

    always_ff @(posedge fab_clk) begin
      if (!fab_reset_pin_n) begin
        work_word <= DEFAULT_COEF[COEF_BITS * k +: COEF_BITS];
      end else if (coef_write) begin
        if (write_lanes[0]) begin
          work_word[6:0] <= ahb_hwdata[6:0];
        end
        if (write_lanes[1]) begin
          work_word[13:7] <= ahb_hwdata[14:8];
        end
      end
    end

    assign coef_read[k] = {32{data_select[COEF + k]}} & {17'd0, work_word[13:7], 1'b0, work_word[6:0]};

    cpe_clock_gate #(.DRIVE(3)) u_gate (
      .clk         (fab_clk),
      .enable      (start),
      .test_enable (scan_en),
      .gated_clk   (coef_clk)
    );

    always_ff @(posedge coef_clk) begin
      transfer_word <= work_word;
    end

    assign transfer_coef[k] = transfer_word;
  end

  // Status
  cpe_sync u_core_reset_sync (
    .clk (fab_clk),
    .d   (core_reset_n),
    .q   (core_reset_seen_n)
  );

  // Read data, from the select taken in the address phase
  assign tile_enable_field = 16'(tile_enable);

  always_comb begin
    read_data = 32'd0;
    read_data = read_data | ({32{data_select[CTRL]}} & {tile_enable_field, 15'd0, estimator_enable});
    read_data = read_data | ({32{data_select[STATUS]}} & {30'd0, !core_reset_seen_n, busy});
    read_data = read_data | ({32{data_select[PHASE]}} & {26'd0, phase});
    read_data = read_data | ({32{data_select[PENALTY0]}} & penalty[31:0]);
    read_data = read_data | ({32{data_select[PENALTY1]}} & {24'd0, penalty[39:32]});
    for (int k = 0; k < NUM_TILES; k++) begin
      read_data = read_data | coef_read[k];
    end
  end

  assign ahb_hrdata = (data_valid && !data_write) ? read_data : 32'd0;

endmodule
