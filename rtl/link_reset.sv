// Reset of one end of a crossing, held while either domain is in reset.
// The other domain's reset is caught at once by a reset synchronizer, which stretches
// a short pulse, and then passes two more flops so that it asserts in step with this
// clock and never upsets logic that is still running. That gives domain_rst_n.
// The handshake flops take link_rst_n, which is also held, after a reset of this
// domain, until the partner end of the crossing has been seen in reset. The partner's
// reset is caught at once and seen through two flops, so a short one is never missed.
// An end therefore never takes an answer from, or raises a request to, a partner that
// still holds its state from before this end's reset. In test mode both come from pins.
module link_reset #(
  parameter logic READY_AT_RESET = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic other_rst_n,
  input  logic partner_rst_n,
  input  logic test_mode,
  output logic other_caught_n,
  output logic other_ready,
  output logic domain_rst_n,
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

  assign domain_rst_n = rst_n && (test_mode ? other_rst_n : other_ready);

  // partner end in reset since this domain's reset
  logic partner_caught_n;
  logic partner_down;
  logic partner_reset;

  reset_sync u_partner_catch (
    .clk       (clk),
    .rst_n_in  (partner_rst_n),
    .test_mode (test_mode),
    .rst_n_out (partner_caught_n)
  );

  sync_2ff u_partner_seen (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (!partner_caught_n),
    .q     (partner_down)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partner_reset <= 1'b0;
    end else if (partner_down) begin
      partner_reset <= 1'b1;
    end
  end

  assign link_rst_n = domain_rst_n && (test_mode || partner_reset);

endmodule
