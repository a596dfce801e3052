// Unit bench of slot_tracker: replays a case from frontend_cases.py and compares every cycle
`timescale 1ns/1ps
module slot_tracker_tb;
  import ppmrx_pkg::*;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        enable = 1'b0;
  logic [31:0] slot_width = 32'h0040_0000;
  logic [4:0]  prop_shift = '0;
  logic [4:0]  int_shift = '0;
  logic [3:0]  tag_valid = '0;
  logic [63:0] tag_time = '0;
  logic        slot_valid;
  logic [1:0]  slot_count;
  logic        locked;
  logic        lock_lost;
  logic [2:0]  tags_dropped;

  always #4.855 clk = !clk;

  slot_tracker dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .enable       (enable),
    .slot_width   (slot_width),
    .prop_shift   (prop_shift),
    .int_shift    (int_shift),
    .tag_valid    (tag_valid),
    .tag_time     (tag_time),
    .slot_valid   (slot_valid),
    .slot_count   (slot_count),
    .locked       (locked),
    .lock_lost    (lock_lost),
    .tags_dropped (tags_dropped)
  );

  int errors = 0;
  int slots = 0;

  task automatic mismatch(input int cycle, input string what, input longint got, input longint want);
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
    int prop;
    int integral;
    int fields;
    logic        in_enable;
    logic [3:0]  in_valid;
    logic [63:0] in_time;
    logic [31:0] in_width;
    logic        want_valid;
    logic [1:0]  want_count;
    logic        want_locked;
    logic        want_lost;
    logic [2:0]  want_dropped;
    logic [24:0] want_phase;
    logic        want_overdue;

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
    fields = $fscanf(config_file, "%d %d %d", cycles, prop, integral);
    prop_shift = 5'(prop);
    int_shift = 5'(integral);

    // reset ends on the edge that takes the inputs of cycle 0
    repeat (4) @(negedge clk);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (cycle > 0)
        @(negedge clk);
      rst_n = 1'b1;
      fields = $fscanf(output_file, "%h %h %h %h %h %h %h", want_valid, want_count, want_locked, want_lost,
                       want_dropped, want_phase, want_overdue);
      if (fields != 7) begin
        $display("BENCH FAIL: %s.out ends at cycle %0d", name, cycle);
        $finish;
      end
      if (slot_valid !== want_valid)
        mismatch(cycle, "slot_valid", slot_valid, want_valid);
      if (slot_count !== want_count)
        mismatch(cycle, "slot_count", slot_count, want_count);
      if (locked !== want_locked)
        mismatch(cycle, "locked", locked, want_locked);
      if (lock_lost !== want_lost)
        mismatch(cycle, "lock_lost", lock_lost, want_lost);
      if (tags_dropped !== want_dropped)
        mismatch(cycle, "tags_dropped", tags_dropped, want_dropped);
      if (dut.phase !== want_phase)
        mismatch(cycle, "phase", dut.phase, want_phase);
      if (dut.overdue !== want_overdue)
        mismatch(cycle, "overdue", dut.overdue, want_overdue);
      slots += int'(slot_valid);

      fields = $fscanf(input_file, "%h %h %h %h", in_enable, in_valid, in_time, in_width);
      enable = in_enable;
      tag_valid = in_valid;
      tag_time = in_time;
      slot_width = in_width;
    end

    $display("%s: %0d cycles, %0d slots, %0d mismatches", name, cycles, slots, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
