// Both lanes side by side on the same rotated components, each with the D vector of
// its shell form read from its own stage 5 registers

module lane_vectors (
  input  logic             clk,
  input  logic [3:0][7:0]  rotated,
  output logic [4:0][15:0] release_1_0_distance,
  output logic [4:0][15:0] release_2_0_distance
);

  logic [15:0][13:0]      score;
  logic [13:0]            metric;
  logic [15:0][4:0]       release_1_0_shell;
  logic [4:0][15:0][15:0] release_1_0_member;
  logic [4:0][15:0]       release_1_0_score;
  logic [4:0][15:0]       release_2_0_score;

  cpe_scorer u_scorer (
    .clk          (clk),
    .test_enable  (1'b0),
    .pair_enable  (2'b11),
    .score_enable (2'b11),
    .rotated      (rotated),
    .penalty      ('0),
    .score        (score)
  );

  cpe_metric u_metric (
    .clk              (clk),
    .test_enable      (1'b0),
    .magnitude_enable (1'b1),
    .shell_enable     (1'b1),
    .lowest_enable    (1'b1),
    .metric_enable    (1'b1),
    .rotated          (rotated),
    .penalty          ('0),
    .metric           (metric)
  );

  release_1_0_shells u_release_1_0 (
    .pair_sum   (u_scorer.pair_sum),
    .pair_shell (u_scorer.pair_shell),
    .penalty    ('0),
    .shell      (release_1_0_shell),
    .member     (release_1_0_member),
    .distance   (release_1_0_distance),
    .score      (release_1_0_score)
  );

  release_2_0_shells u_release_2_0 (
    .inner_sum (u_metric.inner_sum),
    .top_sum   (u_metric.top_sum),
    .penalty   ('0),
    .distance  (release_2_0_distance),
    .score     (release_2_0_score)
  );

endmodule
