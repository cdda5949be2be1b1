// Check of the generated ASAP7 cell models in Icarus and Verilator

`timescale 1ns / 1ps

module asap7_cells_tb;

  int errors = 0;
  bit four_state;

  task automatic expect_bit(input string what, input logic actual, input logic expected);
    if (actual !== expected) begin
      errors++;
      $display("CELLS ERROR at %0t: %s is %b, expected %b", $realtime, what, actual, expected);
    end
  endtask

  // Adder
  logic [2:0] adder_in;
  logic       adder_carry_n;
  logic       adder_sum_n;

  FAx1_ASAP7_75t_R adder (
    .A   (adder_in[0]),
    .B   (adder_in[1]),
    .CI  (adder_in[2]),
    .CON (adder_carry_n),
    .SN  (adder_sum_n)
  );

  // Ties
  logic tie_high;
  logic tie_low;

  TIEHIx1_ASAP7_75t_SL tie_one (.H (tie_high));
  TIELOx1_ASAP7_75t_L  tie_zero (.L (tie_low));

  // Scan flops, one of each flavour
  logic       clk = 1'b0;
  logic       data = 1'b0;
  logic       scan_enable = 1'b0;
  logic       scan_data = 1'b0;
  logic [2:0] flop_qn;

  SDFHx1_ASAP7_75t_L  flop_lvt (.CLK (clk), .D (data), .SE (scan_enable), .SI (scan_data), .QN (flop_qn[0]));
  SDFHx2_ASAP7_75t_R  flop_rvt (.CLK (clk), .D (data), .SE (scan_enable), .SI (scan_data), .QN (flop_qn[1]));
  SDFHx4_ASAP7_75t_SL flop_slvt (.CLK (clk), .D (data), .SE (scan_enable), .SI (scan_data), .QN (flop_qn[2]));

  // Clock gates
  logic       gate_enable = 1'b0;
  logic       gate_test = 1'b0;
  logic [2:0] gated_clk;

  ICGx1_ASAP7_75t_R    gate_rvt (.CLK (clk), .ENA (gate_enable), .SE (gate_test), .GCLK (gated_clk[0]));
  ICGx5_ASAP7_75t_L    gate_lvt (.CLK (clk), .ENA (gate_enable), .SE (gate_test), .GCLK (gated_clk[1]));
  ICGx4DC_ASAP7_75t_SL gate_slvt (.CLK (clk), .ENA (gate_enable), .SE (gate_test), .GCLK (gated_clk[2]));

  int gated_edges[3];

  always @(posedge gated_clk[0]) gated_edges[0]++;
  always @(posedge gated_clk[1]) gated_edges[1]++;
  always @(posedge gated_clk[2]) gated_edges[2]++;

  // Lockup latch
  logic latch_q;

  DLLx1_ASAP7_75t_R lockup (.CLK (clk), .D (data), .Q (latch_q));

  // Chain across a clock tree
  // The stages see the edge at different depths of zero-delay buffers and
  // behind a clock gate, as in a netlist after clock tree synthesis.
  logic       chain_in = 1'b0;
  logic [3:0] chain_qn;
  logic       deep_clk_1;
  logic       deep_clk_2;
  logic       deep_clk;
  logic       chain_gated_clk;

  BUFx2_ASAP7_75t_R    tree_1 (.A (clk), .Y (deep_clk_1));
  BUFx4_ASAP7_75t_SL   tree_2 (.A (deep_clk_1), .Y (deep_clk_2));
  BUFx12f_ASAP7_75t_L  tree_3 (.A (deep_clk_2), .Y (deep_clk));
  ICGx2_ASAP7_75t_L    chain_gate (.CLK (clk), .ENA (1'b0), .SE (scan_enable), .GCLK (chain_gated_clk));

  SDFHx1_ASAP7_75t_R  stage_0 (.CLK (clk), .D (1'b0), .SE (scan_enable), .SI (chain_in), .QN (chain_qn[0]));
  SDFHx1_ASAP7_75t_L  stage_1 (.CLK (deep_clk), .D (1'b0), .SE (scan_enable), .SI (chain_qn[0]), .QN (chain_qn[1]));
  SDFHx3_ASAP7_75t_SL stage_2 (.CLK (chain_gated_clk), .D (1'b0), .SE (scan_enable), .SI (chain_qn[1]), .QN (chain_qn[2]));
  SDFHx1_ASAP7_75t_R  stage_3 (.CLK (clk), .D (1'b0), .SE (scan_enable), .SI (chain_qn[2]), .QN (chain_qn[3]));

  task automatic cycle();
    #1 clk = 1'b1;
    #1 clk = 1'b0;
  endtask

  task automatic capture_and_check(input logic d, input logic se, input logic si, input logic expected_qn);
    data = d;
    scan_enable = se;
    scan_data = si;
    cycle();
    for (int i = 0; i < 3; i++) begin
      expect_bit($sformatf("scan flop %0d QN after D=%b SE=%b SI=%b", i, d, se, si), flop_qn[i], expected_qn);
    end
  endtask

  task automatic count_gated_edges(input logic enable, input logic test, input int expected);
    gate_enable = enable;
    gate_test = test;
    gated_edges = '{0, 0, 0};
    repeat (4) cycle();
    for (int i = 0; i < 3; i++) begin
      if (gated_edges[i] != expected) begin
        errors++;
        $display("CELLS ERROR: clock gate %0d gave %0d edges with ENA=%b SE=%b, expected %0d",
                 i, gated_edges[i], enable, test, expected);
      end
    end
  endtask

  logic probe = 1'bx;
  logic [15:0] chain_pattern = 16'b1011_0010_0111_0001;

  initial begin
    four_state = $isunknown(probe);
    $display("four-state simulation: %0d", four_state);

    for (int i = 0; i < 8; i++) begin
      adder_in = i[2:0];
      #1;
      expect_bit($sformatf("FAx1 CON for %b", adder_in), adder_carry_n,
                 !((adder_in[0] & adder_in[1]) | (adder_in[2] & (adder_in[0] | adder_in[1]))));
      expect_bit($sformatf("FAx1 SN for %b", adder_in), adder_sum_n, !(^adder_in));
    end
    expect_bit("TIEHI", tie_high, 1'b1);
    expect_bit("TIELO", tie_low, 1'b0);
    $display("checked combinational cells");

    capture_and_check(1'b1, 1'b0, 1'b0, 1'b0);
    capture_and_check(1'b0, 1'b0, 1'b1, 1'b1);
    capture_and_check(1'b0, 1'b1, 1'b1, 1'b0);
    capture_and_check(1'b1, 1'b1, 1'b0, 1'b1);
    $display("checked scan flops");

    count_gated_edges(1'b0, 1'b0, 0);
    count_gated_edges(1'b1, 1'b0, 4);
    count_gated_edges(1'b0, 1'b1, 4);
    gate_enable = 1'b0;
    gate_test = 1'b0;
    gated_edges = '{0, 0, 0};
    #1 clk = 1'b1;
    #0.2 gate_enable = 1'b1;
    #0.2 gate_enable = 1'b0;
    #0.6 clk = 1'b0;
    for (int i = 0; i < 3; i++) begin
      if (gated_edges[i] != 0) begin
        errors++;
        $display("CELLS ERROR: clock gate %0d passed an enable pulse inside the high phase", i);
      end
    end
    $display("checked clock gates");

    data = 1'b1;
    #0.5 expect_bit("DLLx1 open while CLK is low", latch_q, 1'b1);
    #0.5 clk = 1'b1;
    #0.2 data = 1'b0;
    #0.2 expect_bit("DLLx1 closed while CLK is high", latch_q, 1'b1);
    #0.6 clk = 1'b0;
    #0.1 expect_bit("DLLx1 open again", latch_q, 1'b0);
    $display("checked lockup latch");

    scan_enable = 1'b1;
    for (int t = 0; t < 16; t++) begin
      chain_in = chain_pattern[t];
      cycle();
      if (t >= 3) begin
        expect_bit($sformatf("chain output at shift %0d", t), chain_qn[3], chain_pattern[t-3]);
      end
    end
    $display("checked chain across the clock tree");

    if (four_state) begin
      capture_and_check(1'bx, 1'b0, 1'b0, 1'bx);
      capture_and_check(1'bx, 1'b1, 1'b1, 1'b0);
      capture_and_check(1'b1, 1'bx, 1'b1, 1'b0);
      capture_and_check(1'b1, 1'bx, 1'b0, 1'bx);

      gate_test = 1'b0;
      gate_enable = 1'bx;
      #1 clk = 1'b1;
      #0.5 expect_bit("ICG GCLK with ENA unknown", gated_clk[0], 1'bx);
      #0.5 clk = 1'b0;
      gate_test = 1'b1;
      #1 clk = 1'b1;
      #0.5 expect_bit("ICG GCLK with ENA unknown and SE high", gated_clk[0], 1'b1);
      #0.5 clk = 1'b0;

      scan_enable = 1'b0;
      data = 1'b0;
      cycle();
      clk = 1'bx;
      #1 expect_bit("SDFH QN after an unknown clock with D equal to its state", flop_qn[0], 1'b1);
      data = 1'b1;
      clk = 1'b0;
      #1 clk = 1'bx;
      #1 expect_bit("SDFH QN after an unknown clock with D against its state", flop_qn[0], 1'bx);
      clk = 1'b0;
      $display("checked unknown values");
    end

    if (errors == 0) begin
      $display("CELLS PASS");
    end else begin
      $display("CELLS FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
