// Symbol records of the last two windows, in two rotating shift registers.
// A window arrives in descending symbol order and shifts into one bank while the oldest
// window shifts out of the far end to the real backward recursion. In the next window
// the same bank rotates the other way, once round, so that the forward recursion reads it
// in ascending order from the near end, and the records are back in place afterwards.
module inner_window_buffer #(
  parameter int WINDOW = 32,
  parameter int WIDTH = 56
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             cg_test_en,
  input  logic             shift,
  input  logic             filling_bank,
  input  logic [WIDTH-1:0] arrival,
  output logic [WIDTH-1:0] oldest,
  output logic [WIDTH-1:0] ascending
);

  logic [WIDTH-1:0] near_end [2];
  logic [WIDTH-1:0] far_end [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic [WIDTH-1:0] record [WINDOW];
    logic             gated_clk;
    logic             filling;

    // the banks only move while a pass runs
    clock_gate u_gate (
      .clk         (clk),
      .enable      (shift),
      .test_enable (cg_test_en),
      .gated_clk   (gated_clk)
    );

    assign filling = filling_bank == 1'(b);

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        record <= '{default: '0};
      end else if (filling) begin
        record[0] <= arrival;
        for (int p = 1; p < WINDOW; p++) begin
          record[p] <= record[p-1];
        end
      end else begin
        record[WINDOW-1] <= record[0];
        for (int p = 0; p < WINDOW - 1; p++) begin
          record[p] <= record[p+1];
        end
      end
    end

    assign near_end[b] = record[0];
    assign far_end[b] = record[WINDOW-1];
  end

  assign oldest = filling_bank ? far_end[1] : far_end[0];
  assign ascending = filling_bank ? near_end[0] : near_end[1];

endmodule
