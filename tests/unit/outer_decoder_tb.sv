// Unit test of outer_decoder against model/outer_siso.py, with behavioural LLR banks
`timescale 1ns/1ps
module outer_decoder_tb #(
  parameter int WINDOW_BITS = 5
);
  import ppmrx_pkg::*;

  localparam int PASSES = 4;
  localparam int PASS_LIMIT = OUTER_STEPS + 250;
  localparam string VECTORS = "build/outer/vectors/";

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic start = 1'b0;
  logic last = 1'b0;
  logic done;

  logic [7:0]               rd_en;
  logic [7:0]               wr_en;
  logic [LLR_ADDR_BITS-1:0] addr  [8];
  logic [2:0]               lane  [8];
  logic [LLR_BITS-1:0]      wdata [8];
  logic [LLR_BITS-1:0]      rdata [8];

  always #4.855 clk = !clk;

  outer_decoder #(
    .WINDOW_BITS (WINDOW_BITS)
  ) dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .cg_test_en (1'b0),
    .start      (start),
    .last       (last),
    .done       (done),
    .llr_rd_en  (rd_en),
    .llr_wr_en  (wr_en),
    .llr_addr   (addr),
    .llr_lane   (lane),
    .llr_wdata  (wdata),
    .llr_rdata  (rdata)
  );

  // vectors from the model
  logic [7:0] channel   [PASSES * CODE_BITS];
  logic [7:0] expected  [PASSES * CODE_BITS];
  logic [3:0] decisions [PASSES * OUTER_IN_BITS];
  logic [3:0] last_of   [PASSES];

  // banks: a read returns its lane LLR_RD_LATENCY cycles later, and a junk value otherwise
  logic [LLR_BITS-1:0] bank    [8][LLR_DEPTH][LLR_LANES];
  int                  written [8][LLR_DEPTH][LLR_LANES];
  logic [LLR_BITS-1:0] return_data  [8][LLR_RD_LATENCY];
  logic                return_valid [8][LLR_RD_LATENCY];

  int errors = 0;
  int port_errors = 0;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      return_valid[k][0] <= rd_en[k];
      return_data[k][0] <= bank[k][addr[k]][lane[k]];
      for (int d = 1; d < LLR_RD_LATENCY; d++) begin
        return_valid[k][d] <= return_valid[k][d-1];
        return_data[k][d] <= return_data[k][d-1];
      end
      if (wr_en[k]) begin
        bank[k][addr[k]][lane[k]] <= wdata[k];
        written[k][addr[k]][lane[k]] <= written[k][addr[k]][lane[k]] + 1;
      end

      // the outer decoder reads B, writes A, and never both on one bank
      if (rst_n && ((k < 4 && rd_en[k]) || (k >= 4 && wr_en[k]) || (rd_en[k] && wr_en[k]))) begin
        port_errors <= port_errors + 1;
      end
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_return
    assign rdata[k] = return_valid[k][LLR_RD_LATENCY-1] ? return_data[k][LLR_RD_LATENCY-1] : LLR_BITS'(k * 13 + 7);
  end

  task automatic load_pass(input int p);
    for (int i = 0; i < CODE_BITS; i++) begin
      bank[4 + i % 4][i / 32][(i / 4) % 8] = channel[p * CODE_BITS + i][5:0];
    end
    for (int k = 0; k < 4; k++) begin
      for (int w = 0; w < LLR_DEPTH; w++) begin
        for (int l = 0; l < LLR_LANES; l++) begin
          bank[k][w][l] = LLR_BITS'(w + l + k);
          written[k][w][l] = 0;
        end
      end
    end
  endtask

  task automatic check_pass(input int p);
    int mismatches;
    int rewrites;
    mismatches = 0;
    rewrites = 0;
    for (int i = 0; i < CODE_BITS; i++) begin
      int k;
      int w;
      int l;
      logic [LLR_BITS-1:0] want;
      k = i % 4;
      w = i / 32;
      l = (i / 4) % 8;
      if (last_of[p][0]) begin
        if (k == 0) begin
          want = {4'b0000, decisions[p * OUTER_IN_BITS + i / 2][0], decisions[p * OUTER_IN_BITS + i / 2 + 1][0]};
        end else begin
          want = LLR_BITS'(w + l + k);
        end
      end else begin
        want = expected[p * CODE_BITS + i][5:0];
      end
      if (bank[k][w][l] !== want) begin
        if (mismatches < 5) begin
          $display("pass %0d: code bit %0d is %0d, model %0d", p, i, $signed(bank[k][w][l]), $signed(want));
        end
        mismatches++;
      end
      if (written[k][w][l] != ((last_of[p][0] && k != 0) ? 0 : 1)) begin
        rewrites++;
      end
    end
    $display("pass %0d: %0d mismatches, %0d lanes not written exactly once", p, mismatches, rewrites);
    errors += mismatches + rewrites;
  endtask

  // pass length, counted on the clock edges that the decoder sees
  int  pass_cycles = 0;
  bit  in_pass = 1'b0;
  int  done_pulses = 0;

  always_ff @(posedge clk) begin
    if (start) begin
      in_pass <= 1'b1;
      pass_cycles <= 1;
    end else if (in_pass) begin
      pass_cycles <= pass_cycles + 1;
    end
    if (done) begin
      in_pass <= 1'b0;
      done_pulses <= done_pulses + 1;
    end
  end

  initial begin
    int cycles;
    $readmemh({VECTORS, "channel.hex"}, channel);
    $readmemh({VECTORS, "extrinsic.hex"}, expected);
    $readmemh({VECTORS, "decisions.hex"}, decisions);
    $readmemh({VECTORS, "last.hex"}, last_of);

    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    for (int p = 0; p < PASSES; p++) begin
      load_pass(p);
      @(negedge clk);
      start = 1'b1;
      last = last_of[p][0];
      @(negedge clk);
      start = 1'b0;
      last = 1'b0;
      cycles = 0;
      while (!done && cycles < 2 * PASS_LIMIT) begin
        @(negedge clk);
        cycles++;
      end
      $display("pass %0d: start to done in %0d cycles, %0d beyond the %0d steps", p, pass_cycles, pass_cycles - OUTER_STEPS, OUTER_STEPS);
      if (!done || pass_cycles > PASS_LIMIT) begin
        $display("pass %0d: over the limit of %0d cycles", p, PASS_LIMIT);
        errors++;
      end

      // done is a single pulse and nothing is written after it
      repeat (20) begin
        @(negedge clk);
        if (done || wr_en != '0 || rd_en != '0) begin
          $display("pass %0d: activity after done", p);
          errors++;
        end
      end
      if (done_pulses != p + 1) begin
        $display("pass %0d: %0d done pulses so far", p, done_pulses);
        errors++;
      end
      check_pass(p);
    end

    if (port_errors != 0) begin
      $display("%0d cycles with a read of A or a write of B", port_errors);
    end
    if (errors == 0 && port_errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors + port_errors);
    end
    $finish;
  end

endmodule
