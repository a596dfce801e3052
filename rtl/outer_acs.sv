// One radix-4 add-compare-select step of the outer trellis, forward or backward
module outer_acs #(
  parameter bit BACKWARD = 1'b0
) (
  input  logic [8:0] metric [4],
  input  logic [7:0] gamma  [16],
  output logic [8:0] next   [4]
);

  for (genvar state = 0; state < 4; state++) begin : g_state
    logic [8:0] candidate [4];

    // k is the earlier state going forward and the later state going backward
    for (genvar k = 0; k < 4; k++) begin : g_candidate
      localparam int BRANCH = BACKWARD ? 4 * state + k : 4 * k + state;
      assign candidate[k] = metric[k] + {gamma[BRANCH][7], gamma[BRANCH]};
    end

    outer_max4 u_max (
      .value   (candidate),
      .largest (next[state])
    );
  end

endmodule
