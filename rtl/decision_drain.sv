// Drain of the decisions from bank A0 into output words, with the CRC check
module decision_drain
  import ppmrx_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     start,
  output logic                     reading,
  output logic                     busy,

  output logic                     rd_en,
  output logic [LLR_ADDR_BITS-1:0] rd_addr,
  output logic [2:0]               rd_lane,
  input  logic [LLR_BITS-1:0]      rd_data,

  input  logic                     fifo_full,
  output logic                     push,
  output logic [31:0]              push_data,
  output logic                     push_last,
  output logic                     push_crc_fail
);

  // steps 0 to 3762 hold the information bits, 3763 to 3778 the CRC
  localparam int INFO_STEPS = INFO_BITS / 2;
  localparam int DRAIN_STEPS = (INFO_BITS + CRC_BITS) / 2;
  localparam int LAST_WORD_BITS = INFO_BITS - 32 * (OUT_WORDS - 1);

  // reads, one lane of two decisions per cycle
  logic [SYMBOL_INDEX_BITS-1:0] read_step;
  logic                         read_completes;
  logic                         issue;

  // A read that completes a word is held while the FIFO is full. Words complete every 16
  // steps, far more than the read latency, so no other push can come in between.
  assign read_completes = (read_step[3:0] == 4'hF && read_step < SYMBOL_INDEX_BITS'(INFO_STEPS))
                       || read_step == SYMBOL_INDEX_BITS'(DRAIN_STEPS - 1);
  assign issue = reading && !(read_completes && fifo_full);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_step <= '0;
      rd_en <= 1'b0;
      rd_addr <= '0;
      rd_lane <= '0;
    end else begin
      rd_en <= issue;
      if (issue) begin
        rd_addr <= read_step[SYMBOL_INDEX_BITS-1:3];
        rd_lane <= read_step[2:0];
      end
      if (start) begin
        reading <= 1'b1;
        read_step <= '0;
      end else if (issue) begin
        read_step <= read_step + 1'b1;
        if (read_step == SYMBOL_INDEX_BITS'(DRAIN_STEPS - 1)) begin
          reading <= 1'b0;
        end
      end
    end
  end

  // returns in order, LLR_RD_LATENCY cycles after each read
  logic [LLR_RD_LATENCY-1:0] in_flight;
  logic                      arrive;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else begin
      in_flight <= {in_flight[LLR_RD_LATENCY-2:0], rd_en};
    end
  end

  assign arrive = in_flight[LLR_RD_LATENCY-1];
  assign busy = reading || in_flight != '0;

  // words, computed CRC and received CRC, with the earlier bit in bit 1 of a lane
  logic [SYMBOL_INDEX_BITS-1:0] arrive_step;
  logic                         info;
  logic [29:0]                  word;
  logic [31:0]                  word_next;
  logic [29:0]                  received;
  logic [31:0]                  received_next;
  logic [31:0]                  crc;

  assign info = arrive_step < SYMBOL_INDEX_BITS'(INFO_STEPS);
  assign word_next = {word[29:0], rd_data[1:0]};
  assign received_next = {received[29:0], rd_data[1:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrive_step <= '0;
      word <= '0;
      received <= '0;
    end else if (start) begin
      arrive_step <= '0;
    end else if (arrive) begin
      arrive_step <= arrive_step + 1'b1;
      if (info) begin
        word <= word_next[29:0];
      end else begin
        received <= received_next[29:0];
      end
    end
  end

  decode_crc u_crc (
    .clk    (clk),
    .rst_n  (rst_n),
    .clear  (start),
    .update (arrive && info),
    .bits   (rd_data[1:0]),
    .value  (crc)
  );

  assign push = arrive && ((info && arrive_step[3:0] == 4'hF) || arrive_step == SYMBOL_INDEX_BITS'(DRAIN_STEPS - 1));
  assign push_data = info ? word_next : {word[LAST_WORD_BITS-1:0], {(32 - LAST_WORD_BITS){1'b0}}};
  assign push_last = !info;
  assign push_crc_fail = !info && received_next != crc;

endmodule
