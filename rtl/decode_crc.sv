// CRC-32 register, two bits per update, first bit first
module decode_crc
  import ppmrx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        update,
  input  logic [1:0]  bits,
  output logic [31:0] value
);

  function automatic logic [31:0] shift_in(input logic [31:0] register, input logic bit_in);
    return {register[30:0], 1'b0} ^ ((register[31] ^ bit_in) ? CRC_POLY : 32'h0);
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value <= '1;
    end else if (clear) begin
      value <= '1;
    end else if (update) begin
      value <= shift_in(shift_in(value, bits[1]), bits[0]);
    end
  end

endmodule
