// Forward metrics of one window, read back in reverse order by the real backward recursion.
// Each step pops the oldest window's entry at one end and pushes the new window's at the
// other. The direction flips every window, so one window of storage is enough.
module inner_alpha_lifo #(
  parameter int WINDOW = 32,
  parameter int WIDTH = 10
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             cg_test_en,
  input  logic             shift,
  input  logic             toward_low,
  input  logic [WIDTH-1:0] push,
  output logic [WIDTH-1:0] pop
);

  logic [WIDTH-1:0] entry [WINDOW];
  logic             gated_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (shift),
    .test_enable (cg_test_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry <= '{default: '0};
    end else if (toward_low) begin
      entry[WINDOW-1] <= push;
      for (int p = 0; p < WINDOW - 1; p++) begin
        entry[p] <= entry[p+1];
      end
    end else begin
      entry[0] <= push;
      for (int p = 1; p < WINDOW; p++) begin
        entry[p] <= entry[p-1];
      end
    end
  end

  assign pop = toward_low ? entry[0] : entry[WINDOW-1];

endmodule
