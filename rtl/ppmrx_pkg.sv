// Shared sizes, formats and bus types of the PPM receiver
package ppmrx_pkg;

  // code and frame
  localparam int INFO_BITS = 7526;
  localparam int CRC_BITS = 32;
  localparam int TAIL_BITS = 2;
  localparam int OUTER_IN_BITS = INFO_BITS + CRC_BITS + TAIL_BITS;
  localparam int CODE_BITS = 2 * OUTER_IN_BITS;
  localparam int SYMBOLS = CODE_BITS / 4;
  localparam int MARKER_SYMBOLS = 16;
  localparam int DATA_SLOTS = 16;
  localparam int GUARD_SLOTS = 4;
  localparam int SYMBOL_SLOTS = DATA_SLOTS + GUARD_SLOTS;
  localparam int OUTER_STEPS = OUTER_IN_BITS / 2;
  localparam int OUT_WORDS = (INFO_BITS + 31) / 32;
  localparam int SYMBOL_INDEX_BITS = 12;

  // quadratic permutation pi(j) = (QPP_F1 j + QPP_F2 j^2) mod CODE_BITS
  localparam int QPP_F1 = 11;
  localparam int QPP_F2 = 210;

  // CRC-32, x^32+x^29+x^18+x^14+x^3+1, register starts at all ones
  localparam logic [31:0] CRC_POLY = 32'h2004_4009;

  // time tags
  localparam int TAG_LANES = 4;
  localparam int TAG_BITS = 16;
  localparam int TDC_PER_CYCLE = 64;

  // channel buffer: two symbols of 16 two-bit counts per word
  localparam int CHBUF_WORDS = SYMBOLS / 2;
  localparam int CHBUF_DEPTH = 1024;
  localparam int CHBUF_ADDR_BITS = 11;
  localparam int CHBUF_RD_LATENCY = 2;

  // LLR memories: bit i in bank i mod 4, word i / 32, lane (i / 4) mod 8
  localparam int LLR_BITS = 6;
  localparam int LLR_BANKS = 4;
  localparam int LLR_LANES = 8;
  localparam int LLR_DEPTH = 512;
  localparam int LLR_ADDR_BITS = 9;
  localparam int LLR_RD_LATENCY = 8;

  // decoder sizing
  localparam int DEFAULT_ITERATIONS = 8;

  // memory BIST
  localparam int MACROS = 12;
  localparam int BIST_ADDR_BITS = 10;
  localparam int BIST_STATUS_BITS = 4 + MACROS + MACROS * BIST_ADDR_BITS;

  // Broadcast from mbist_ctrl to every SRAM wrapper, registered again in each slice.
  // hold keeps the functional A_MEN low, and the compare fields refer to the access
  // issued two cycles earlier, whose data is then in the wrapper's A_DOUT register.
  typedef struct packed {
    logic                      hold;
    logic                      enable;
    logic                      men;
    logic                      wen;
    logic                      ren;
    logic [BIST_ADDR_BITS-1:0] addr;
    logic                      data;
    logic                      clear;
    logic                      compare;
    logic                      expect_data;
    logic [BIST_ADDR_BITS-1:0] compare_addr;
  } mbist_cmd_t;

  // returned by each SRAM wrapper's slice
  typedef struct packed {
    logic                      fail;
    logic [BIST_ADDR_BITS-1:0] fail_addr;
  } mbist_result_t;

endpackage
