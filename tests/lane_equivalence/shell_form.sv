// Shell form of a lane's lowest score, min over s of D[s] + P[s], where the shell
// distances D come from the lane's own signals. Every value is a signed 16-bit
// number, wide enough that no sum here wraps for any input.

module shell_lowest (
  input  logic [4:0][15:0]   score,
  output logic signed [15:0] lowest
);

  always_comb begin
    lowest = signed'(score[0]);
    for (int s = 1; s < 5; s++) begin
      if (signed'(score[s]) < lowest) lowest = signed'(score[s]);
    end
  end

endmodule

// Release 1.0: the lowest of the 16 distance sums in each shell, the top value where
// a shell has no candidate
module release_1_0_shells (
  input  logic [1:0][3:0][12:0]  pair_sum,
  input  logic [1:0][3:0][2:0]   pair_shell,
  input  logic [39:0]            penalty,
  output logic [15:0][4:0]       shell,
  output logic [4:0][15:0][15:0] member,
  output logic [4:0][15:0]       distance,
  output logic [4:0][15:0]       score
);

  localparam logic [15:0] TOP = 16'd16383;

  function automatic logic [15:0] lowest(input logic [15:0] first, input logic [15:0] second);
    return (second < first) ? second : first;
  endfunction

  // Distance sums and their shells
  for (genvar j = 0; j < 16; j++) begin : g_candidate
    logic [2:0]  x_shell;
    logic [2:0]  y_shell;
    logic [15:0] sum;

    assign x_shell = pair_shell[0][j % 4];
    assign y_shell = pair_shell[1][j / 4];
    assign shell[j][0] = x_shell[0] & y_shell[0];
    assign shell[j][1] = (x_shell[0] & y_shell[1]) | (x_shell[1] & y_shell[0]);
    assign shell[j][2] = (x_shell[0] & y_shell[2]) | (x_shell[1] & y_shell[1]) | (x_shell[2] & y_shell[0]);
    assign shell[j][3] = (x_shell[1] & y_shell[2]) | (x_shell[2] & y_shell[1]);
    assign shell[j][4] = x_shell[2] & y_shell[2];
    assign sum = 16'(pair_sum[0][j % 4]) + 16'(pair_sum[1][j / 4]);

    for (genvar s = 0; s < 5; s++) begin : g_shell
      assign member[s][j] = shell[j][s] ? sum : TOP;
    end
  end

  // Lowest of each shell, by quarters
  for (genvar s = 0; s < 5; s++) begin : g_shell
    logic [3:0][15:0] quarter;

    for (genvar q = 0; q < 4; q++) begin : g_quarter
      assign quarter[q] = lowest(lowest(member[s][4 * q], member[s][4 * q + 1]),
                                 lowest(member[s][4 * q + 2], member[s][4 * q + 3]));
    end

    assign distance[s] = lowest(lowest(quarter[0], quarter[1]), lowest(quarter[2], quarter[3]));
    assign score[s] = distance[s] + 16'(penalty[8 * s +: 8]);
  end

endmodule

// Release 2.0: sum of I plus the offset 392 s - 28 U_s. The penalty goes onto the
// offset before the sum of I is added, in the lane's own order, so that the solver
// can pair the two. Either order gives the same 16-bit value.
module release_2_0_shells (
  input  logic [13:0]      inner_sum,
  input  logic [4:1][8:0]  top_sum,
  input  logic [39:0]      penalty,
  output logic [4:0][15:0] distance,
  output logic [4:0][15:0] score
);

  logic [4:0][15:0] offset;

  assign offset[0] = '0;
  for (genvar s = 1; s < 5; s++) begin : g_offset
    assign offset[s] = 16'(392 * s) - 16'(top_sum[s]) * 16'd28;
  end

  for (genvar s = 0; s < 5; s++) begin : g_shell
    assign distance[s] = 16'(inner_sum) + offset[s];
    assign score[s] = 16'(inner_sum) + (16'(penalty[8 * s +: 8]) + offset[s]);
  end

endmodule
