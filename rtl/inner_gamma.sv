// Branch metric pipeline of one recursion: slot counts and a priori LLRs in, ACS constants out
module inner_gamma #(
  parameter int HALVES = 2,
  parameter bit BACKWARD = 1'b0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              phase,
  input  logic [31:0]       counts,
  input  logic [23:0]       apriori,
  input  logic [3:0]        scale,
  input  logic [5:0]        scale_triple,
  output logic signed [8:0] base [HALVES][8],
  output logic signed [9:0] limit_upper,
  output logic signed [9:0] limit_lower,
  output logic signed [9:0] offset_both,
  output logic signed [9:0] offset_upper,
  output logic signed [9:0] offset_lower,
  output logic signed [9:0] offset_none
);

  // a priori sum of l1..l3 for each lane v = 4 l1 + 2 l2 + l3
  logic signed [5:0] apriori_bit [4];
  logic signed [7:0] lane_apriori [8];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      apriori_bit[k] = $signed(apriori[6*k +: 6]);
    end
    for (int v = 0; v < 8; v++) begin
      lane_apriori[v] = (v[2] ? 8'sd0 : 8'(apriori_bit[1]))
                      + (v[1] ? 8'sd0 : 8'(apriori_bit[2]))
                      + (v[0] ? 8'sd0 : 8'(apriori_bit[3]));
    end
  end

  // branch units, eight slots each
  logic              base_half [HALVES];
  logic signed [8:0] half_max [HALVES][2];

  for (genvar h = 0; h < HALVES; h++) begin : g_half
    logic half;

    assign half = (HALVES == 2) ? 1'(h) : phase;

    inner_branch_metrics u_branch (
      .clk          (clk),
      .rst_n        (rst_n),
      .half         (half),
      .counts       (counts),
      .lane_apriori (lane_apriori),
      .scale        (scale),
      .scale_triple (scale_triple),
      .base_half    (base_half[h]),
      .base         (base[h]),
      .half_max     (half_max[h])
    );
  end

  // first bit's LLR follows the branch unit stages
  logic signed [5:0] apriori_first_base;
  logic signed [5:0] apriori_first_max;
  logic              max_half;
  logic signed [8:0] held_max [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apriori_first_base <= '0;
      apriori_first_max <= '0;
      max_half <= 1'b0;
      held_max[0] <= '0;
      held_max[1] <= '0;
    end else begin
      apriori_first_base <= apriori_bit[0];
      apriori_first_max <= apriori_first_base;
      max_half <= base_half[0];
      if (!max_half) begin
        held_max <= half_max[0];
      end
    end
  end

  // state-to-state maxima, with half 0 waiting a cycle in held_max at one half per cycle
  logic signed [8:0] low_max [2];
  logic signed [8:0] high_max [2];
  logic signed [8:0] low_plus [2];
  logic signed [8:0] high_plus [2];
  logic signed [8:0] branch_max [2][2];

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      low_max[t] = (HALVES == 2) ? half_max[0][t] : held_max[t];
      high_max[t] = half_max[HALVES-1][t];
      low_plus[t] = low_max[t] + 9'(apriori_first_max);
      high_plus[t] = high_max[t] + 9'(apriori_first_max);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      branch_max[0] <= '{default: '0};
      branch_max[1] <= '{default: '0};
    end else begin
      for (int t = 0; t < 2; t++) begin
        branch_max[0][t] <= (low_plus[t] > high_max[t]) ? low_plus[t] : high_max[t];
        branch_max[1][t] <= (low_max[t] > high_plus[t]) ? low_max[t] : high_plus[t];
      end
    end
  end

  // ACS constants for next = max(upper_fixed, d + upper_step) - max(lower_fixed, d + lower_step)
  logic signed [9:0] lower_fixed;
  logic signed [9:0] lower_step;
  logic signed [9:0] upper_fixed;
  logic signed [9:0] upper_step;

  always_comb begin
    lower_fixed = 10'(branch_max[0][0]);
    upper_step = 10'(branch_max[1][1]);
    if (BACKWARD) begin
      lower_step = 10'(branch_max[0][1]);
      upper_fixed = 10'(branch_max[1][0]);
    end else begin
      lower_step = 10'(branch_max[1][0]);
      upper_fixed = 10'(branch_max[0][1]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      limit_upper <= '0;
      limit_lower <= '0;
      offset_both <= '0;
      offset_upper <= '0;
      offset_lower <= '0;
      offset_none <= '0;
    end else begin
      limit_upper <= upper_fixed - upper_step;
      limit_lower <= lower_fixed - lower_step;
      offset_both <= upper_step - lower_step;
      offset_upper <= upper_step - lower_fixed;
      offset_lower <= upper_fixed - lower_step;
      offset_none <= upper_fixed - lower_fixed;
    end
  end

endmodule
