// Two-way add-compare-select on the state 1 minus state 0 metric difference
module inner_acs (
  input  logic signed [9:0] metric,
  input  logic signed [9:0] limit_upper,
  input  logic signed [9:0] limit_lower,
  input  logic signed [9:0] offset_both,
  input  logic signed [9:0] offset_upper,
  input  logic signed [9:0] offset_lower,
  input  logic signed [9:0] offset_none,
  output logic signed [9:0] next_metric
);

  // The constants are differences formed ahead of the loop, so only one add sits in it.
  // The sums wrap in 10 bits, which is harmless because a chosen result is always within +-293.
  logic upper_through;
  logic lower_through;

  assign upper_through = metric > limit_upper;
  assign lower_through = metric > limit_lower;

  always_comb begin
    case ({upper_through, lower_through})
      2'b11:   next_metric = offset_both;
      2'b10:   next_metric = metric + offset_upper;
      2'b01:   next_metric = offset_lower - metric;
      default: next_metric = offset_none;
    endcase
  end

endmodule
