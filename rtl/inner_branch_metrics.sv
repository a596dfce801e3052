// Branch metrics of the eight slots whose first accumulated bit a0 equals half
module inner_branch_metrics (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              half,
  input  logic [31:0]       counts,
  input  logic signed [7:0] lane_apriori [8],
  input  logic [3:0]        scale,
  input  logic [5:0]        scale_triple,
  output logic              base_half,
  output logic signed [8:0] base [8],
  output logic signed [8:0] half_max [2]
);

  // lane v = 4 l1 + 2 l2 + l3 picks slot a0 a1 a2 a3 with a1 = a0^l1, a2 = a1^l2, a3 = a2^l3
  function automatic logic [3:0] lane_slot(input int lane);
    logic a1;
    logic a2;
    logic a3;
    a1 = lane[2];
    a2 = a1 ^ lane[1];
    a3 = a2 ^ lane[0];
    return {1'b0, a1, a2, a3};
  endfunction

  // channel metric plus a priori of l1..l3
  logic signed [8:0] base_next [8];

  always_comb begin
    for (int v = 0; v < 8; v++) begin
      logic [3:0] slot;
      logic [1:0] count;
      logic [5:0] channel;
      slot = lane_slot(v) ^ {4{half}};
      count = counts[2*slot +: 2];
      case (count)
        2'd0:    channel = 6'd0;
        2'd1:    channel = {2'b00, scale};
        2'd2:    channel = {1'b0, scale, 1'b0};
        default: channel = scale_triple;
      endcase
      base_next[v] = $signed({3'b000, channel}) + 9'(lane_apriori[v]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base_half <= 1'b0;
      for (int v = 0; v < 8; v++) begin
        base[v] <= '0;
      end
    end else begin
      base_half <= half;
      for (int v = 0; v < 8; v++) begin
        base[v] <= base_next[v];
      end
    end
  end

  // four-way maxima by lane parity, then by end state (parity xor half)
  logic signed [8:0] pair_max [4];
  logic signed [8:0] parity_max [2];

  always_comb begin
    pair_max[0] = (base[0] > base[3]) ? base[0] : base[3];
    pair_max[1] = (base[5] > base[6]) ? base[5] : base[6];
    pair_max[2] = (base[1] > base[2]) ? base[1] : base[2];
    pair_max[3] = (base[4] > base[7]) ? base[4] : base[7];
    parity_max[0] = (pair_max[0] > pair_max[1]) ? pair_max[0] : pair_max[1];
    parity_max[1] = (pair_max[2] > pair_max[3]) ? pair_max[2] : pair_max[3];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_max[0] <= '0;
      half_max[1] <= '0;
    end else begin
      half_max[0] <= base_half ? parity_max[1] : parity_max[0];
      half_max[1] <= base_half ? parity_max[0] : parity_max[1];
    end
  end

endmodule
