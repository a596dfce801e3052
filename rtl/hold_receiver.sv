// Receiving end of a held-register crossing with a toggle handshake
module hold_receiver #(
  parameter int WIDTH = 32,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             data_rst_n,
  input  logic             req,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out,
  output logic             update,
  output logic             ack
);

  logic req_sync;

  sync_2ff u_req (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_sync)
  );

  logic take;

  assign take = req_sync != ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack <= 1'b0;
      update <= 1'b0;
    end else begin
      ack <= req_sync;
      update <= take;
    end
  end

  // data_in has been held since the toggle, two flops ago
  always_ff @(posedge clk or negedge data_rst_n) begin
    if (!data_rst_n) begin
      data_out <= RESET_VALUE;
    end else if (take) begin
      data_out <= data_in;
    end
  end

endmodule
