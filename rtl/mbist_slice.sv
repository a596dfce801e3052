// March C- slice of one SRAM wrapper: drives the macro's BIST port and checks its read data
module mbist_slice
  import ppmrx_pkg::*;
#(
  parameter int ADDR_BITS = 10
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  mbist_cmd_t           cmd,
  input  logic [63:0]          dout,
  output logic                 hold,
  output logic                 bist_en,
  output logic                 bist_men,
  output logic                 bist_wen,
  output logic                 bist_ren,
  output logic [ADDR_BITS-1:0] bist_addr,
  output logic [63:0]          bist_din,
  output mbist_result_t        result
);

  // a smaller macro skips the upper addresses
  logic access_in_range;
  logic compare_in_range;

  assign access_in_range = (cmd.addr >> ADDR_BITS) == '0;
  assign compare_in_range = (cmd.compare_addr >> ADDR_BITS) == '0;

  // pin registers
  logic data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= 1'b0;
      bist_en <= 1'b0;
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_addr <= '0;
      data <= 1'b0;
    end else begin
      hold <= cmd.hold;
      bist_en <= cmd.enable;
      bist_men <= cmd.men && access_in_range;
      bist_wen <= cmd.wen;
      bist_ren <= cmd.ren;
      bist_addr <= cmd.addr[ADDR_BITS-1:0];
      data <= cmd.data;
    end
  end

  assign bist_din = {64{data}};

  // compare stage, in step with the A_DOUT register
  logic                      clear;
  logic                      compare;
  logic                      expect_data;
  logic [BIST_ADDR_BITS-1:0] compare_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear <= 1'b0;
      compare <= 1'b0;
      expect_data <= 1'b0;
      compare_addr <= '0;
    end else begin
      clear <= cmd.clear;
      compare <= cmd.compare && compare_in_range;
      expect_data <= cmd.expect_data;
      compare_addr <= cmd.compare_addr;
    end
  end

  logic mismatch;

  assign mismatch = compare && (dout != {64{expect_data}});

  // fail flag and first failing address
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result <= '0;
    end else if (clear) begin
      result <= '0;
    end else if (mismatch && !result.fail) begin
      result.fail <= 1'b1;
      result.fail_addr <= compare_addr;
    end
  end

endmodule
