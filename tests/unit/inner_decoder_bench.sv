// One inner decoder with the interleaver and eight LLR banks: a first pass, a later pass, and a later
// pass cut off by a reset and started again in the first cycle after it
`timescale 1ns/1ps
module inner_decoder_bench #(
  parameter string NAME = "units16_window32",
  parameter int BRANCH_UNITS = 16,
  parameter int WINDOW = 32
) (
  input  logic clk,
  output logic finished,
  output int   errors
);
  import ppmrx_pkg::*;

  localparam string VECTORS = "build/inner/vectors/";
  localparam int STEP_CYCLES = 16 / BRANCH_UNITS;
  localparam int PASS_LIMIT = STEP_CYCLES * SYMBOLS + 250;
  localparam logic [LLR_BITS-1:0] FILLER = 6'h2a;

  // vectors
  logic [63:0]         counts_word [CHBUF_WORDS];
  logic [LLR_BITS-1:0] apriori_outer [CODE_BITS];
  logic [LLR_BITS-1:0] expected [2 * CODE_BITS];
  logic [3:0]          scales [2];
  int                  outer_of [CODE_BITS];

  initial begin
    $readmemh({VECTORS, "counts.hex"}, counts_word);
    $readmemh({VECTORS, "apriori.hex"}, apriori_outer);
    $readmemh({VECTORS, NAME, "_expected.hex"}, expected);
    $readmemh({VECTORS, NAME, "_scale.hex"}, scales);
    for (longint j = 0; j < CODE_BITS; j++) begin
      outer_of[j] = int'((QPP_F1 * j + QPP_F2 * j * j) % CODE_BITS);
    end
  end

  // design under test
  logic                         rst_n = 1'b0;
  logic                         start = 1'b0;
  logic                         first = 1'b0;
  logic [3:0]                   channel_scale = '0;
  logic                         done;
  logic                         chbuf_rd_en;
  logic [CHBUF_ADDR_BITS-1:0]   chbuf_rd_addr;
  logic [63:0]                  chbuf_rd_data;
  logic                         llr_rd_en;
  logic [SYMBOL_INDEX_BITS-1:0] llr_rd_index;
  logic [4*LLR_BITS-1:0]        llr_apriori;
  logic                         llr_wr_en;
  logic [SYMBOL_INDEX_BITS-1:0] llr_wr_index;
  logic [4*LLR_BITS-1:0]        llr_extrinsic;

  logic [7:0]               outer_rd_en = '0;
  logic [7:0]               outer_wr_en = '0;
  logic [LLR_ADDR_BITS-1:0] outer_addr  [8];
  logic [2:0]               outer_lane  [8];
  logic [LLR_BITS-1:0]      outer_wdata [8];
  logic [LLR_BITS-1:0]      outer_rdata [8];

  logic [7:0]               bank_rd_en;
  logic [7:0]               bank_wr_en;
  logic [LLR_ADDR_BITS-1:0] bank_addr  [8];
  logic [2:0]               bank_lane  [8];
  logic [LLR_BITS-1:0]      bank_wdata [8];
  logic [LLR_BITS-1:0]      bank_rdata [8];

  inner_decoder #(
    .BRANCH_UNITS (BRANCH_UNITS),
    .WINDOW       (WINDOW)
  ) u_inner (
    .clk           (clk),
    .rst_n         (rst_n),
    .cg_test_en    (1'b0),
    .start         (start),
    .first         (first),
    .channel_scale (channel_scale),
    .done          (done),
    .chbuf_rd_en   (chbuf_rd_en),
    .chbuf_rd_addr (chbuf_rd_addr),
    .chbuf_rd_data (chbuf_rd_data),
    .llr_rd_en     (llr_rd_en),
    .llr_rd_index  (llr_rd_index),
    .llr_apriori   (llr_apriori),
    .llr_wr_en     (llr_wr_en),
    .llr_wr_index  (llr_wr_index),
    .llr_extrinsic (llr_extrinsic)
  );

  interleaver u_intlv (
    .clk             (clk),
    .rst_n           (rst_n),
    .inner_rd_en     (llr_rd_en),
    .inner_rd_index  (llr_rd_index),
    .inner_apriori   (llr_apriori),
    .inner_wr_en     (llr_wr_en),
    .inner_wr_index  (llr_wr_index),
    .inner_extrinsic (llr_extrinsic),
    .outer_rd_en     (outer_rd_en),
    .outer_wr_en     (outer_wr_en),
    .outer_addr      (outer_addr),
    .outer_lane      (outer_lane),
    .outer_wdata     (outer_wdata),
    .outer_rdata     (outer_rdata),
    .bank_rd_en      (bank_rd_en),
    .bank_wr_en      (bank_wr_en),
    .bank_addr       (bank_addr),
    .bank_lane       (bank_lane),
    .bank_wdata      (bank_wdata),
    .bank_rdata      (bank_rdata)
  );

  for (genvar b = 0; b < 8; b++) begin : g_bank
    mbist_result_t unused_result;

    llr_bank u_bank (
      .clk         (clk),
      .rst_n       (rst_n),
      .rd_en       (bank_rd_en[b]),
      .wr_en       (bank_wr_en[b]),
      .addr        (bank_addr[b]),
      .lane        (bank_lane[b]),
      .wdata       (bank_wdata[b]),
      .rdata       (bank_rdata[b]),
      .bist_cmd    ('0),
      .bist_result (unused_result)
    );
  end

  // channel buffer stand-in: data two cycles after a read, held until the next one returns
  logic [63:0] chbuf_pipe [CHBUF_RD_LATENCY];
  logic        chbuf_pipe_valid [CHBUF_RD_LATENCY];
  logic [63:0] chbuf_hold = '0;
  longint      cycle = 0;
  longint      last_chbuf_read = -100;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    chbuf_pipe[0] <= (chbuf_rd_addr < CHBUF_WORDS) ? counts_word[chbuf_rd_addr] : 'x;
    chbuf_pipe_valid[0] <= chbuf_rd_en;
    for (int d = 1; d < CHBUF_RD_LATENCY; d++) begin
      chbuf_pipe[d] <= chbuf_pipe[d-1];
      chbuf_pipe_valid[d] <= chbuf_pipe_valid[d-1];
    end
    if (chbuf_pipe_valid[CHBUF_RD_LATENCY-2]) begin
      chbuf_hold <= chbuf_pipe[CHBUF_RD_LATENCY-2];
    end
  end

  assign chbuf_rd_data = chbuf_hold;

  // pass monitors
  int     pass_index = 0;
  bit     in_pass = 1'b0;
  bit     pass_first = 1'b0;
  int     monitor_errors = 0;
  int     check_errors = 0;
  int     word_reads [CHBUF_WORDS];
  int     symbol_reads [SYMBOLS];
  int     symbol_writes [SYMBOLS];
  int     done_count = 0;
  int     write_count = 0;
  int     read_count = 0;
  int     chbuf_count = 0;
  longint start_cycle = 0;
  longint done_cycle = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (chbuf_rd_en) begin
        chbuf_count <= chbuf_count + 1;
        if (chbuf_rd_addr >= CHBUF_WORDS) begin
          if (monitor_errors < 20) $display("%s: channel buffer read of word %0d", NAME, chbuf_rd_addr);
          monitor_errors <= monitor_errors + 1;
        end else begin
          word_reads[chbuf_rd_addr] <= word_reads[chbuf_rd_addr] + 1;
        end
        if (cycle - last_chbuf_read < 2) begin
          if (monitor_errors < 20) $display("%s: channel buffer reads %0d cycles apart", NAME, cycle - last_chbuf_read);
          monitor_errors <= monitor_errors + 1;
        end
        last_chbuf_read <= cycle;
      end
      if (llr_rd_en) begin
        read_count <= read_count + 1;
        if (pass_first || !in_pass) begin
          if (monitor_errors < 20) $display("%s: a priori read of symbol %0d on the first pass or outside a pass", NAME, llr_rd_index);
          monitor_errors <= monitor_errors + 1;
        end
        if (llr_rd_index < SYMBOLS) begin
          symbol_reads[llr_rd_index] <= symbol_reads[llr_rd_index] + 1;
        end
      end
      if (llr_wr_en) begin
        write_count <= write_count + 1;
        if (!in_pass || done_count != 0) begin
          if (monitor_errors < 20) $display("%s: write of symbol %0d outside the pass", NAME, llr_wr_index);
          monitor_errors <= monitor_errors + 1;
        end
        if (llr_wr_index >= SYMBOLS) begin
          if (monitor_errors < 20) $display("%s: write of symbol %0d", NAME, llr_wr_index);
          monitor_errors <= monitor_errors + 1;
        end else begin
          symbol_writes[llr_wr_index] <= symbol_writes[llr_wr_index] + 1;
          for (int k = 0; k < 4; k++) begin
            logic [LLR_BITS-1:0] want;
            want = expected[pass_index * CODE_BITS + 4 * llr_wr_index + k];
            if (llr_extrinsic[LLR_BITS*k +: LLR_BITS] !== want) begin
              if (monitor_errors < 20) begin
                $display("%s: pass %0d symbol %0d bit %0d extrinsic %0d, model %0d", NAME, pass_index,
                         llr_wr_index, k, $signed(llr_extrinsic[LLR_BITS*k +: LLR_BITS]), $signed(want));
              end
              monitor_errors <= monitor_errors + 1;
            end
          end
        end
      end
      if (done) begin
        done_count <= done_count + 1;
        done_cycle <= cycle;
      end
    end
  end

  // one cycle of outer-side accesses, bit i of a group in its bank i mod 4
  task automatic outer_cycle(input logic [7:0] read, input logic [7:0] write, input int step,
                             input logic [LLR_BITS-1:0] data [8]);
    for (int b = 0; b < 8; b++) begin
      outer_addr[b] = LLR_ADDR_BITS'(step / 8);
      outer_lane[b] = 3'(step % 8);
      outer_wdata[b] = data[b];
    end
    outer_rd_en = read;
    outer_wr_en = write;
    @(posedge clk);
    #1;
    outer_rd_en = '0;
    outer_wr_en = '0;
  endtask

  // a priori LLRs into memory A, filler into memory B and the unused lanes
  task automatic load_banks();
    logic [LLR_BITS-1:0] data [8];
    for (int step = 0; step < LLR_DEPTH * LLR_LANES; step++) begin
      for (int b = 0; b < 8; b++) begin
        data[b] = (b < 4 && step < SYMBOLS) ? apriori_outer[4 * step + b] : FILLER;
      end
      outer_cycle(8'h00, 8'hff, step, data);
    end
  endtask

  // read memory B back: the extrinsics in outer order, and the filler in unused lanes
  task automatic check_memory_b();
    logic [LLR_BITS-1:0] want [CODE_BITS];
    logic [LLR_BITS-1:0] none [8];
    int                  mismatches = 0;
    for (int j = 0; j < CODE_BITS; j++) begin
      want[outer_of[j]] = expected[pass_index * CODE_BITS + j];
    end
    none = '{default: '0};
    fork
      begin
        for (int step = 0; step < LLR_DEPTH * LLR_LANES; step++) begin
          outer_cycle(8'hf0, 8'h00, step, none);
        end
      end
      begin
        repeat (LLR_RD_LATENCY) @(posedge clk);
        for (int step = 0; step < LLR_DEPTH * LLR_LANES; step++) begin
          #2;
          for (int b = 0; b < 4; b++) begin
            logic [LLR_BITS-1:0] value;
            value = (step < SYMBOLS) ? want[4 * step + b] : FILLER;
            if (outer_rdata[4+b] !== value) begin
              mismatches++;
            end
          end
          @(posedge clk);
        end
      end
    join
    if (mismatches != 0) begin
      $display("%s: pass %0d, %0d lanes of memory B differ", NAME, pass_index, mismatches);
      check_errors += mismatches;
    end
  endtask

  task automatic run_pass(input bit first_pass, input bit release_reset);
    foreach (word_reads[w]) word_reads[w] = 0;
    foreach (symbol_reads[m]) symbol_reads[m] = 0;
    foreach (symbol_writes[m]) symbol_writes[m] = 0;
    done_count = 0;
    write_count = 0;
    read_count = 0;
    chbuf_count = 0;
    first = first_pass;
    pass_first = first_pass;
    channel_scale = scales[pass_index];
    in_pass = 1'b1;
    start = 1'b1;
    if (release_reset) begin
      rst_n = 1'b1;
    end
    start_cycle = cycle;
    @(posedge clk);
    #1;
    start = 1'b0;
    first = 1'bx;
    channel_scale = 'x;
    fork
      wait (done_count != 0);
      repeat (2 * PASS_LIMIT) @(posedge clk);
    join_any
    disable fork;
    repeat (20) @(posedge clk);
    in_pass = 1'b0;

    if (done_count != 1) begin
      $display("%s: pass %0d, done pulsed %0d times", NAME, pass_index, done_count);
      check_errors++;
    end
    if (done_cycle - start_cycle > PASS_LIMIT) begin
      $display("%s: pass %0d took %0d cycles, limit %0d", NAME, pass_index, done_cycle - start_cycle, PASS_LIMIT);
      check_errors++;
    end
    foreach (symbol_writes[m]) begin
      if (symbol_writes[m] != 1) begin
        if (check_errors < 20) $display("%s: symbol %0d written %0d times", NAME, m, symbol_writes[m]);
        check_errors++;
      end
      if (symbol_reads[m] != (first_pass ? 0 : 1)) begin
        if (check_errors < 20) $display("%s: symbol %0d read %0d times", NAME, m, symbol_reads[m]);
        check_errors++;
      end
    end
    foreach (word_reads[w]) begin
      if (word_reads[w] != 1) begin
        if (check_errors < 20) $display("%s: channel word %0d read %0d times", NAME, w, word_reads[w]);
        check_errors++;
      end
    end
    $display("%s: pass %0d (%s), %0d cycles from start to done, %0d writes, %0d a priori reads, %0d channel reads",
             NAME, pass_index, first_pass ? "first" : (release_reset ? "later, after a reset" : "later"),
             done_cycle - start_cycle, write_count,
             read_count, chbuf_count);
    check_memory_b();
    pass_index++;
  endtask

  // a later pass stopped a third of the way through by the core reset
  task automatic interrupt_pass();
    pass_index = 1;
    done_count = 0;
    first = 1'b0;
    pass_first = 1'b0;
    channel_scale = scales[1];
    in_pass = 1'b1;
    start = 1'b1;
    @(posedge clk);
    #1;
    start = 1'b0;
    repeat (PASS_LIMIT / 3) @(posedge clk);
    #1;
    rst_n = 1'b0;
    in_pass = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    if (done_count != 0) begin
      $display("%s: done before the reset", NAME);
      check_errors++;
    end
  endtask

  assign errors = monitor_errors + check_errors;

  initial begin
    finished = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    #1;
    load_banks();
    run_pass(1'b1, 1'b0);
    run_pass(1'b0, 1'b0);
    interrupt_pass();
    run_pass(1'b0, 1'b1);
    finished = 1'b1;
  end

endmodule
