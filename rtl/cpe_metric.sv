// Lowest candidate score of one rotated symbol, computed in shell form.
// Each component's inner level is the nearer of its pair wherever its magnitude m is 7
// or less, and otherwise the outer level costs 392 - 28 m more, so the best candidate
// of shell s takes the outer level of the s largest components above 7. The metric is
// the sum of inner squares plus the lowest over s of P[s] + 392 s - 28 U_s, where U_s
// sums the s largest u, and u is m above 7 and 0 otherwise.

module cpe_metric (
  input  logic            clk,
  input  logic            test_enable,
  input  logic            magnitude_enable,
  input  logic            shell_enable,
  input  logic            lowest_enable,
  input  logic            metric_enable,
  input  logic [3:0][7:0] rotated,
  input  logic [39:0]     penalty,
  output logic [13:0]     metric
);

  logic [2:0]             gated_magnitude_clk;
  logic [2:0]             gated_shell_clk;
  logic                   gated_lowest_clk;
  logic                   gated_metric_clk;
  logic [3:0][11:0]       square;
  logic [3:0][6:0]        outer;
  logic [3:0][6:0]        sorted;
  logic [3:0][11:0]       square_held;
  logic [3:0][6:0]        sorted_held;
  logic [13:0]            inner_sum;
  logic [4:1][8:0]        top_sum;
  logic signed [4:1][13:0] shell_term;
  logic [13:0]            inner_held;
  logic [7:0]             empty_term_held;
  logic signed [4:1][13:0] shell_term_held;
  logic signed [13:0]     lowest_term;
  logic signed [13:0]     lowest_held;
  logic [13:0]            inner_late;

  function automatic logic signed [13:0] lower(input logic signed [13:0] first, input logic signed [13:0] second);
    return (second < first) ? second : first;
  endfunction

  // Stage 5: inner squares and the sorted u
  for (genvar c = 0; c < 4; c++) begin : g_component
    logic signed [7:0] value;
    logic [6:0]        magnitude;
    logic [5:0]        distance;

    assign value = signed'(rotated[c]);
    assign magnitude = value[7] ? 7'(-value) : value[6:0];
    assign distance = (magnitude > 7'd7) ? 6'(magnitude - 7'd7) : 6'(7'd7 - magnitude);
    assign square[c] = 12'(distance) * 12'(distance);

    // A component on its inner level or nearer zero has no outer level to take
    assign outer[c] = (magnitude > 7'd7) ? magnitude : 7'd0;
  end

  // Five compare-exchanges, largest first
  always_comb begin
    logic [6:0] high_01, low_01, high_23, low_23, middle_high, middle_low;
    high_01 = (outer[1] > outer[0]) ? outer[1] : outer[0];
    low_01 = (outer[1] > outer[0]) ? outer[0] : outer[1];
    high_23 = (outer[3] > outer[2]) ? outer[3] : outer[2];
    low_23 = (outer[3] > outer[2]) ? outer[2] : outer[3];
    sorted[0] = (high_23 > high_01) ? high_23 : high_01;
    middle_low = (high_23 > high_01) ? high_01 : high_23;
    middle_high = (low_23 > low_01) ? low_23 : low_01;
    sorted[3] = (low_23 > low_01) ? low_01 : low_23;
    sorted[1] = (middle_low > middle_high) ? middle_low : middle_high;
    sorted[2] = (middle_low > middle_high) ? middle_high : middle_low;
  end

  for (genvar g = 0; g < 3; g++) begin : g_magnitude_gate
    cpe_clock_gate #(.DRIVE(g == 2 ? 5 : 4)) u_magnitude_gate (
      .clk         (clk),
      .enable      (magnitude_enable),
      .test_enable (test_enable),
      .gated_clk   (gated_magnitude_clk[g])
    );
  end

  always_ff @(posedge gated_magnitude_clk[0]) square_held[1:0] <= square[1:0];
  always_ff @(posedge gated_magnitude_clk[1]) square_held[3:2] <= square[3:2];
  always_ff @(posedge gated_magnitude_clk[2]) sorted_held <= sorted;

  // Stage 6: sum of squares and the shell terms
  assign inner_sum = 14'(square_held[0]) + 14'(square_held[1]) + 14'(square_held[2]) + 14'(square_held[3]);
  assign top_sum[1] = 9'(sorted_held[0]);
  assign top_sum[2] = top_sum[1] + 9'(sorted_held[1]);
  assign top_sum[3] = top_sum[2] + 9'(sorted_held[2]);
  assign top_sum[4] = top_sum[3] + 9'(sorted_held[3]);

  for (genvar s = 1; s < 5; s++) begin : g_shell
    assign shell_term[s] = signed'(14'(penalty[8 * s +: 8]) + 14'(392 * s) - 14'(top_sum[s]) * 14'd28);
  end

  for (genvar g = 0; g < 3; g++) begin : g_shell_gate
    cpe_clock_gate #(.DRIVE(g == 0 ? 4 : 5)) u_shell_gate (
      .clk         (clk),
      .enable      (shell_enable),
      .test_enable (test_enable),
      .gated_clk   (gated_shell_clk[g])
    );
  end

  always_ff @(posedge gated_shell_clk[0]) begin
    inner_held <= inner_sum;
    empty_term_held <= penalty[7:0];
  end

  always_ff @(posedge gated_shell_clk[1]) shell_term_held[2:1] <= shell_term[2:1];
  always_ff @(posedge gated_shell_clk[2]) shell_term_held[4:3] <= shell_term[4:3];

  // Stage 7: lowest term
  assign lowest_term = lower(lower(signed'(14'(empty_term_held)), shell_term_held[1]),
                             lower(lower(shell_term_held[2], shell_term_held[3]), shell_term_held[4]));

  cpe_clock_gate #(.DRIVE(5)) u_lowest_gate (
    .clk         (clk),
    .enable      (lowest_enable),
    .test_enable (test_enable),
    .gated_clk   (gated_lowest_clk)
  );

  always_ff @(posedge gated_lowest_clk) begin
    lowest_held <= lowest_term;
    inner_late <= inner_held;
  end

  // Stage 8: metric, which equals a candidate's score and so needs no saturation
  cpe_clock_gate #(.DRIVE(3)) u_metric_gate (
    .clk         (clk),
    .enable      (metric_enable),
    .test_enable (test_enable),
    .gated_clk   (gated_metric_clk)
  );

  always_ff @(posedge gated_metric_clk) metric <= inner_late + unsigned'(lowest_held);

endmodule
