// Bit-wise maxima of the path metrics over the eight slots of one half
module inner_marginals (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               half,
  input  logic signed [8:0]  base [8],
  input  logic signed [9:0]  alpha,
  input  logic signed [9:0]  beta,
  input  logic signed [5:0]  apriori_first,
  output logic signed [10:0] best [3][2],
  output logic signed [9:0]  whole,
  output logic signed [10:0] crossed
);

  // add beta to the lanes that end in state 1
  logic signed [9:0]  path_next [8];
  logic signed [10:0] alpha_wide;
  logic signed [10:0] alpha_plus;
  logic signed [10:0] weight_next;

  always_comb begin
    for (int v = 0; v < 8; v++) begin
      path_next[v] = (v[2] ^ v[1] ^ v[0] ^ half) ? 10'(base[v]) + beta : 10'(base[v]);
    end
    alpha_wide = 11'(alpha);
    alpha_plus = alpha_wide + 11'(apriori_first);
    if (half) begin
      weight_next = (alpha_plus > 11'sd0) ? alpha_plus : 11'sd0;
    end else begin
      weight_next = (alpha_wide > 11'(apriori_first)) ? alpha_wide : 11'(apriori_first);
    end
  end

  logic signed [9:0]  path_q [8];
  logic signed [10:0] weight_1;
  logic signed [9:0]  alpha_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      path_q <= '{default: '0};
      weight_1 <= '0;
      alpha_1 <= '0;
    end else begin
      path_q <= path_next;
      weight_1 <= weight_next;
      alpha_1 <= alpha;
    end
  end

  // pairs over l3 (by l1 l2) and over l1 (by l2 l3)
  logic signed [9:0]  over_last_next [2][2];
  logic signed [9:0]  over_first_next [2][2];
  logic signed [9:0]  over_last [2][2];
  logic signed [9:0]  over_first [2][2];
  logic signed [10:0] weight_2;
  logic signed [9:0]  alpha_2;

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      for (int b = 0; b < 2; b++) begin
        over_last_next[a][b] = (path_q[4*a + 2*b] > path_q[4*a + 2*b + 1]) ? path_q[4*a + 2*b] : path_q[4*a + 2*b + 1];
        over_first_next[a][b] = (path_q[2*a + b] > path_q[4 + 2*a + b]) ? path_q[2*a + b] : path_q[4 + 2*a + b];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int a = 0; a < 2; a++) begin
        over_last[a] <= '{default: '0};
        over_first[a] <= '{default: '0};
      end
      weight_2 <= '0;
      alpha_2 <= '0;
    end else begin
      over_last <= over_last_next;
      over_first <= over_first_next;
      weight_2 <= weight_1;
      alpha_2 <= alpha_1;
    end
  end

  // per-bit maxima and the maximum of the half
  logic signed [9:0]  marginal [3][2];
  logic signed [9:0]  low_pair;
  logic signed [9:0]  high_pair;
  logic signed [9:0]  marginal_q [3][2];
  logic signed [9:0]  whole_q;
  logic signed [10:0] weight_3;
  logic signed [9:0]  alpha_3;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      marginal[0][b] = (over_last[b][0] > over_last[b][1]) ? over_last[b][0] : over_last[b][1];
      marginal[1][b] = (over_last[0][b] > over_last[1][b]) ? over_last[0][b] : over_last[1][b];
      marginal[2][b] = (over_first[0][b] > over_first[1][b]) ? over_first[0][b] : over_first[1][b];
    end
    low_pair = (over_last[0][0] > over_last[0][1]) ? over_last[0][0] : over_last[0][1];
    high_pair = (over_last[1][0] > over_last[1][1]) ? over_last[1][0] : over_last[1][1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 3; k++) begin
        marginal_q[k] <= '{default: '0};
      end
      whole_q <= '0;
      weight_3 <= '0;
      alpha_3 <= '0;
    end else begin
      marginal_q <= marginal;
      whole_q <= (low_pair > high_pair) ? low_pair : high_pair;
      weight_3 <= weight_2;
      alpha_3 <= alpha_2;
    end
  end

  // weight of the half's first bit, and alpha added for the first bit's LLR
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 3; k++) begin
        best[k] <= '{default: '0};
      end
      whole <= '0;
      crossed <= '0;
    end else begin
      for (int k = 0; k < 3; k++) begin
        for (int b = 0; b < 2; b++) begin
          best[k][b] <= 11'(marginal_q[k][b]) + weight_3;
        end
      end
      whole <= whole_q;
      crossed <= 11'(whole_q) + 11'(alpha_3);
    end
  end

endmodule
