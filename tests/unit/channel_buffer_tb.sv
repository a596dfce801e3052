// Unit bench of channel_buffer with the SRAM wrappers: ping-pong order, drops, abandoned codewords, reads, BIST results
`timescale 1ns/1ps
module channel_buffer_tb;
  import ppmrx_pkg::*;

  logic                       clk = 1'b0;
  logic                       rst_n = 1'b0;
  logic                       word_valid = 1'b0;
  logic [63:0]                word_data = '0;
  logic                       word_first = 1'b0;
  logic                       word_last = 1'b0;
  logic                       cw_dropped;
  logic                       cw_ready;
  logic                       cw_take = 1'b0;
  logic                       cw_release = 1'b0;
  logic                       busy;
  logic                       rd_en = 1'b0;
  logic [CHBUF_ADDR_BITS-1:0] rd_addr = '0;
  logic [63:0]                rd_data;
  mbist_cmd_t                 bist_cmd = '0;
  mbist_result_t              bist_result [4];

  always #4.855 clk = !clk;

  channel_buffer dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .word_valid  (word_valid),
    .word_data   (word_data),
    .word_first  (word_first),
    .word_last   (word_last),
    .cw_dropped  (cw_dropped),
    .cw_ready    (cw_ready),
    .cw_take     (cw_take),
    .cw_release  (cw_release),
    .busy        (busy),
    .rd_en       (rd_en),
    .rd_addr     (rd_addr),
    .rd_data     (rd_data),
    .bist_cmd    (bist_cmd),
    .bist_result (bist_result)
  );

  int errors = 0;
  int drops = 0;
  int reads_checked = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 10)
      $display("%t: %s", $time, text);
  endtask

  function automatic logic [63:0] word_of(input int codeword, input int index);
    return {16'(codeword), 16'(index), 32'(codeword * 32'h9E37_79B9 ^ index * 32'h85EB_CA6B)};
  endfunction

  always @(posedge clk)
    if (cw_dropped)
      drops++;

  // one codeword from the acquisition; stop_after < CHBUF_WORDS leaves it unfinished
  task automatic send(input int codeword, input int stop_after = CHBUF_WORDS, input int gap = 3);
    for (int index = 0; index < stop_after; index++) begin
      @(negedge clk);
      word_valid = 1'b1;
      word_data = word_of(codeword, index);
      word_first = index == 0;
      word_last = index == CHBUF_WORDS - 1;
      @(negedge clk);
      word_valid = 1'b0;
      word_first = 1'b0;
      word_last = 1'b0;
      repeat ($urandom_range(gap)) @(negedge clk);
    end
  endtask

  task automatic pulse_take();
    @(negedge clk);
    if (!cw_ready)
      fail("take without a full half");
    cw_take = 1'b1;
    @(negedge clk);
    cw_take = 1'b0;
  endtask

  task automatic pulse_release();
    @(negedge clk);
    cw_release = 1'b1;
    @(negedge clk);
    cw_release = 1'b0;
  endtask

  // reads every word in a shuffled order; data must arrive two cycles later and hold until the next read returns
  task automatic read_codeword(input int codeword);
    int order [CHBUF_WORDS];
    foreach (order[i]) order[i] = i;
    order.shuffle();
    foreach (order[i]) begin
      int address;
      address = order[i];
      @(negedge clk);
      rd_en = 1'b1;
      rd_addr = 11'(address);
      @(negedge clk);
      rd_en = 1'b0;
      @(negedge clk);
      if (rd_data !== word_of(codeword, address))
        fail($sformatf("codeword %0d word %0d reads %h", codeword, address, rd_data));
      repeat ($urandom_range(3)) begin
        @(negedge clk);
        if (rd_data !== word_of(codeword, address))
          fail($sformatf("codeword %0d word %0d did not hold", codeword, address));
      end
      reads_checked++;
    end
  endtask

  task automatic expect_drops(input int count, input string when);
    repeat (3) @(negedge clk);
    if (drops != count)
      fail($sformatf("%0d drops after %s, %0d expected", drops, when, count));
  endtask

  task automatic functional();
    // a half being filled does not count as busy
    fork
      send(1);
      begin
        repeat (200) @(negedge clk);
        if (busy || cw_ready)
          fail("busy or ready while the first codeword is being filled");
      end
    join
    repeat (2) @(negedge clk);
    if (!busy || !cw_ready)
      fail("not ready after a complete codeword");

    // decode 1 while 2 fills the other half; 3 then finds no free half
    pulse_take();
    fork
      read_codeword(1);
      send(2, CHBUF_WORDS, 1);
    join
    send(3, CHBUF_WORDS, 0);
    expect_drops(1, "a codeword with both halves in use");

    // 2 is the oldest full half; 4 goes where 1 was
    pulse_release();
    pulse_take();
    fork
      read_codeword(2);
      send(4);
    join
    pulse_release();
    pulse_take();
    read_codeword(4);

    // 5 is abandoned part way, and 6 takes the same half
    send(5, 700);
    send(6);
    expect_drops(1, "an abandoned codeword");
    pulse_release();
    pulse_take();
    fork
      read_codeword(6);
      send(7);
    join

    // 8 starts in the cycle that frees the half of 6
    @(negedge clk);
    word_valid = 1'b1;
    word_data = word_of(8, 0);
    word_first = 1'b1;
    cw_release = 1'b1;
    @(negedge clk);
    word_valid = 1'b0;
    word_first = 1'b0;
    cw_release = 1'b0;
    for (int index = 1; index < CHBUF_WORDS; index++) begin
      @(negedge clk);
      word_valid = 1'b1;
      word_data = word_of(8, index);
      word_last = index == CHBUF_WORDS - 1;
      @(negedge clk);
      word_valid = 1'b0;
      word_last = 1'b0;
    end
    expect_drops(1, "a codeword that starts as a half is released");
    pulse_take();
    read_codeword(7);
    pulse_release();
    pulse_take();
    read_codeword(8);
    pulse_release();
    repeat (2) @(negedge clk);
    if (busy || cw_ready)
      fail("busy after every codeword was released");
  endtask

  // A write and read of address 5 through the BIST port of all four macros, with bit 3
  // of that address stuck at 1 in CB2 only (+stuck): the fail flags show the macro order.
  task automatic bist_order();
    bist_cmd.hold = 1'b1;
    repeat (3) @(negedge clk);
    bist_cmd.enable = 1'b1;
    repeat (3) @(negedge clk);
    bist_cmd.men = 1'b1;
    bist_cmd.wen = 1'b1;
    bist_cmd.addr = 10'd5;
    bist_cmd.data = 1'b0;
    @(negedge clk);
    bist_cmd.wen = 1'b0;
    bist_cmd.ren = 1'b1;
    @(negedge clk);
    bist_cmd.men = 1'b0;
    bist_cmd.ren = 1'b0;
    repeat (2) @(negedge clk);
    bist_cmd.compare = 1'b1;
    bist_cmd.expect_data = 1'b0;
    bist_cmd.compare_addr = 10'd5;
    repeat (3) @(negedge clk);
    bist_cmd.compare = 1'b0;
    repeat (3) @(negedge clk);
    bist_cmd.enable = 1'b0;
    repeat (3) @(negedge clk);
    bist_cmd.hold = 1'b0;
    for (int macro = 0; macro < 4; macro++) begin
      if (bist_result[macro].fail !== (macro == 2))
        fail($sformatf("BIST fail flag of CB%0d is %b", macro, bist_result[macro].fail));
    end
    if (bist_result[2].fail_addr !== 10'd5)
      fail($sformatf("CB2 first failing address %0d", bist_result[2].fail_addr));
  endtask

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test))
      test = "functional";
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    if (test == "bist")
      bist_order();
    else
      functional();
    $display("channel_buffer %s: %0d reads checked, %0d drops, %0d errors", test, reads_checked, drops, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #40ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
