// Reset synchronizer: asserted at once, released after two clocks, bypassed in test mode
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic meta;
  logic released;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      meta <= 1'b0;
      released <= 1'b0;
    end else begin
      meta <= 1'b1;
      released <= meta;
    end
  end

  // scan must control every reset from a pin
  assign rst_n_out = test_mode ? rst_n_in : released;

endmodule
