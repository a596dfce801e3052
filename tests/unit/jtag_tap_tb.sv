// Unit test of jtag_tap with mbist_ctrl and test_control
`timescale 1ns/1ps
module jtag_tap_tb;
  import ppmrx_pkg::*;

  logic clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic tdo_en;
  logic test_mode;
  logic scan_en = 1'b0;
  logic core_rst_n;
  logic cg_test_en;

  // tck stops low while tck_running is clear
  bit tck_running = 1'b1;

  always #4.855 clk = !clk;

  always begin
    #25;
    if (tck_running || tck) begin
      tck = !tck;
    end
  end

  logic          req_ahb = 1'b0;
  logic          bist_req_tap;
  logic          accepted_ahb;
  logic          accepted_tap;
  logic          bist_running;
  logic          bist_done;
  logic          decoder_busy = 1'b0;
  logic [BIST_STATUS_BITS-1:0] bist_status;
  mbist_cmd_t    bist_cmd;
  mbist_result_t bist_result [MACROS];
  logic          fail_macro9 = 1'b0;

  test_control u_test (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .core_rst_n (core_rst_n),
    .cg_test_en (cg_test_en)
  );

  jtag_tap dut (
    .tck           (tck),
    .trst_n        (trst_n),
    .jtag_tms      (tms),
    .jtag_tdi      (tdi),
    .jtag_tdo      (tdo),
    .jtag_tdo_en   (tdo_en),
    .test_mode     (test_mode),
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .bist_req      (bist_req_tap),
    .bist_accepted (accepted_tap),
    .bist_status   (bist_status)
  );

  mbist_ctrl u_mbist (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .req_ahb      (req_ahb),
    .req_tap      (bist_req_tap),
    .decoder_idle (!decoder_busy),
    .cmd          (bist_cmd),
    .result       (bist_result),
    .running      (bist_running),
    .done_event   (bist_done),
    .accepted_ahb (accepted_ahb),
    .accepted_tap (accepted_tap),
    .status       (bist_status)
  );

  always_comb begin
    for (int k = 0; k < MACROS; k++) begin
      bist_result[k] = '0;
    end
    bist_result[9].fail = fail_macro9;
    bist_result[9].fail_addr = fail_macro9 ? 10'h13B : '0;
  end

  int errors = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // TDO and its enable change only on the falling edge
  int tdo_edge_errors = 0;

  always @(tdo or tdo_en) begin
    if (trst_n && tck) begin
      tdo_edge_errors++;
    end
  end

  // A reset of the link's core end that the rst_n pin does not drive lasts at least one clk period. A fall
  // of trst_n in test mode once reached it only until test_mode followed, a pulse of no width here.
  realtime core_reset_fell = -1.0;
  int runt_resets = 0;

  always @(dut.core_link_rst_n) begin
    if (dut.core_link_rst_n === 1'b0) begin
      core_reset_fell = rst_n ? $realtime : -1.0;
    end else if (dut.core_link_rst_n === 1'b1 && core_reset_fell >= 0.0 && $realtime - core_reset_fell < 9.71) begin
      runt_resets++;
      $display("FAIL %0t: core end of the TAP link reset for %0.3f ns", $time, $realtime - core_reset_fell);
    end
  end

  // count the core's accepted runs, and note when runs and TAP requests reach it
  int runs = 0;
  int clk_cycles = 0;
  int ahb_accepted_cycle = 0;
  int tap_request_cycle = 0;

  always @(posedge clk) begin
    clk_cycles++;
    if (accepted_tap || accepted_ahb) begin
      runs++;
    end
    if (accepted_ahb) begin
      ahb_accepted_cycle = clk_cycles;
    end
    if (bist_req_tap) begin
      tap_request_cycle = clk_cycles;
    end
  end

  // tester: TMS and TDI change after the falling edge, TDO is read at the rising edge
  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] MBIST = 4'b1000;
  localparam logic [3:0] SCAN_MODE = 4'b1001;
  localparam logic [3:0] BYPASS = 4'b1111;

  logic enable_seen;

  task automatic clock_tms(input logic tms_value, input logic tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
    enable_seen = tdo_en;
    @(negedge tck);
    #1;
  endtask

  task automatic move(input logic tms_value);
    logic unused;
    clock_tms(tms_value, 1'b0, unused);
  endtask

  task automatic reset_tap();
    repeat (5) move(1'b1);
    move(1'b0);
  endtask

  // from Run-Test/Idle to Run-Test/Idle
  task automatic shift_ir(input logic [3:0] value, output logic [3:0] captured);
    move(1'b1);
    move(1'b1);
    move(1'b0);
    move(1'b0);
    for (int k = 0; k < 4; k++) begin
      clock_tms(k == 3, value[k], captured[k]);
      check(enable_seen, "TDO enabled in Shift-IR");
    end
    move(1'b1);
    move(1'b0);
  endtask

  task automatic shift_dr(input int length, input logic [BIST_STATUS_BITS-1:0] value,
                          output logic [BIST_STATUS_BITS-1:0] captured);
    captured = '0;
    move(1'b1);
    move(1'b0);
    move(1'b0);
    for (int k = 0; k < length; k++) begin
      clock_tms(k == length - 1, value[k], captured[k]);
      check(enable_seen, "TDO enabled in Shift-DR");
    end
    move(1'b1);
    move(1'b0);
    check(!tdo_en, "TDO disabled outside the shift states");
  endtask

  // Update-DR straight into Select-DR and Capture-DR
  task automatic start_and_capture(output logic [BIST_STATUS_BITS-1:0] captured);
    logic [BIST_STATUS_BITS-1:0] ignored;
    ignored = '0;
    captured = '0;
    move(1'b1);
    move(1'b0);
    move(1'b0);
    for (int k = 0; k < BIST_STATUS_BITS; k++) begin
      clock_tms(k == BIST_STATUS_BITS - 1, k == 0, ignored[k]);
    end
    move(1'b1);
    move(1'b1);
    move(1'b0);
    move(1'b0);
    for (int k = 0; k < BIST_STATUS_BITS; k++) begin
      clock_tms(k == BIST_STATUS_BITS - 1, 1'b0, captured[k]);
    end
    move(1'b1);
    move(1'b0);
  endtask

  task automatic read_bist(output logic [BIST_STATUS_BITS-1:0] captured);
    shift_dr(BIST_STATUS_BITS, '0, captured);
  endtask

  task automatic start_bist();
    logic [BIST_STATUS_BITS-1:0] ignored;
    shift_dr(BIST_STATUS_BITS, 136'h1, ignored);
  endtask

  task automatic wait_answer(output logic [BIST_STATUS_BITS-1:0] captured);
    forever begin
      read_bist(captured);
      if (captured[0] || captured[3]) begin
        break;
      end
      repeat (100) @(negedge tck);
      #1;
    end
  endtask

  // Requests a run, clocks two cycles in Run-Test/Idle, then stops tck until 12,000 clk
  // cycles after the request, and restarts it for 200 cycles before the capture.
  task automatic start_with_tck_stopped(output logic [BIST_STATUS_BITS-1:0] captured);
    start_bist();
    repeat (2) move(1'b0);
    tck_running = 1'b0;
    repeat (12000) @(posedge clk);
    check(!bist_running, "no run going when tck restarts");
    tck_running = 1'b1;
    repeat (200) move(1'b0);
    read_bist(captured);
  endtask

  logic [BIST_STATUS_BITS-1:0] data;
  logic [3:0] ir;
  logic       bit_out;
  int         runs_before;
  int         refusal_delays [2] = '{0, 2600};
  string      label;

  initial begin
    repeat (3) @(negedge tck);
    rst_n = 1'b1;

    // Case 3: trst_n rises with TMS high, then TMS 0,1,0,0 reaches Shift-DR
    #1;
    tms = 1'b1;
    #10;
    trst_n = 1'b1;
    @(negedge tck);
    #1;
    move(1'b0);
    move(1'b1);
    move(1'b0);
    move(1'b0);
    data = '0;
    for (int k = 0; k < 32; k++) begin
      clock_tms(k == 31, 1'b0, data[k]);
    end
    move(1'b1);
    move(1'b0);
    check(data[31:0] == 32'h10A5_C001, $sformatf("IDCODE right after trst_n, read %h", data[31:0]));

    // instruction capture and IDCODE as the reset instruction after Test-Logic-Reset
    shift_ir(BYPASS, ir);
    check(ir == 4'b0001, "IR captures 0001");
    reset_tap();
    shift_dr(32, '0, data);
    check(data[31:0] == 32'h10A5_C001, "IDCODE after Test-Logic-Reset");

    // BYPASS and an unused code: one stage that captures 0
    shift_ir(BYPASS, ir);
    shift_dr(8, 136'hB5, data);
    check(data[7:0] == 8'h6A, $sformatf("BYPASS delays by one stage, read %h", data[7:0]));
    shift_ir(4'b0101, ir);
    shift_dr(8, 136'hB5, data);
    check(data[7:0] == 8'h6A, "an unused code acts as BYPASS");

    // SCAN_MODE and test mode
    shift_ir(SCAN_MODE, ir);
    check(test_mode, "SCAN_MODE sets test mode");
    scan_en = 1'b1;
    #1;
    check(cg_test_en, "clock-gate test enable follows scan_en in test mode");
    rst_n = 1'b0;
    #1;
    check(!core_rst_n && !dut.core_link_rst_n && !dut.tck_rst_n, "rst_n pin resets the core and both link ends at once in test mode");
    rst_n = 1'b1;
    #1;
    check(core_rst_n && dut.core_link_rst_n && dut.tck_rst_n, "rst_n pin releases them at once in test mode");
    scan_en = 1'b0;
    shift_dr(4, 136'h5, data);
    check(test_mode, "test mode held while SCAN_MODE stays");
    shift_ir(IDCODE, ir);
    check(!test_mode, "another instruction ends test mode");
    shift_ir(SCAN_MODE, ir);
    reset_tap();
    check(!test_mode, "Test-Logic-Reset ends test mode");
    shift_ir(SCAN_MODE, ir);
    trst_n = 1'b0;
    #1;
    check(!test_mode, "trst_n ends test mode");
    scan_en = 1'b1;
    #1;
    check(!cg_test_en, "no clock-gate test enable outside test mode");
    scan_en = 1'b0;
    rst_n = 1'b0;
    #1;
    rst_n = 1'b1;
    #1;
    check(!core_rst_n, "core reset is released through its synchronizer outside test mode");
    repeat (4) @(posedge clk);
    @(negedge tck);
    #1;
    trst_n = 1'b1;
    move(1'b0);

    // MBIST: a first run that passes
    shift_ir(MBIST, ir);
    repeat (20) @(negedge tck);
    #1;
    read_bist(data);
    check(data[3:0] == 4'b0000, "TAP copy starts at done 0 and busy 0");
    start_and_capture(data);
    check(data[3:0] == 4'b0100, $sformatf("capture right after the first start %h", data[3:0]));
    wait_answer(data);
    check(data[3:0] == 4'b0011 && data[15:4] == '0, $sformatf("first run passes %h", data[15:0]));

    // the end of a run is in the copy by the fourth rising edge of tck after it
    start_bist();
    while (!bist_done) @(posedge clk);
    @(negedge tck);
    #1;
    move(1'b0);
    read_bist(data);
    check(data[3:0] == 4'b0011, $sformatf("done at the first capture after the end %h", data[3:0]));

    // Case 1: Capture-DR right after Update-DR never shows the first run's result
    fail_macro9 = 1'b1;
    start_and_capture(data);
    check(data[3:0] == 4'b0100, $sformatf("capture right after the second start %h", data[3:0]));
    for (int k = 0; k < 5; k++) begin
      read_bist(data);
      check(!data[0] && !data[1], "no done or pass of the first run");
    end
    wait_answer(data);
    check(data[3:0] == 4'b0001 && data[15:4] == 12'h200, $sformatf("second run fails on macro 9 %h", data[15:0]));
    check(data[16 + 10 * 9 +: 10] == 10'h13B && data[16 +: 10] == '0, "first failing address of macro 9");
    fail_macro9 = 1'b0;

    // Test-Logic-Reset after a start never starts another run
    runs_before = runs;
    start_bist();
    repeat (40) @(negedge tck);
    #1;
    reset_tap();
    repeat (400) @(negedge tck);
    #1;
    reset_tap();
    check(runs == runs_before + 1, "Test-Logic-Reset starts no run");
    while (bist_running) @(negedge tck);
    #1;
    repeat (40) @(negedge tck);
    #1;
    reset_tap();
    repeat (40) @(negedge tck);
    check(runs == runs_before + 1 && !bist_running, "Test-Logic-Reset after the end starts no run");
    shift_ir(MBIST, ir);
    read_bist(data);
    check(data[3:0] == 4'b0011, $sformatf("TAP copy after Test-Logic-Reset %h", data[3:0]));

    // trst_n alone during a run: the run goes on, the copy restarts at done 0 and busy 0
    runs_before = runs;
    start_bist();
    repeat (40) @(negedge tck);
    trst_n = 1'b0;
    repeat (3) @(negedge tck);
    #1;
    trst_n = 1'b1;
    repeat (10) @(negedge tck);
    #1;
    check(bist_running, "the run goes on through trst_n");
    move(1'b0);
    shift_ir(MBIST, ir);
    read_bist(data);
    check(data[3:0] == 4'b0000, $sformatf("TAP copy after trst_n %h", data[3:0]));
    wait_answer(data);
    check(data[3:0] == 4'b0011, $sformatf("run's result after trst_n %h", data[3:0]));
    check(runs == runs_before + 1, "trst_n starts no run");

    // refused while an AHB-Lite run is going
    @(negedge clk);
    req_ahb = 1'b1;
    @(negedge clk);
    req_ahb = 1'b0;
    @(negedge tck);
    #1;
    start_and_capture(data);
    check(data[3:0] == 4'b0100, "busy at once after a start");
    wait_answer(data);
    check(data[3:0] == 4'b1000, $sformatf("refused while the AHB-Lite run is going %h", data[3:0]));
    wait_answer(data);
    while (!data[0]) begin
      repeat (100) @(negedge tck);
      #1;
      read_bist(data);
    end
    check(data[3:0] == 4'b1011, $sformatf("AHB-Lite run's result in the TAP copy %h", data[3:0]));

    // refused while the decoder is busy
    decoder_busy = 1'b1;
    start_and_capture(data);
    wait_answer(data);
    check(data[3:0] == 4'b1000, $sformatf("refused while the decoder is busy %h", data[3:0]));
    decoder_busy = 1'b0;

    // rst_n alone during a TAP run: stopped, copy at done 0 and busy 0, no restart
    runs_before = runs;
    start_bist();
    repeat (40) @(negedge tck);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (60) @(negedge tck);
    #1;
    read_bist(data);
    check(data[3:0] == 4'b0000 && !bist_running, $sformatf("TAP copy after rst_n %h", data[3:0]));
    check(runs == runs_before + 1, "rst_n starts no run");
    start_bist();
    wait_answer(data);
    check(data[3:0] == 4'b0011, "a start after rst_n runs and passes");

    // a start still in flight when rst_n pulses is dropped, never taken after the reset
    for (int k = 0; k < 3; k++) begin
      start_bist();
      repeat (2 * k) @(negedge clk);
      rst_n = 1'b0;
      @(negedge clk);
      rst_n = 1'b1;
      runs_before = runs;
      repeat (100) @(negedge tck);
      #1;
      check(runs == runs_before && !bist_running, $sformatf("no run from a start cut by rst_n, delay %0d", k));
    end

    // rst_n during an AHB-Lite run after both TAP resets
    start_bist();
    wait_answer(data);
    reset_tap();
    trst_n = 1'b0;
    repeat (2) @(negedge tck);
    #1;
    trst_n = 1'b1;
    move(1'b0);
    runs_before = runs;
    @(negedge clk);
    req_ahb = 1'b1;
    @(negedge clk);
    req_ahb = 1'b0;
    repeat (3000) @(negedge clk);
    check(bist_running, "AHB-Lite run going before rst_n");
    rst_n = 1'b0;
    repeat (30) @(negedge clk);
    rst_n = 1'b1;
    repeat (60) @(negedge clk);
    @(negedge tck);
    #1;

    // The reset instruction is IDCODE, whose low bits read as done 1 and fail 0xc00
    // in the MBIST layout, so the copy is only read after MBIST is loaded again.
    shift_dr(BIST_STATUS_BITS, '0, data);
    check(data[31:0] == 32'h10A5_C001, $sformatf("IDCODE selected after the TAP resets, read %h", data[31:0]));
    shift_ir(MBIST, ir);
    read_bist(data);
    check(data == '0, $sformatf("TAP copy after rst_n during an AHB-Lite run %h", data[15:0]));
    check(runs == runs_before + 1 && !bist_running, "rst_n stops the AHB-Lite run and starts none");

    // tck stopped from Update-DR until after the run's end
    runs_before = runs;
    start_with_tck_stopped(data);
    check(runs == runs_before + 1, "one run while tck was stopped");
    if (data[15:0] == 16'h0003) begin
      $display("run with tck stopped: copy %h at the capture", data[15:0]);
    end else begin
      check(1'b0, $sformatf("run with tck stopped: copy %h at the capture, expected 0003", data[15:0]));
    end

    // refused while an AHB-Lite run goes, tck stopped until after that run's end
    foreach (refusal_delays[k]) begin
      runs_before = runs;
      @(negedge clk);
      req_ahb = 1'b1;
      @(negedge clk);
      req_ahb = 1'b0;
      repeat (refusal_delays[k]) @(negedge clk);
      @(negedge tck);
      #1;
      start_with_tck_stopped(data);
      check(runs == runs_before + 1, "only the AHB-Lite run went while tck was stopped");
      label = $sformatf("refused %0d clk cycles into an AHB-Lite run with tck stopped: copy %h at the capture",
                        tap_request_cycle - ahb_accepted_cycle, data[15:0]);
      if (data[15:0] == 16'h000B) begin
        $display("%s", label);
      end else begin
        check(1'b0, {label, ", expected 000b"});
      end
    end

    check(tdo_edge_errors == 0, "TDO changes on the falling edge only");
    check(runt_resets == 0, "no reset of the link's core end from trst_n shorter than a clk period");
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL, %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #10ms;
    $display("BENCH FAIL, watchdog");
    $finish;
  end

endmodule
