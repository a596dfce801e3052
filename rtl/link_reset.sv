// Reset of one end of a crossing, held while either domain is in reset.
// The other domain's reset is caught at once by a reset synchronizer, which stretches
// a short pulse, and then passes two more flops so that it asserts in step with this
// clock and never upsets logic that is still running. In test mode both come from pins.
module link_reset #(
  parameter logic READY_AT_RESET = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic other_rst_n,
  input  logic test_mode,
  output logic other_caught_n,
  output logic other_ready,
  output logic link_rst_n
);

  reset_sync u_catch (
    .clk       (clk),
    .rst_n_in  (other_rst_n),
    .test_mode (test_mode),
    .rst_n_out (other_caught_n)
  );

  sync_2ff #(
    .RESET_VALUE (READY_AT_RESET)
  ) u_settle (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (other_caught_n),
    .q     (other_ready)
  );

  assign link_rst_n = rst_n && (test_mode ? other_rst_n : other_ready);

endmodule
