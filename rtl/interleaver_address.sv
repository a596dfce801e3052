// Outer step of each of the four bits of inner symbol m, in closed form without a multiplier.
// With j = 4m + k, pi(j) - k is a multiple of 4, and the outer step (pi(j) - k) / 4 equals
// (11 m + 420 ((2 m^2 + k m) mod 9) + c_k) mod 3780 with c_k = 0, 55, 215, 480.
// The symbol order of a pass is not sequential, so we evaluate this rather than step pi.
module interleaver_address
  import ppmrx_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [SYMBOL_INDEX_BITS-1:0] symbol,
  output logic [11:0]                  step [4]
);

  localparam int STEPS = CODE_BITS / 4;
  localparam int WRAPS = 10;

  function automatic int lane_offset(input int lane, input int residue);
    int lane_constant;
    lane_constant = (10 * lane + 210 * lane * lane) / 4;
    return (420 * ((2 * residue * residue + lane * residue) % 9) + lane_constant) % STEPS;
  endfunction

  // 11 m, how often it wraps past 3780, and m mod 9 (64 is 1 mod 9)
  logic [15:0] eleven_next;
  logic [3:0]  wraps_next;
  logic [6:0]  digit_sum;
  logic [3:0]  residue_next;

  always_comb begin
    eleven_next = {1'b0, symbol, 3'b000} + {3'b000, symbol, 1'b0} + {4'b0000, symbol};
    wraps_next = '0;
    for (int q = 1; q <= WRAPS; q++) begin
      if (symbol >= SYMBOL_INDEX_BITS'((STEPS * q + 10) / 11)) begin
        wraps_next = 4'(q);
      end
    end
    digit_sum = {1'b0, symbol[11:6]} + {1'b0, symbol[5:0]};
    residue_next = '0;
    for (int q = 0; q < 15; q++) begin
      if (digit_sum >= 7'(9 * q)) begin
        residue_next = 4'(digit_sum - 7'(9 * q));
      end
    end
  end

  logic [15:0] eleven;
  logic [3:0]  wraps;
  logic [3:0]  residue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eleven <= '0;
      wraps <= '0;
      residue <= '0;
    end else begin
      eleven <= eleven_next;
      wraps <= wraps_next;
      residue <= residue_next;
    end
  end

  // linear part and the table of the quadratic part
  logic [15:0] wrap_amount;
  logic [11:0] offset_next [4];

  always_comb begin
    wrap_amount = '0;
    for (int q = 1; q <= WRAPS; q++) begin
      if (wraps == 4'(q)) begin
        wrap_amount = 16'(STEPS * q);
      end
    end
    for (int k = 0; k < 4; k++) begin
      offset_next[k] = '0;
      for (int r = 0; r < 9; r++) begin
        if (residue == 4'(r)) begin
          offset_next[k] = 12'(lane_offset(k, r));
        end
      end
    end
  end

  logic [11:0] linear;
  logic [11:0] offset [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      linear <= '0;
      offset <= '{default: '0};
    end else begin
      linear <= 12'(eleven - wrap_amount);
      offset <= offset_next;
    end
  end

  // sum modulo 3780
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [12:0] sum;
      sum = {1'b0, linear} + {1'b0, offset[k]};
      step[k] = sum >= 13'(STEPS) ? 12'(sum - 13'(STEPS)) : sum[11:0];
    end
  end

endmodule
