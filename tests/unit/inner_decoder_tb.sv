// Unit test of the inner decoder, interleaver and LLR banks against model/inner_siso.py
`timescale 1ns/1ps
module inner_decoder_tb;

  logic clk = 1'b0;

  always #4.855 clk = !clk;

  // the design at 16 and at 8 branch units, and a window that divides the codeword
  logic finished [3];
  int   errors [3];

  inner_decoder_bench #(.NAME("units16_window32"), .BRANCH_UNITS(16), .WINDOW(32)) u_units16 (
    .clk (clk), .finished (finished[0]), .errors (errors[0]));

  inner_decoder_bench #(.NAME("units8_window32"), .BRANCH_UNITS(8), .WINDOW(32)) u_units8 (
    .clk (clk), .finished (finished[1]), .errors (errors[1]));

  inner_decoder_bench #(.NAME("units16_window30"), .BRANCH_UNITS(16), .WINDOW(30)) u_window30 (
    .clk (clk), .finished (finished[2]), .errors (errors[2]));

  initial begin
    int total;
    fork
      wait (finished[0] && finished[1] && finished[2]);
      begin
        repeat (80000) @(posedge clk);
        $display("inner_decoder_tb: time-out");
      end
    join_any
    total = errors[0] + errors[1] + errors[2];
    if (!(finished[0] && finished[1] && finished[2])) begin
      total++;
    end
    if (total == 0) begin
      $display("BENCH PASS inner_decoder_tb");
    end else begin
      $display("BENCH FAIL inner_decoder_tb, %0d errors", total);
    end
    $finish;
  end

endmodule
