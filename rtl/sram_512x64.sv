// 512x64 single-port SRAM with its A_DOUT register and March C- slice
module sram_512x64
  import ppmrx_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          men,
  input  logic          wen,
  input  logic          ren,
  input  logic [8:0]    addr,
  input  logic [63:0]   din,
  input  logic [63:0]   bm,
  output logic [63:0]   dout,
  input  mbist_cmd_t    bist_cmd,
  output mbist_result_t bist_result
);

  logic        hold;
  logic        bist_en;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [8:0]  bist_addr;
  logic [63:0] bist_din;
  logic [63:0] macro_dout;
  logic        macro_men;

  mbist_slice #(
    .ADDR_BITS (9)
  ) u_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .cmd       (bist_cmd),
    .dout      (dout),
    .hold      (hold),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .result    (bist_result)
  );

  assign macro_men = men && !hold;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (bm),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({64{1'b1}})
  );

  // read data register at the macro pins, shared with the slice
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dout <= '0;
    end else begin
      dout <= macro_dout;
    end
  end

endmodule
