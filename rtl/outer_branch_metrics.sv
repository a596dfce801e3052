// Branch metrics of one radix-4 outer step
module outer_branch_metrics
  import ppmrx_pkg::*;
(
  input  logic [LLR_BITS-1:0] llr   [4],
  output logic [7:0]          gamma [16]
);

  // Branch 4 s + 2 y + x leaves state s = (u[2t-1], u[2t-2]) with inputs x = u[2t], y = u[2t+1]
  // and carries code bits c0 = x^u[2t-2], c1 = x^u[2t-1]^u[2t-2], c2 = y^u[2t-1], c3 = y^x^u[2t-1].
  // Its metric is minus the sum of the LLRs of the code bits that are 1.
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

  // pair sums over c0, c1 and over c2, c3
  logic [6:0] low_pair  [4];
  logic [6:0] high_pair [4];
  logic [6:0] wide      [4];

  for (genvar k = 0; k < 4; k++) begin : g_wide
    assign wide[k] = {llr[k][LLR_BITS-1], llr[k]};
  end

  assign low_pair[0] = '0;
  assign low_pair[1] = -wide[0];
  assign low_pair[2] = -wide[1];
  assign low_pair[3] = -(wide[0] + wide[1]);
  assign high_pair[0] = '0;
  assign high_pair[1] = -wide[2];
  assign high_pair[2] = -wide[3];
  assign high_pair[3] = -(wide[2] + wide[3]);

  for (genvar b = 0; b < 16; b++) begin : g_branch
    localparam logic [3:0] CODE = code_of(b);
    assign gamma[b] = {low_pair[CODE[1:0]][6], low_pair[CODE[1:0]]} + {high_pair[CODE[3:2]][6], high_pair[CODE[3:2]]};
  end

endmodule
