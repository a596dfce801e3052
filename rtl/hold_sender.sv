// Sending end of a held-register crossing with a toggle handshake
module hold_sender #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             send,
  input  logic [WIDTH-1:0] data_in,
  output logic             load,
  output logic [WIDTH-1:0] data_out,
  output logic             req,
  input  logic             ack
);

  logic ack_sync;

  sync_2ff u_ack (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack),
    .q     (ack_sync)
  );

  // data_out stays put from the toggle until the receiver has answered
  assign load = send && (req == ack_sync);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req <= 1'b0;
      data_out <= '0;
    end else if (load) begin
      req <= !req;
      data_out <= data_in;
    end
  end

endmodule
