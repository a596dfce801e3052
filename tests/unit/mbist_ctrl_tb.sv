// Unit test of mbist_ctrl with the twelve SRAM wrappers
`timescale 1ns/1ps
module mbist_ctrl_tb;
  import ppmrx_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic req_ahb = 1'b0;
  logic req_tap = 1'b0;
  logic decoder_idle = 1'b1;
  logic traffic = 1'b1;
  logic watch = 1'b1;

  mbist_cmd_t    cmd;
  mbist_result_t result [MACROS];
  logic          running;
  logic          done_event;
  logic          accepted_ahb;
  logic          accepted_tap;
  logic [BIST_STATUS_BITS-1:0] status;

  int errors = 0;
  int rule_errors = 0;

  always #4.855 clk = !clk;

  mbist_ctrl dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .req_ahb      (req_ahb),
    .req_tap      (req_tap),
    .decoder_idle (decoder_idle),
    .cmd          (cmd),
    .result       (result),
    .running      (running),
    .done_event   (done_event),
    .accepted_ahb (accepted_ahb),
    .accepted_tap (accepted_tap),
    .status       (status)
  );

  // functional side keeps reading, so that the wrappers must block it
  for (genvar k = 0; k < 4; k++) begin : gen_cb
    logic [63:0] dout;
    sram_1024x64 u_sram (
      .clk(clk), .rst_n(rst_n), .men(traffic), .wen(1'b0), .ren(1'b1), .addr(10'(k)),
      .din('0), .bm('0), .dout(dout), .bist_cmd(cmd), .bist_result(result[k])
    );
    enable_rule_check u_check (
      .clk(clk), .watch(watch), .enable(u_sram.bist_en), .access(u_sram.macro_men || u_sram.bist_men), .errors()
    );
  end

  for (genvar k = 4; k < MACROS; k++) begin : gen_llr
    logic [63:0] dout;
    sram_512x64 u_sram (
      .clk(clk), .rst_n(rst_n), .men(traffic), .wen(1'b0), .ren(1'b1), .addr(9'(k)),
      .din('0), .bm('0), .dout(dout), .bist_cmd(cmd), .bist_result(result[k])
    );
    enable_rule_check u_check (
      .clk(clk), .watch(watch), .enable(u_sram.bist_en), .access(u_sram.macro_men || u_sram.bist_men), .errors()
    );
  end

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  task automatic pulse(input bit ahb, input bit tap);
    @(negedge clk);
    req_ahb = ahb;
    req_tap = tap;
    @(negedge clk);
    req_ahb = 1'b0;
    req_tap = 1'b0;
  endtask

  // returns the number of cycles from the request to done
  task automatic run(output int cycles);
    cycles = 0;
    pulse(1'b1, 1'b0);
    check(accepted_ahb, "AHB request accepted");
    check(status[2] && !status[0] && !status[1], "busy, done and pass cleared at start");
    while (!done_event) begin
      @(negedge clk);
      cycles++;
    end
    check(status[0] && !status[2], "done and not busy at the end");
  endtask

  int cycles;
  int accesses_1024 = 0;
  int accesses_512 = 0;

  // the 512-word macros skip the upper half
  always @(posedge clk) begin
    accesses_1024 += int'(gen_cb[0].u_sram.bist_men);
    accesses_512 += int'(gen_llr[4].u_sram.bist_men);
  end

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    // clean run
    run(cycles);
    $display("run of %0d cycles, status %h", cycles, status[15:0]);
    check(cycles <= 12000, "run within 12,000 cycles");
    check(accesses_1024 == 10 * 1024, "ten accesses per word of a 1024-word macro");
    check(accesses_512 == 10 * 512, "ten accesses per word of a 512-word macro");
    check(status[1], "clean run passes");
    check(status[15:4] == '0, "no fail flags");

    // faults in a 1024-word macro above 511 and in a 512-word macro
    fork
      run(cycles);
      begin
        repeat (1100) @(negedge clk);
        gen_cb[2].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[700][17] = 1'b1;
        gen_llr[11].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[300][63] = 1'b1;
        repeat (3000) @(negedge clk);
        gen_llr[5].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[12][0] = 1'b1;
        gen_llr[5].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[7][0] = 1'b1;
      end
    join
    check(!status[1], "faulty run fails");
    check(status[15:4] == 12'b1000_0010_0100, "fail flags of macros 2, 5 and 11");
    check(status[16 + 10 * 2 +: 10] == 10'd700, "first failing address of macro 2");
    check(status[16 + 10 * 11 +: 10] == 10'd300, "first failing address of macro 11");
    check(status[16 + 10 * 5 +: 10] == 10'd12, "first failing address of macro 5");

    // the next run clears the results
    run(cycles);
    check(status[1] && status[15:4] == '0, "results cleared by the next run");

    // refusals: decoder busy, run going, tie
    decoder_idle = 1'b0;
    pulse(1'b0, 1'b1);
    check(!accepted_tap && !running && status[3], "refused while the decoder is busy");
    decoder_idle = 1'b1;
    pulse(1'b1, 1'b1);
    check(accepted_ahb && !accepted_tap && running, "AHB-Lite wins a tie");
    repeat (50) @(negedge clk);
    pulse(1'b0, 1'b1);
    check(!accepted_tap && running, "refused while running");
    pulse(1'b1, 1'b0);
    check(!accepted_ahb && running, "AHB-Lite refused while running");

    // A reset stops the run without a result. It drops A_BIST_EN at once, which the
    // idle-cycle rule cannot cover.
    repeat (100) @(negedge clk);
    watch = 1'b0;
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    @(negedge clk);
    watch = 1'b1;
    check(!running && status[3:0] == '0, "reset stops the run");
    pulse(1'b0, 1'b1);
    check(accepted_tap && running, "TAP request accepted");
    while (!done_event) @(negedge clk);
    check(status[1:0] == 2'b11, "TAP run passes");

    repeat (10) @(negedge clk);
    rule_errors = gen_cb[0].u_check.errors + gen_cb[1].u_check.errors + gen_cb[2].u_check.errors
                + gen_cb[3].u_check.errors + gen_llr[4].u_check.errors + gen_llr[11].u_check.errors;
    check(rule_errors == 0, "idle cycles around every A_BIST_EN change");
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL, %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("BENCH FAIL, watchdog");
    $finish;
  end

endmodule

// A_MEN and A_BIST_MEN low in the cycle before and the cycle after each change of A_BIST_EN
module enable_rule_check (
  input  logic clk,
  input  logic watch,
  input  logic enable,
  input  logic access,
  output int   errors
);
  logic last_enable = 1'b0;
  logic last_access = 1'b0;
  logic changed = 1'b0;

  initial errors = 0;

  always @(posedge clk) begin
    if (watch && changed && access) begin
      errors = errors + 1;
      $display("FAIL %0t: %m access in the cycle after an A_BIST_EN change", $time);
    end
    changed = enable !== last_enable;
    if (watch && changed && (access || last_access)) begin
      errors = errors + 1;
      $display("FAIL %0t: %m access next to an A_BIST_EN change", $time);
    end
    last_enable = enable;
    last_access = access;
  end
endmodule
