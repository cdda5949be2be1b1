// Scan flush of the cpe_tile netlist (SCAN_TILE defined) or the juliet_cpe netlist

`timescale 1ns / 1ps

// scripts/scan_flush.sh sets CHAINS to the width of the netlist's scan_out port.
module scan_flush_tb #(
  parameter int CHAINS = 2
);

  // Shift rate, 100 MHz
  localparam real HALF_PERIOD_NS = 5.0;

  // A length counts only when at least this many bits behind it agree
  localparam int MIN_COMPARED = 512;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

`ifdef SCAN_TILE
  wire [15:0] out_wsum;

  cpe_tile dut (
    .core_clk    (clk),
    .core_rst_n  (1'b1),
    .in_valid    (1'b0),
    .in_data     (96'd0),
    .cfg_cos     (7'd0),
    .cfg_sin     (7'd0),
    .cfg_penalty (40'd0),
    .cfg_enable  (1'b0),
    .out_wsum    (out_wsum),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`else
  wire        out_valid;
  wire [95:0] out_data;
  wire [5:0]  out_phase;
  wire [31:0] ahb_hrdata;
  wire        ahb_hreadyout;
  wire        ahb_hresp;

  // Both clocks come from the one shift clock. No chain mixes them.
  juliet_cpe dut (
    .core_clk      (clk),
    .core_rst_n    (1'b1),
    .fab_clk       (clk),
    .fab_rst_n     (1'b1),
    .in_valid      (1'b0),
    .in_data       (96'd0),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_phase     (out_phase),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`endif

  localparam int MAX_CYCLES = 8192;

  int cycles;
  logic [CHAINS-1:0] sent [MAX_CYCLES];
  logic [CHAINS-1:0] seen [MAX_CYCLES];

  // Pattern
  // Runs of zeros and ones, a walking one in each byte, then random bits.
  function automatic logic pattern_bit(input int chain, input int t);
    if (t < 32) begin
      return 1'b0;
    end
    if (t < 64) begin
      return 1'b1;
    end
    if (t < 192) begin
      return ((t - 64) % 8) == (chain % 8);
    end
    return 1'($urandom);
  endfunction

  // Shift
  // Each cycle the output is sampled, the next input bit is applied, and the
  // clock pulses once. seen[t] is then sent[t - L] after L flops, inverted
  // when L is odd.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 2600;
    end
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "at most %0d cycles", MAX_CYCLES);
    end
    for (int t = 0; t < cycles; t++) begin
      logic [CHAINS-1:0] bits;
      for (int chain = 0; chain < CHAINS; chain++) begin
        bits[chain] = pattern_bit(chain, t);
      end
      sent[t] = bits;
    end
    $display("shifting %0d cycles through %0d chains", cycles, CHAINS);

    for (int t = 0; t < cycles; t++) begin
      seen[t] = scan_out;
      scan_in = sent[t];
      #(HALF_PERIOD_NS) clk = 1'b1;
      #(HALF_PERIOD_NS) clk = 1'b0;
    end

    // Lengths
    // Every delay that reproduces the input over the rest of the run is a
    // candidate. Exactly one must be found.
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int candidates;
      length = 0;
      candidates = 0;
      for (int delay = 1; delay <= cycles - MIN_COMPARED; delay++) begin
        bit agree;
        agree = 1'b1;
        for (int t = delay; t < cycles && agree; t++) begin
          agree = (seen[t][chain] === (sent[t-delay][chain] ^ delay[0]));
        end
        if (agree) begin
          candidates++;
          if (length == 0) begin
            length = delay;
          end
        end
      end
      $display("chain %0d length %0d candidates %0d", chain, length, candidates);
    end
    $display("SCAN_FLUSH_SIM DONE");
    $finish;
  end

endmodule
