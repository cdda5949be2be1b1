// Lanes of both releases and their shell forms for the lane equivalence check

// Rotated components outside [-63, 64], which the rotators never give, are replaced by 0
module rotator_range (
  input  logic [3:0][7:0] raw,
  output logic [3:0][7:0] rotated
);

  for (genvar c = 0; c < 4; c++) begin : g_component
    assign rotated[c] = ($signed(raw[c]) >= -8'sd63 && $signed(raw[c]) <= 8'sd64) ? raw[c] : 8'd0;
  end

endmodule

// Release 1.0's lane
module release_1_0_lane (
  input  logic            clk,
  input  logic [3:0][7:0] raw,
  input  logic [39:0]     penalty,
  output logic [15:0]     metric
);

  logic [3:0][7:0]   rotated;
  logic [15:0][13:0] score;
  logic [13:0]       lowest;

  rotator_range u_range (.raw(raw), .rotated(rotated));

  cpe_scorer u_scorer (
    .clk          (clk),
    .test_enable  (1'b0),
    .pair_enable  (2'b11),
    .score_enable (2'b11),
    .rotated      (rotated),
    .penalty      (penalty),
    .score        (score)
  );

  cpe_min16 u_min16 (
    .clk            (clk),
    .test_enable    (1'b0),
    .partial_enable (1'b1),
    .final_enable   (1'b1),
    .score          (score),
    .metric         (lowest)
  );

  assign metric = 16'(lowest);

endmodule

// Release 2.0's lane
module release_2_0_lane (
  input  logic            clk,
  input  logic [3:0][7:0] raw,
  input  logic [39:0]     penalty,
  output logic [15:0]     metric
);

  logic [3:0][7:0] rotated;
  logic [13:0]     lowest;

  rotator_range u_range (.raw(raw), .rotated(rotated));

  cpe_metric u_metric (
    .clk              (clk),
    .test_enable      (1'b0),
    .magnitude_enable (1'b1),
    .shell_enable     (1'b1),
    .lowest_enable    (1'b1),
    .metric_enable    (1'b1),
    .rotated          (rotated),
    .penalty          (penalty),
    .metric           (lowest)
  );

  assign metric = 16'(lowest);

endmodule

// Each lane's shell form, read from its own pair sums or stage signals. Only the low
// 14 bits are compared, and the exhaustive run holds every D vector where the full
// value lies in [0, 16383].
//
// Release 1.0's form is proved through the lane's own 16 scores, because the lane adds
// each penalty before its minimum and the form after, and the miter does not decide
// outright. The flags below are each proved on their own, most of them one bit at a
// time, and the miter assumes the last two.
module release_1_0_shell_form #(
  parameter bit ASSUME_LOWEST = 1'b0
) (
  input  logic            clk,
  input  logic [3:0][7:0] raw,
  input  logic [39:0]     penalty,
  output logic [15:0]     metric
);

  logic [15:0]            lane_metric;
  logic [15:0][4:0]       shell;
  logic [4:0][15:0][15:0] member;
  logic [4:0][15:0]       distance;
  logic [4:0][15:0]       score;
  logic [15:0]            lowest;

  // Lemma flags
  (* keep *) logic [15:0] metric_below;
  (* keep *) logic [15:0] metric_equal;
  (* keep *) logic        metric_lowest;
  (* keep *) logic [15:0] score_split;
  (* keep *) logic [79:0] distance_below;
  (* keep *) logic [4:0]  term_below;
  (* keep *) logic [15:0] form_below;
  (* keep *) logic [15:0] form_equal;
  (* keep *) logic        form_lowest;

  release_1_0_lane u_lane (.clk(clk), .raw(raw), .penalty(penalty), .metric(lane_metric));

  release_1_0_shells u_shells (
    .pair_sum   (u_lane.u_scorer.pair_sum),
    .pair_shell (u_lane.u_scorer.pair_shell),
    .penalty    (penalty),
    .shell      (shell),
    .member     (member),
    .distance   (distance),
    .score      (score)
  );

  shell_lowest u_lowest (.score(score), .lowest(lowest));

  assign metric = 16'(lowest[13:0]);

  // Metric and form against each of the lane's scores
  for (genvar j = 0; j < 16; j++) begin : g_candidate
    logic [15:0] candidate;

    assign candidate = 16'(u_lane.score[j]);
    assign metric_below[j] = lane_metric <= candidate;
    assign metric_equal[j] = lane_metric == candidate;
    assign form_below[j] = lowest <= candidate;
    assign form_equal[j] = lowest == candidate;

    // The score is its distance sum plus its own shell's penalty
    always_comb begin
      score_split[j] = 1'b1;
      for (int s = 0; s < 5; s++) begin
        if (shell[j][s] && candidate != member[s][j] + 16'(penalty[8 * s +: 8])) score_split[j] = 1'b0;
      end
    end
  end

  // Shell minima and shell terms
  for (genvar s = 0; s < 5; s++) begin : g_shell
    for (genvar j = 0; j < 16; j++) begin : g_candidate
      assign distance_below[16 * s + j] = distance[s] <= member[s][j];
    end
    assign term_below[s] = lowest <= score[s];
  end

  assign metric_lowest = (&metric_below) && (|metric_equal);
  assign form_lowest = (&form_below) && (|form_equal);

  if (ASSUME_LOWEST) begin : g_assume
    always_comb assume (metric_lowest && form_lowest);
  end

endmodule

module release_2_0_shell_form (
  input  logic            clk,
  input  logic [3:0][7:0] raw,
  input  logic [39:0]     penalty,
  output logic [15:0]     metric
);

  logic [15:0]      lane_metric;
  logic [4:0][15:0] distance;
  logic [4:0][15:0] score;
  logic [15:0]      lowest;

  release_2_0_lane u_lane (.clk(clk), .raw(raw), .penalty(penalty), .metric(lane_metric));

  release_2_0_shells u_shells (
    .inner_sum (u_lane.u_metric.inner_sum),
    .top_sum   (u_lane.u_metric.top_sum),
    .penalty   (penalty),
    .distance  (distance),
    .score     (score)
  );

  shell_lowest u_lowest (.score(score), .lowest(lowest));

  assign metric = 16'(lowest[13:0]);

endmodule
