// Unit test of decode_control with short stand-in passes, a bank model and a stalling sink
`timescale 1ns/1ps
module decode_control_tb;
  import ppmrx_pkg::*;

  localparam int CODEWORDS = 6;
  localparam int INNER_CYCLES = 60;
  localparam int OUTER_CYCLES = 50;

  // CRC-32 of information bit k = ((7 k + 3) mod 5 == 0), from model/scppm.py
  localparam logic [31:0] PATTERN_CRC = 32'hEBC3_2595;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [3:0] iterations = 4'd1;
  logic cw_ready;
  logic cw_take;
  logic cw_release;
  logic chbuf_busy;
  logic inner_start;
  logic inner_first;
  logic inner_done = 1'b0;
  logic outer_start;
  logic outer_last;
  logic outer_done = 1'b0;

  logic [7:0]               dec_rd_en = '0;
  logic [7:0]               dec_wr_en = '0;
  logic [LLR_ADDR_BITS-1:0] dec_addr  [8];
  logic [2:0]               dec_lane  [8];
  logic [LLR_BITS-1:0]      dec_wdata [8];
  logic [7:0]               llr_rd_en;
  logic [7:0]               llr_wr_en;
  logic [LLR_ADDR_BITS-1:0] llr_addr  [8];
  logic [2:0]               llr_lane  [8];
  logic [LLR_BITS-1:0]      llr_wdata [8];
  logic [LLR_BITS-1:0]      llr_rdata [8];

  logic [31:0] out_data;
  logic        out_valid;
  logic        out_last;
  logic        out_crc_fail;
  logic        out_ready = 1'b0;
  logic        busy;
  logic        cw_done;
  logic        crc_fail;
  logic [31:0] decode_cycles;
  logic [3:0]  decode_iterations;

  always #4.855 clk = !clk;

  decode_control dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .iterations        (iterations),
    .cw_ready          (cw_ready),
    .cw_take           (cw_take),
    .cw_release        (cw_release),
    .chbuf_busy        (chbuf_busy),
    .inner_start       (inner_start),
    .inner_first       (inner_first),
    .inner_done        (inner_done),
    .outer_start       (outer_start),
    .outer_last        (outer_last),
    .outer_done        (outer_done),
    .dec_rd_en         (dec_rd_en),
    .dec_wr_en         (dec_wr_en),
    .dec_addr          (dec_addr),
    .dec_lane          (dec_lane),
    .dec_wdata         (dec_wdata),
    .llr_rd_en         (llr_rd_en),
    .llr_wr_en         (llr_wr_en),
    .llr_addr          (llr_addr),
    .llr_lane          (llr_lane),
    .llr_wdata         (llr_wdata),
    .llr_rdata         (llr_rdata),
    .out_data          (out_data),
    .out_valid         (out_valid),
    .out_last          (out_last),
    .out_crc_fail      (out_crc_fail),
    .out_ready         (out_ready),
    .busy              (busy),
    .cw_done           (cw_done),
    .crc_fail          (crc_fail),
    .decode_cycles     (decode_cycles),
    .decode_iterations (decode_iterations)
  );

  int errors = 0;
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string text);
    $display("%0d: %s", cycle, text);
    errors++;
  endtask

  // codewords: information bits, CRC, tail, and what the sink must see
  logic        bits     [CODEWORDS][OUTER_IN_BITS];
  logic [31:0] words    [CODEWORDS][OUT_WORDS];
  logic        bad_crc  [CODEWORDS];
  int          count_of [CODEWORDS];

  function automatic logic [31:0] crc_of(input int c);
    logic [31:0] register;
    register = '1;
    for (int k = 0; k < INFO_BITS; k++) begin
      register = {register[30:0], 1'b0} ^ ((register[31] ^ bits[c][k]) ? CRC_POLY : 32'h0);
    end
    return register;
  endfunction

  task automatic make_codeword(input int c, input int kind);
    logic [31:0] crc;
    for (int k = 0; k < INFO_BITS; k++) begin
      bits[c][k] = (kind == 0) ? ((k * 7 + 3) % 5 == 0) : 1'($urandom_range(1));
    end
    crc = crc_of(c);
    if (kind == 0 && crc != PATTERN_CRC) begin
      fail($sformatf("bench CRC %h differs from the model's %h", crc, PATTERN_CRC));
    end
    for (int k = 0; k < 32; k++) begin
      bits[c][INFO_BITS + k] = crc[31 - k];
    end
    bits[c][OUTER_IN_BITS - 2] = 1'b0;
    bits[c][OUTER_IN_BITS - 1] = 1'b0;
    for (int w = 0; w < OUT_WORDS; w++) begin
      for (int b = 0; b < 32; b++) begin
        words[c][w][31 - b] = (32 * w + b < INFO_BITS) ? bits[c][32 * w + b] : 1'b0;
      end
    end

    // kind 2 flips an information bit after the CRC, kind 3 a CRC bit
    bad_crc[c] = kind >= 2;
    if (kind == 2) begin
      bits[c][1234] = !bits[c][1234];
      words[c][1234 / 32][31 - 1234 % 32] = bits[c][1234];
    end
    if (kind == 3) begin
      bits[c][INFO_BITS + 5] = !bits[c][INFO_BITS + 5];
    end
  endtask

  // channel buffer stand-in: codewords waiting, and the one being decoded
  int   waiting = 0;
  int   taken = 0;
  logic holding = 1'b0;

  assign cw_ready = waiting > 0;
  assign chbuf_busy = waiting > 0 || holding;

  always @(posedge clk) begin
    if (cw_take) begin
      if (waiting == 0 || holding) fail("take with no codeword ready or one still held");
      waiting <= waiting - 1;
      taken <= taken + 1;
      holding <= 1'b1;
    end
    if (cw_release) begin
      holding <= 1'b0;
    end
  end

  // LLR banks on the outer side of the interleaver
  logic [LLR_BITS-1:0] bank [8][LLR_DEPTH][LLR_LANES];
  logic [LLR_BITS-1:0] return_data [8][LLR_RD_LATENCY];
  logic                return_valid [8][LLR_RD_LATENCY];

  always @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      return_valid[k][0] <= llr_rd_en[k];
      return_data[k][0] <= bank[k][llr_addr[k]][llr_lane[k]];
      for (int d = 1; d < LLR_RD_LATENCY; d++) begin
        return_valid[k][d] <= return_valid[k][d-1];
        return_data[k][d] <= return_data[k][d-1];
      end
      if (llr_wr_en[k]) begin
        bank[k][llr_addr[k]][llr_lane[k]] <= llr_wdata[k];
      end
      if (llr_rd_en[k] && llr_wr_en[k]) fail($sformatf("read and write on bank %0d", k));
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_return
    assign llr_rdata[k] = return_valid[k][LLR_RD_LATENCY-1] ? return_data[k][LLR_RD_LATENCY-1] : 6'h2A;
  end

  // pass stand-ins; the inner side uses memory A on every pass but the first, and memory B always
  logic inner_running = 1'b0;
  logic inner_reads_a = 1'b0;
  logic outer_running = 1'b0;
  int   inner_passes [CODEWORDS];
  int   outer_passes [CODEWORDS];
  int   start_cycle  [CODEWORDS];
  int   releases     [CODEWORDS];
  int   overlap_reads = 0;
  int   decoding = -1;

  always @(posedge clk) begin
    if (rst_n) begin
      if (inner_start) begin
        if (inner_running || outer_running) fail("inner pass started during a pass");
        if (inner_first != (inner_passes[taken - 1] == 0)) fail("wrong first flag");
        decoding = taken - 1;
        if (inner_first) begin
          start_cycle[decoding] = cycle;
        end
        inner_passes[decoding]++;
      end
      if (outer_start) begin
        if (inner_running || outer_running) fail("outer pass started during a pass");
        outer_passes[decoding]++;
        if (outer_last != (outer_passes[decoding] == count_of[decoding])) fail("wrong last flag");
      end
      if (cw_release) begin
        releases[decoding]++;
        if (inner_passes[decoding] != count_of[decoding]) fail("release before the last inner pass");
      end

      // no outer-side request may meet an inner one on a bank
      for (int k = 0; k < 8; k++) begin
        if ((llr_rd_en[k] || llr_wr_en[k]) && inner_running && (k >= 4 || inner_reads_a)) begin
          fail($sformatf("outer side uses bank %0d during an inner pass", k));
        end
      end
      if (llr_rd_en[0] && !dec_rd_en[0]) begin
        if (outer_running) fail("drain read during an outer pass");
        if (inner_running) overlap_reads++;
      end
    end
  end

  always begin
    @(posedge clk);
    if (inner_start) begin
      inner_running <= 1'b1;
      inner_reads_a <= !inner_first;
      repeat (INNER_CYCLES + $urandom_range(20)) @(posedge clk);
      inner_done <= 1'b1;
      inner_running <= 1'b0;
      @(posedge clk);
      inner_done <= 1'b0;
    end
  end

  // the last outer pass writes the decisions of every step to A0; the others scribble on A
  always begin
    @(posedge clk);
    if (outer_start) begin
      outer_running <= 1'b1;
      if (outer_last) begin
        for (int t = 0; t < OUTER_STEPS; t++) begin
          dec_wr_en <= 8'h01;
          dec_addr[0] <= LLR_ADDR_BITS'(t / 8);
          dec_lane[0] <= 3'(t % 8);
          dec_wdata[0] <= {4'b0000, bits[decoding][2 * t], bits[decoding][2 * t + 1]};
          @(posedge clk);
        end
      end else begin
        for (int t = 0; t < OUTER_CYCLES; t++) begin
          dec_wr_en <= 8'h0F;
          dec_rd_en <= 8'hF0;
          for (int k = 0; k < 8; k++) begin
            dec_addr[k] <= LLR_ADDR_BITS'($urandom_range(LLR_DEPTH - 1));
            dec_lane[k] <= 3'($urandom_range(7));
            dec_wdata[k] <= 6'h3F;
          end
          @(posedge clk);
        end
      end
      dec_wr_en <= '0;
      dec_rd_en <= '0;
      outer_done <= 1'b1;
      outer_running <= 1'b0;
      @(posedge clk);
      outer_done <= 1'b0;
    end
  end

  // sink with random stalls and one long one; it checks words, flags and stability
  int   delivered = 0;
  int   word_index = 0;
  logic stall_long = 1'b0;
  logic held_valid = 1'b0;
  logic [33:0] held;

  always @(posedge clk) begin
    out_ready <= !stall_long && ($urandom_range(99) < 70);
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (held_valid && (!out_valid || {out_last, out_crc_fail, out_data} != held)) begin
        fail("output changed before it was taken");
      end
      held_valid <= out_valid && !out_ready;
      held <= {out_last, out_crc_fail, out_data};
      if (out_valid && out_ready) begin
        if (out_data != words[delivered][word_index]) begin
          fail($sformatf("codeword %0d word %0d is %h, expected %h", delivered, word_index, out_data, words[delivered][word_index]));
        end
        if (out_last != (word_index == OUT_WORDS - 1)) fail("wrong last flag on the output");
        if (out_crc_fail != (out_last && bad_crc[delivered])) fail("wrong CRC flag on the output");
        if (word_index == OUT_WORDS - 1) begin
          word_index <= 0;
          delivered <= delivered + 1;
          check_done(delivered, cycle);
        end else begin
          word_index <= word_index + 1;
        end
      end
    end else begin
      held_valid <= 1'b0;
    end
  end

  task automatic check_done(input int c, input int taken_cycle);
    fork
      begin
        @(posedge clk);
        if (!cw_done || crc_fail != bad_crc[c]) fail("cw_done or crc_fail pulse missing");
        @(posedge clk);
        if (cw_done || crc_fail) fail("cw_done or crc_fail longer than a pulse");
        if (decode_cycles != 32'(taken_cycle - start_cycle[c] + 1)) begin
          fail($sformatf("decode_cycles %0d, expected %0d", decode_cycles, taken_cycle - start_cycle[c] + 1));
        end
        if (decode_iterations != 4'(count_of[c])) fail("wrong decode_iterations");
        if (inner_passes[c] != count_of[c] || outer_passes[c] != count_of[c] || releases[c] != 1) begin
          fail($sformatf("codeword %0d: %0d inner, %0d outer passes, %0d releases", c, inner_passes[c], outer_passes[c], releases[c]));
        end
        $display("codeword %0d: %0d iterations, decode_cycles %0d, CRC %s", c, decode_iterations, decode_cycles,
                 bad_crc[c] ? "failed" : "passed");
      end
    join_none
  endtask

  initial begin
    int limit;
    for (int c = 0; c < CODEWORDS; c++) begin
      inner_passes[c] = 0;
      outer_passes[c] = 0;
      releases[c] = 0;
    end
    make_codeword(0, 0);
    make_codeword(1, 2);
    make_codeword(2, 1);
    make_codeword(3, 3);
    make_codeword(4, 1);
    make_codeword(5, 1);
    count_of = '{1, 8, 3, 8, 2, 2};

    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    if (busy || out_valid) fail("busy or output after reset");

    // four codewords back to back, ITERATIONS 1, 0, 3 and 9
    waiting = 4;
    iterations <= 4'd1;
    wait (taken == 1);
    iterations <= 4'd0;
    wait (taken == 2);
    iterations <= 4'd3;
    wait (taken == 3);
    iterations <= 4'd9;

    // a long stall fills the FIFO and holds the drain
    wait (delivered == 1 && word_index == 40);
    stall_long <= 1'b1;
    repeat (400) @(posedge clk);
    stall_long <= 1'b0;

    limit = 0;
    while (delivered < 4 && limit < 200000) begin
      @(posedge clk);
      limit++;
    end
    if (delivered < 4) fail("codewords not delivered");
    repeat (5) @(posedge clk);
    if (busy) fail("busy after the last codeword");
    if (overlap_reads == 0) fail("the drain never ran beside a first inner pass");

    // a core reset in mid-drain loses codeword 4; codeword 5 is ready in the first cycle after it
    iterations <= 4'd2;
    waiting = 1;
    wait (delivered == 4 && word_index == 10);
    @(negedge clk);
    rst_n = 1'b0;
    #1;
    if (out_valid || cw_take || inner_start || outer_start || llr_rd_en != '0 || busy) fail("activity in reset");
    @(posedge clk);
    holding = 1'b0;
    word_index = 0;
    delivered = 5;
    @(negedge clk);
    rst_n = 1'b1;
    waiting = 1;
    limit = 0;
    while (delivered < 6 && limit < 100000) begin
      @(posedge clk);
      limit++;
    end
    if (delivered < 6) fail("codeword after reset not delivered");
    repeat (5) @(posedge clk);

    $display("%0d drain reads beside a first inner pass", overlap_reads);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
