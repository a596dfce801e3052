// Extrinsic LLRs of a symbol's four bits from its half-symbol metrics, alpha and beta
module inner_extrinsic
  import ppmrx_pkg::*;
#(
  parameter int HALVES = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               phase,
  input  logic signed [8:0]  base [HALVES][8],
  input  logic [23:0]        apriori,
  input  logic signed [9:0]  alpha,
  input  logic signed [9:0]  beta,
  output logic [23:0]        extrinsic
);

  localparam int MARGINAL_STAGES = 4;
  localparam int APRIORI_STAGES = MARGINAL_STAGES + 1;

  logic signed [10:0] best [HALVES][3][2];
  logic signed [9:0]  whole [HALVES];
  logic signed [10:0] crossed [HALVES];

  for (genvar h = 0; h < HALVES; h++) begin : g_half
    logic half;

    assign half = (HALVES == 2) ? 1'(h) : phase;

    inner_marginals u_marginals (
      .clk           (clk),
      .rst_n         (rst_n),
      .half          (half),
      .base          (base[h]),
      .alpha         (alpha),
      .beta          (beta),
      .apriori_first ($signed(apriori[5:0])),
      .best          (best[h]),
      .whole         (whole[h]),
      .crossed       (crossed[h])
    );
  end

  // a priori of l1..l3 and the half tag ride along with the marginals
  logic [17:0] apriori_later [APRIORI_STAGES];
  logic        half_tag [MARGINAL_STAGES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apriori_later <= '{default: '0};
      half_tag <= '{default: 1'b0};
    end else begin
      apriori_later[0] <= apriori[23:6];
      for (int s = 1; s < APRIORI_STAGES; s++) begin
        apriori_later[s] <= apriori_later[s-1];
      end
      half_tag[0] <= phase;
      for (int s = 1; s < MARGINAL_STAGES; s++) begin
        half_tag[s] <= half_tag[s-1];
      end
    end
  end

  // with one half per cycle, half 0 waits a cycle
  logic signed [10:0] held_best [3][2];
  logic signed [9:0]  held_whole;
  logic signed [10:0] held_crossed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 3; k++) begin
        held_best[k] <= '{default: '0};
      end
      held_whole <= '0;
      held_crossed <= '0;
    end else if (!half_tag[MARGINAL_STAGES-1]) begin
      held_best <= best[0];
      held_whole <= whole[0];
      held_crossed <= crossed[0];
    end
  end

  logic signed [10:0] low_best [3][2];
  logic signed [9:0]  low_whole;
  logic signed [10:0] low_crossed;

  always_comb begin
    if (HALVES == 2) begin
      low_best = best[0];
      low_whole = whole[0];
      low_crossed = crossed[0];
    end else begin
      low_best = held_best;
      low_whole = held_whole;
      low_crossed = held_crossed;
    end
  end

  // combine the halves
  logic signed [10:0] bit_best_next [3][2];
  logic signed [10:0] bit_best [3][2];
  logic signed [10:0] first_zero;
  logic signed [10:0] first_one;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      for (int b = 0; b < 2; b++) begin
        bit_best_next[k][b] = (low_best[k][b] > best[HALVES-1][k][b]) ? low_best[k][b] : best[HALVES-1][k][b];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 3; k++) begin
        bit_best[k] <= '{default: '0};
      end
      first_zero <= '0;
      first_one <= '0;
    end else begin
      bit_best <= bit_best_next;
      first_zero <= (11'(low_whole) > crossed[HALVES-1]) ? 11'(low_whole) : crossed[HALVES-1];
      first_one <= (11'(whole[HALVES-1]) > low_crossed) ? 11'(whole[HALVES-1]) : low_crossed;
    end
  end

  // a posteriori minus a priori
  logic signed [11:0] raw [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raw <= '{default: '0};
    end else begin
      raw[0] <= 12'(first_zero) - 12'(first_one);
      for (int k = 1; k < 4; k++) begin
        raw[k] <= 12'(bit_best[k-1][0]) - 12'(bit_best[k-1][1])
                - 12'($signed(apriori_later[APRIORI_STAGES-1][6*(k-1) +: 6]));
      end
    end
  end

  // saturate to +-31
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      extrinsic <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (raw[k] > 12'sd31) begin
          extrinsic[6*k +: 6] <= 6'sd31;
        end else if (raw[k] < -12'sd31) begin
          extrinsic[6*k +: 6] <= -6'sd31;
        end else begin
          extrinsic[6*k +: 6] <= raw[k][5:0];
        end
      end
    end
  end

endmodule
