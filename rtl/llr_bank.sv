// One LLR bank: a 512x64 macro holding eight 6-bit lanes a word, read and written by lane
module llr_bank
  import ppmrx_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     rd_en,
  input  logic                     wr_en,
  input  logic [LLR_ADDR_BITS-1:0] addr,
  input  logic [2:0]               lane,
  input  logic [LLR_BITS-1:0]      wdata,
  output logic [LLR_BITS-1:0]      rdata,
  input  mbist_cmd_t               bist_cmd,
  output mbist_result_t            bist_result
);

  localparam int LANE_FIELD = LLR_LANES * LLR_BITS;

  // request register at the bank end of the port
  logic                     read_request;
  logic                     write_request;
  logic [LLR_ADDR_BITS-1:0] request_addr;
  logic [2:0]               request_lane;
  logic [LLR_BITS-1:0]      request_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_request <= 1'b0;
      write_request <= 1'b0;
      request_addr <= '0;
      request_lane <= '0;
      request_data <= '0;
    end else begin
      read_request <= rd_en;
      write_request <= wr_en;
      request_addr <= addr;
      request_lane <= lane;
      request_data <= wdata;
    end
  end

  // a write in the same cycle as a read wins, and that read returns nothing
  logic [63:0] write_word;
  logic [63:0] write_mask;
  logic [63:0] read_word;

  assign write_word = {{(64 - LANE_FIELD){1'b0}}, {LLR_LANES{request_data}}};
  assign write_mask = {{(64 - LANE_FIELD){1'b0}}, LANE_FIELD'({LLR_BITS{1'b1}}) << (LLR_BITS * request_lane)};

  sram_512x64 u_sram (
    .clk         (clk),
    .rst_n       (rst_n),
    .men         (read_request || write_request),
    .wen         (write_request),
    .ren         (read_request && !write_request),
    .addr        (request_addr),
    .din         (write_word),
    .bm          (write_mask),
    .dout        (read_word),
    .bist_cmd    (bist_cmd),
    .bist_result (bist_result)
  );

  // lane select of the returned word, then the read data register
  logic       read_pending [2];
  logic [2:0] lane_pending [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= '{default: 1'b0};
      lane_pending <= '{default: '0};
      rdata <= '0;
    end else begin
      read_pending[0] <= read_request && !write_request;
      lane_pending[0] <= request_lane;
      read_pending[1] <= read_pending[0];
      lane_pending[1] <= lane_pending[0];
      if (read_pending[1]) begin
        rdata <= read_word[LLR_BITS*lane_pending[1] +: LLR_BITS];
      end
    end
  end

endmodule
