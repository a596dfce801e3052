// The a posteriori stage of the outer decoder gives the extrinsic LLRs of four code bits and the
// decisions of two information bits per step. We add the forward, branch and backward metrics of
// all 16 branches, take the largest sum over the branches where a bit is 0 and where it is 1, and
// subtract. The maxima share their first two levels, and the stage is pipelined over four registers.
module outer_llr
  import ppmrx_pkg::*;
(
  input  logic                         clk,
  input  logic                         data_clk,
  input  logic                         rst_n,

  input  logic                         valid,
  input  logic                         final_step,
  input  logic [SYMBOL_INDEX_BITS-1:0] step,
  input  logic [7:0]                   alpha_relative [1:3],
  input  logic [8:0]                   beta           [4],
  input  logic [7:0]                   gamma          [16],
  input  logic [LLR_BITS-1:0]          llr            [4],

  output logic                         out_valid,
  output logic                         out_final,
  output logic [SYMBOL_INDEX_BITS-1:0] out_step,
  output logic [LLR_BITS-1:0]          extrinsic      [4],
  output logic [1:0]                   decision
);

  // code bits {c3, c2, c1, c0} of branch 4 s + 2 y + x, as in outer_branch_metrics
  function automatic logic [3:0] code_of(input int branch);
    logic x;
    logic y;
    logic newer;
    logic older;
    x = branch[0];
    y = branch[1];
    newer = branch[3];
    older = branch[2];
    return {y ^ x ^ newer, y ^ newer, x ^ newer ^ older, x ^ older};
  endfunction

  function automatic logic [9:0] larger(input logic [9:0] a, input logic [9:0] b);
    return (signed'(a) >= signed'(b)) ? a : b;
  endfunction

  // control, on the free-running clock
  logic [3:0] valid_pipe;
  logic [3:0] final_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      final_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[2:0], valid};
      final_pipe <= {final_pipe[2:0], final_step};
    end
  end

  assign out_valid = valid_pipe[3];
  assign out_final = final_pipe[3];

  // step index and channel LLRs travel with the sums
  logic [SYMBOL_INDEX_BITS-1:0] step_pipe [4];
  logic [LLR_BITS-1:0]          llr_pipe  [3][4];

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        step_pipe[s] <= '0;
      end
      for (int s = 0; s < 3; s++) begin
        for (int k = 0; k < 4; k++) begin
          llr_pipe[s][k] <= '0;
        end
      end
    end else begin
      step_pipe[0] <= step;
      for (int s = 1; s < 4; s++) begin
        step_pipe[s] <= step_pipe[s-1];
      end
      for (int k = 0; k < 4; k++) begin
        llr_pipe[0][k] <= llr[k];
        for (int s = 1; s < 3; s++) begin
          llr_pipe[s][k] <= llr_pipe[s-1][k];
        end
      end
    end
  end

  assign out_step = step_pipe[3];

  // stage 1, branch sums from the metrics relative to state 0, by code word {c3, c2, c1, c0}
  logic [8:0] beta_difference [1:3];
  logic [9:0] alpha_wide [4];
  logic [9:0] beta_wide  [4];
  logic [9:0] branch_sum [16];
  logic [9:0] sum_q      [16];

  assign alpha_wide[0] = '0;
  assign beta_wide[0] = '0;
  for (genvar s = 1; s < 4; s++) begin : g_relative
    assign beta_difference[s] = beta[s] - beta[0];
    assign alpha_wide[s] = {{2{alpha_relative[s][7]}}, alpha_relative[s]};
    assign beta_wide[s] = {{2{beta_difference[s][7]}}, beta_difference[s][7:0]};
  end

  for (genvar b = 0; b < 16; b++) begin : g_sum
    assign branch_sum[code_of(b)] = alpha_wide[b >> 2] + beta_wide[b & 3] + {{2{gamma[b][7]}}, gamma[b]};
  end

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 16; c++) begin
        sum_q[c] <= '0;
      end
    end else begin
      for (int c = 0; c < 16; c++) begin
        sum_q[c] <= branch_sum[c];
      end
    end
  end

  // stage 2, two levels of maxima shared by the six bits
  // by_low[c0 + 2 c1 + 4 c2] over c3, by_high[c0 + 2 c2 + 4 c3] over c1
  logic [9:0] by_low  [8];
  logic [9:0] by_high [8];
  logic [9:0] low_max [4];
  logic [9:0] high_max [4];
  logic [9:0] parity_max [4];
  logic [9:0] low_q    [4];
  logic [9:0] high_q   [4];
  logic [9:0] parity_q [4];

  for (genvar k = 0; k < 8; k++) begin : g_level1
    assign by_low[k] = larger(sum_q[k], sum_q[k + 8]);
    assign by_high[k] = larger(sum_q[(k & 1) + 4 * (k >> 1)], sum_q[(k & 1) + 2 + 4 * (k >> 1)]);
  end

  // low_max[c0 + 2 c1] over c2 and c3, high_max[c2 + 2 c3] over c0 and c1
  for (genvar k = 0; k < 4; k++) begin : g_level2
    assign low_max[k] = larger(by_low[k], by_low[k + 4]);
    assign high_max[k] = larger(by_high[2 * k], by_high[2 * k + 1]);
  end

  // y = c0^c1^c2 is 0 for by_low 0, 3, 5, 6
  assign parity_max[0] = larger(by_low[0], by_low[3]);
  assign parity_max[1] = larger(by_low[5], by_low[6]);
  assign parity_max[2] = larger(by_low[1], by_low[2]);
  assign parity_max[3] = larger(by_low[4], by_low[7]);

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        low_q[k] <= '0;
        high_q[k] <= '0;
        parity_q[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        low_q[k] <= low_max[k];
        high_q[k] <= high_max[k];
        parity_q[k] <= parity_max[k];
      end
    end
  end

  // stage 3, a posteriori LLRs of c0, c1, c2, c3, x = c2^c3 and y = c0^c1^c2
  logic [9:0]  zero_max [6];
  logic [9:0]  one_max  [6];
  logic [10:0] posterior   [6];
  logic [10:0] posterior_q [6];

  assign zero_max[0] = larger(low_q[0], low_q[2]);
  assign one_max[0]  = larger(low_q[1], low_q[3]);
  assign zero_max[1] = larger(low_q[0], low_q[1]);
  assign one_max[1]  = larger(low_q[2], low_q[3]);
  assign zero_max[2] = larger(high_q[0], high_q[2]);
  assign one_max[2]  = larger(high_q[1], high_q[3]);
  assign zero_max[3] = larger(high_q[0], high_q[1]);
  assign one_max[3]  = larger(high_q[2], high_q[3]);
  assign zero_max[4] = larger(high_q[0], high_q[3]);
  assign one_max[4]  = larger(high_q[1], high_q[2]);
  assign zero_max[5] = larger(parity_q[0], parity_q[1]);
  assign one_max[5]  = larger(parity_q[2], parity_q[3]);

  for (genvar i = 0; i < 6; i++) begin : g_posterior
    assign posterior[i] = {zero_max[i][9], zero_max[i]} - {one_max[i][9], one_max[i]};
  end

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 6; i++) begin
        posterior_q[i] <= '0;
      end
    end else begin
      for (int i = 0; i < 6; i++) begin
        posterior_q[i] <= posterior[i];
      end
    end
  end

  // stage 4, saturated extrinsic LLRs and decisions
  logic [11:0]         difference [4];
  logic [LLR_BITS-1:0] saturated  [4];

  for (genvar i = 0; i < 4; i++) begin : g_extrinsic
    assign difference[i] = {posterior_q[i][10], posterior_q[i]} - {{(12 - LLR_BITS){llr_pipe[2][i][LLR_BITS-1]}}, llr_pipe[2][i]};
    assign saturated[i] = (signed'(difference[i]) > 12'sd31) ? LLR_BITS'(31)
                        : (signed'(difference[i]) < -12'sd31) ? LLR_BITS'(-31)
                        : difference[i][LLR_BITS-1:0];
  end

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        extrinsic[i] <= '0;
      end
      decision <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        extrinsic[i] <= saturated[i];
      end
      decision <= {posterior_q[4][10], posterior_q[5][10]};
    end
  end

endmodule
