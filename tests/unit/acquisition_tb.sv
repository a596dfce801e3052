// Unit bench of acquisition: replays a slot stream from frontend_cases.py and compares every cycle
`timescale 1ns/1ps
module acquisition_tb;
  import ppmrx_pkg::*;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        enable = 1'b0;
  logic        restart = 1'b0;
  logic        locked = 1'b0;
  logic [3:0]  fold_log2 = '0;
  logic [7:0]  marker_threshold = '0;
  logic [3:0]  miss_limit = '0;
  logic [63:0] marker = '0;
  logic        slot_valid = 1'b0;
  logic [1:0]  slot_count = '0;
  logic        word_valid;
  logic [63:0] word_data;
  logic        word_first;
  logic        word_last;
  logic        framed;
  logic        synced;

  always #4.855 clk = !clk;

  acquisition dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .enable           (enable),
    .restart          (restart),
    .locked           (locked),
    .fold_log2        (fold_log2),
    .marker_threshold (marker_threshold),
    .miss_limit       (miss_limit),
    .marker           (marker),
    .slot_valid       (slot_valid),
    .slot_count       (slot_count),
    .word_valid       (word_valid),
    .word_data        (word_data),
    .word_first       (word_first),
    .word_last        (word_last),
    .framed           (framed),
    .synced           (synced)
  );

  int errors = 0;
  int words = 0;
  int codewords = 0;

  task automatic mismatch(input int cycle, input string what, input logic [63:0] got, input logic [63:0] want);
    errors++;
    if (errors <= 10)
      $display("cycle %0d: %s is %0h, model %0h", cycle, what, got, want);
  endtask

  initial begin
    string directory;
    string name;
    int config_file;
    int input_file;
    int output_file;
    int cycles;
    int fold;
    int threshold;
    int limit;
    int fields;
    logic [63:0] pattern;
    logic        in_enable;
    logic        in_restart;
    logic        in_locked;
    logic        in_valid;
    logic [1:0]  in_count;
    logic        want_valid;
    logic [63:0] want_data;
    logic        want_first;
    logic        want_last;
    logic        want_framed;
    logic        want_synced;

    if (!$value$plusargs("dir=%s", directory) || !$value$plusargs("case=%s", name)) begin
      $display("BENCH FAIL: +dir and +case are needed");
      $finish;
    end
    config_file = $fopen({directory, "/", name, ".cfg"}, "r");
    input_file = $fopen({directory, "/", name, ".in"}, "r");
    output_file = $fopen({directory, "/", name, ".out"}, "r");
    if (config_file == 0 || input_file == 0 || output_file == 0) begin
      $display("BENCH FAIL: case %s not found in %s", name, directory);
      $finish;
    end
    fields = $fscanf(config_file, "%d %d %d %d %h", cycles, fold, threshold, limit, pattern);
    fold_log2 = 4'(fold);
    marker_threshold = 8'(threshold);
    miss_limit = 4'(limit);
    marker = pattern;

    // reset ends on the edge that takes the inputs of cycle 0
    repeat (4) @(negedge clk);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (cycle > 0)
        @(negedge clk);
      rst_n = 1'b1;
      fields = $fscanf(output_file, "%h %h %h %h %h %h", want_valid, want_data, want_first, want_last,
                       want_framed, want_synced);
      if (fields != 6) begin
        $display("BENCH FAIL: %s.out ends at cycle %0d", name, cycle);
        $finish;
      end
      if (word_valid !== want_valid)
        mismatch(cycle, "word_valid", 64'(word_valid), 64'(want_valid));
      if (word_data !== want_data)
        mismatch(cycle, "word_data", word_data, want_data);
      if (word_first !== want_first)
        mismatch(cycle, "word_first", 64'(word_first), 64'(want_first));
      if (word_last !== want_last)
        mismatch(cycle, "word_last", 64'(word_last), 64'(want_last));
      if (framed !== want_framed)
        mismatch(cycle, "framed", 64'(framed), 64'(want_framed));
      if (synced !== want_synced)
        mismatch(cycle, "synced", 64'(synced), 64'(want_synced));
      words += int'(word_valid);
      codewords += int'(word_valid && word_last);

      fields = $fscanf(input_file, "%h %h %h %h %h", in_enable, in_restart, in_locked, in_valid, in_count);
      enable = in_enable;
      restart = in_restart;
      locked = in_locked;
      slot_valid = in_valid;
      slot_count = in_count;
    end

    $display("%s: %0d cycles, %0d words, %0d codewords ended, %0d mismatches", name, cycles, words, codewords,
             errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
