// Channel buffer. Two halves of two 1024x64 macros each take turns between the codeword
// that arrives and the one that is decoded. A half is free, filling, full or being
// decoded, and the full halves are handed to the decoder oldest first. Writes are
// registered once in front of the macros, while reads go straight through so that
// read data returns exactly CHBUF_RD_LATENCY cycles after the request.
module channel_buffer
  import ppmrx_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       word_valid,
  input  logic [63:0]                word_data,
  input  logic                       word_first,
  input  logic                       word_last,
  output logic                       cw_dropped,
  output logic                       cw_ready,
  input  logic                       cw_take,
  input  logic                       cw_release,
  output logic                       busy,
  input  logic                       rd_en,
  input  logic [CHBUF_ADDR_BITS-1:0] rd_addr,
  output logic [63:0]                rd_data,
  input  mbist_cmd_t                 bist_cmd,
  output mbist_result_t              bist_result [4]
);

  typedef enum logic [1:0] {
    FREE,
    FILLING,
    FULL,
    DECODING
  } half_state_t;

  half_state_t          state [2];
  logic                 older;
  logic                 fill_half;
  logic                 filling;
  logic [10:0]          fill_index;
  logic                 read_half;

  // half taken by the next codeword: the one being filled is abandoned, else a free one
  logic [1:0] free;
  logic       start_half;
  logic       start_found;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      free[half] = state[half] == FREE || (state[half] == DECODING && cw_release);
    end
    if (filling) begin
      start_found = 1'b1;
      start_half = fill_half;
    end else if (free[0]) begin
      start_found = 1'b1;
      start_half = 1'b0;
    end else begin
      start_found = free[1];
      start_half = 1'b1;
    end
  end

  // oldest full half
  logic take_half;

  assign take_half = state[older] == FULL ? older : !older;
  assign cw_ready = state[0] == FULL || state[1] == FULL;
  assign busy = state[0] == FULL || state[0] == DECODING || state[1] == FULL || state[1] == DECODING;

  // write request
  logic        write;
  logic        write_half;
  logic [10:0] write_index;

  always_comb begin
    write = 1'b0;
    write_half = fill_half;
    write_index = fill_index;
    if (word_valid && word_first) begin
      write = start_found;
      write_half = start_half;
      write_index = '0;
    end else if (word_valid) begin
      write = filling;
    end
  end

  // half states
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state[0] <= FREE;
      state[1] <= FREE;
      older <= 1'b0;
      fill_half <= 1'b0;
      filling <= 1'b0;
      fill_index <= '0;
      read_half <= 1'b0;
      cw_dropped <= 1'b0;
    end else begin
      cw_dropped <= word_valid && word_first && !start_found;

      if (cw_release) begin
        for (int half = 0; half < 2; half++) begin
          if (state[half] == DECODING) begin
            state[half] <= FREE;
          end
        end
      end

      if (cw_take && cw_ready) begin
        state[take_half] <= DECODING;
        read_half <= take_half;
      end

      if (word_valid && word_first) begin
        filling <= start_found && !word_last;
        fill_half <= start_half;
        fill_index <= 11'd1;
        if (start_found) begin
          state[start_half] <= word_last ? FULL : FILLING;
        end
      end else if (word_valid && filling) begin
        fill_index <= fill_index + 11'd1;
        if (word_last) begin
          filling <= 1'b0;
          state[fill_half] <= FULL;
        end
      end

      // the first half to become full is the older one
      if (word_valid && word_last && write) begin
        if (state[!write_half] != FULL) begin
          older <= write_half;
        end
      end
    end
  end

  // registered write port, shared by both halves
  logic        write_q;
  logic        write_half_q;
  logic [10:0] write_index_q;
  logic [63:0] write_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_q <= 1'b0;
      write_half_q <= 1'b0;
      write_index_q <= '0;
      write_data_q <= '0;
    end else begin
      write_q <= write;
      write_half_q <= write_half;
      write_index_q <= write_index;
      if (write) begin
        write_data_q <= word_data;
      end
    end
  end

  // macro requests: CB(2h) holds words 0..1023 of half h, CB(2h+1) the rest
  logic [3:0] macro_write;
  logic [3:0] macro_read;
  logic [9:0] macro_addr [4];
  logic [63:0] macro_dout [4];

  always_comb begin
    for (int macro = 0; macro < 4; macro++) begin
      macro_write[macro] = write_q && {write_half_q, write_index_q[10]} == 2'(macro);
      macro_read[macro] = rd_en && {read_half, rd_addr[10]} == 2'(macro);
      macro_addr[macro] = macro_read[macro] ? rd_addr[9:0] : write_index_q[9:0];
    end
  end

  for (genvar macro = 0; macro < 4; macro++) begin : g_macro
    sram_1024x64 u_sram (
      .clk         (clk),
      .rst_n       (rst_n),
      .men         (macro_write[macro] || macro_read[macro]),
      .wen         (macro_write[macro]),
      .ren         (macro_read[macro]),
      .addr        (macro_addr[macro]),
      .din         (write_data_q),
      .bm          ({64{1'b1}}),
      .dout        (macro_dout[macro]),
      .bist_cmd    (bist_cmd),
      .bist_result (bist_result[macro])
    );
  end

  // The wrapper registers A_DOUT and the macro holds it between reads, so the read data
  // stays valid as long as we select the macro of the last read.
  logic [1:0] read_macro;
  logic       read_pending;
  logic [1:0] data_macro;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_macro <= '0;
      read_pending <= 1'b0;
      data_macro <= '0;
    end else begin
      read_macro <= {read_half, rd_addr[10]};
      read_pending <= rd_en;
      if (read_pending) begin
        data_macro <= read_macro;
      end
    end
  end

  assign rd_data = macro_dout[data_macro];

endmodule
