// Both decoders, the interleaver, the eight LLR banks and decode_control on three codewords
`timescale 1ns/1ps
module decoder_chain_tb;
  import ppmrx_pkg::*;

  localparam int CODEWORDS = 3;
  localparam string VECTORS = "build/outer/chain/";

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.855 clk = !clk;

  logic [63:0] counts   [CODEWORDS * CHBUF_WORDS];
  logic [31:0] words    [CODEWORDS * OUT_WORDS];
  logic [3:0]  crc_fail_of [CODEWORDS];

  // channel buffer stand-in: every codeword is waiting from the start
  int          waiting = 0;
  int          taken = 0;
  int          current = 0;
  logic        cw_ready;
  logic        cw_take;
  logic        cw_release;
  logic        chbuf_rd_en;
  logic [CHBUF_ADDR_BITS-1:0] chbuf_rd_addr;
  logic [63:0] chbuf_rd_data = '0;
  logic [63:0] chbuf_word [CHBUF_RD_LATENCY];
  logic        chbuf_valid [CHBUF_RD_LATENCY];

  assign cw_ready = waiting > 0;

  always_ff @(posedge clk) begin
    if (cw_take) begin
      waiting <= waiting - 1;
      current <= taken;
      taken <= taken + 1;
    end
    chbuf_word[0] <= counts[current * CHBUF_WORDS + chbuf_rd_addr];
    chbuf_valid[0] <= chbuf_rd_en;
    for (int d = 1; d < CHBUF_RD_LATENCY; d++) begin
      chbuf_word[d] <= chbuf_word[d-1];
      chbuf_valid[d] <= chbuf_valid[d-1];
    end
    if (chbuf_valid[CHBUF_RD_LATENCY-2]) begin
      chbuf_rd_data <= chbuf_word[CHBUF_RD_LATENCY-2];
    end
  end

  // decoders, interleaver and banks
  logic                         inner_start;
  logic                         inner_first;
  logic                         inner_done;
  logic                         outer_start;
  logic                         outer_last;
  logic                         outer_done;
  logic                         inner_rd_en;
  logic [SYMBOL_INDEX_BITS-1:0] inner_index;
  logic [4*LLR_BITS-1:0]        inner_apriori;
  logic                         inner_wr_en;
  logic [SYMBOL_INDEX_BITS-1:0] inner_wr_index;
  logic [4*LLR_BITS-1:0]        inner_extrinsic;
  logic [7:0]                   outer_rd_en;
  logic [7:0]                   outer_wr_en;
  logic [LLR_ADDR_BITS-1:0]     outer_addr  [8];
  logic [2:0]                   outer_lane  [8];
  logic [LLR_BITS-1:0]          outer_wdata [8];
  logic [LLR_BITS-1:0]          outer_rdata [8];
  logic [7:0]                   dec_rd_en;
  logic [7:0]                   dec_wr_en;
  logic [LLR_ADDR_BITS-1:0]     dec_addr  [8];
  logic [2:0]                   dec_lane  [8];
  logic [LLR_BITS-1:0]          dec_wdata [8];
  logic [7:0]                   bank_rd_en;
  logic [7:0]                   bank_wr_en;
  logic [LLR_ADDR_BITS-1:0]     bank_addr  [8];
  logic [2:0]                   bank_lane  [8];
  logic [LLR_BITS-1:0]          bank_wdata [8];
  logic [LLR_BITS-1:0]          bank_rdata [8];

  inner_decoder u_inner (
    .clk           (clk),
    .rst_n         (rst_n),
    .cg_test_en    (1'b0),
    .start         (inner_start),
    .first         (inner_first),
    .channel_scale (4'd4),
    .done          (inner_done),
    .chbuf_rd_en   (chbuf_rd_en),
    .chbuf_rd_addr (chbuf_rd_addr),
    .chbuf_rd_data (chbuf_rd_data),
    .llr_rd_en     (inner_rd_en),
    .llr_rd_index  (inner_index),
    .llr_apriori   (inner_apriori),
    .llr_wr_en     (inner_wr_en),
    .llr_wr_index  (inner_wr_index),
    .llr_extrinsic (inner_extrinsic)
  );

  interleaver u_intlv (
    .clk             (clk),
    .rst_n           (rst_n),
    .inner_rd_en     (inner_rd_en),
    .inner_rd_index  (inner_index),
    .inner_apriori   (inner_apriori),
    .inner_wr_en     (inner_wr_en),
    .inner_wr_index  (inner_wr_index),
    .inner_extrinsic (inner_extrinsic),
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

  outer_decoder u_outer (
    .clk        (clk),
    .rst_n      (rst_n),
    .cg_test_en (1'b0),
    .start      (outer_start),
    .last       (outer_last),
    .done       (outer_done),
    .llr_rd_en  (dec_rd_en),
    .llr_wr_en  (dec_wr_en),
    .llr_addr   (dec_addr),
    .llr_lane   (dec_lane),
    .llr_wdata  (dec_wdata),
    .llr_rdata  (outer_rdata)
  );

  logic [31:0] out_data;
  logic        out_valid;
  logic        out_last;
  logic        out_crc_fail;
  logic        busy;
  logic        cw_done;
  logic        crc_fail;
  logic [31:0] decode_cycles;
  logic [3:0]  decode_iterations;

  decode_control u_ctrl (
    .clk               (clk),
    .rst_n             (rst_n),
    .iterations        (4'd8),
    .cw_ready          (cw_ready),
    .cw_take           (cw_take),
    .cw_release        (cw_release),
    .chbuf_busy        (cw_ready),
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
    .llr_rd_en         (outer_rd_en),
    .llr_wr_en         (outer_wr_en),
    .llr_addr          (outer_addr),
    .llr_lane          (outer_lane),
    .llr_wdata         (outer_wdata),
    .llr_rdata         (outer_rdata),
    .out_data          (out_data),
    .out_valid         (out_valid),
    .out_last          (out_last),
    .out_crc_fail      (out_crc_fail),
    .out_ready         (1'b1),
    .busy              (busy),
    .cw_done           (cw_done),
    .crc_fail          (crc_fail),
    .decode_cycles     (decode_cycles),
    .decode_iterations (decode_iterations)
  );

  // Inner and outer requests enter the interleaver with equal depth to the banks, so
  // two that enter in one cycle and share a bank would meet there.
  int errors = 0;
  int cycle = 0;
  int delivered = 0;
  int word_index = 0;
  int take_cycle [CODEWORDS];

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (cw_take) begin
      take_cycle[taken] <= cycle;
    end
    if ((inner_rd_en && ((outer_rd_en[3:0] | outer_wr_en[3:0]) != '0))
        || (inner_wr_en && ((outer_rd_en[7:4] | outer_wr_en[7:4]) != '0))) begin
      $display("%0d: inner and outer requests on one bank", cycle);
      errors <= errors + 1;
    end
    if (out_valid) begin
      if (out_data !== words[delivered * OUT_WORDS + word_index] || out_last != (word_index == OUT_WORDS - 1)
          || out_crc_fail != (out_last && crc_fail_of[delivered][0])) begin
        if (errors < 10) begin
          $display("codeword %0d word %0d: %h last %b crc %b, model %h", delivered, word_index, out_data, out_last,
                   out_crc_fail, words[delivered * OUT_WORDS + word_index]);
        end
        errors <= errors + 1;
      end
      if (word_index == OUT_WORDS - 1) begin
        word_index <= 0;
        delivered <= delivered + 1;
      end else begin
        word_index <= word_index + 1;
      end
    end
    if (cw_done) begin
      $display("codeword %0d: decode_cycles %0d, %0d iterations, CRC %s, %0d cycles after the previous take", delivered - 1,
               decode_cycles, decode_iterations, crc_fail ? "failed" : "passed",
               delivered > 1 ? take_cycle[delivered - 1] - take_cycle[delivered - 2] : 0);
      if (decode_cycles > 75600 || decode_iterations != 4'd8) begin
        errors <= errors + 1;
      end
    end
  end

  initial begin
    $readmemh({VECTORS, "counts.hex"}, counts);
    $readmemh({VECTORS, "words.hex"}, words);
    $readmemh({VECTORS, "crc_fail.hex"}, crc_fail_of);
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);
    waiting = CODEWORDS;
    while (delivered < CODEWORDS && cycle < 250000) begin
      @(posedge clk);
    end
    repeat (5) @(posedge clk);
    if (delivered < CODEWORDS) begin
      $display("only %0d codewords delivered", delivered);
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
