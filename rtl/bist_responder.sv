// Core end of a BIST requester: one pulse per rising request, and its answer
module bist_responder (
  input  logic clk,
  input  logic rst_n,
  input  logic request,
  input  logic accepted,
  input  logic running,
  output logic bist_req,
  output logic answered,
  output logic refused,
  output logic ready,
  output logic ran
);

  logic request_sync;
  logic request_last;
  logic deciding;

  // Reset high, so that a request still up from before a reset is never taken as new.
  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_last <= 1'b1;
      bist_req <= 1'b0;
      deciding <= 1'b0;
      answered <= 1'b0;
      refused <= 1'b0;
      ready <= 1'b0;
      ran <= 1'b0;
    end else begin
      request_last <= request_sync;
      bist_req <= request_sync && !request_last;
      deciding <= bist_req;
      if (deciding) begin
        answered <= 1'b1;
        refused <= !accepted;
      end else if (!request_sync) begin
        answered <= 1'b0;
      end
      // the request has been seen low since reset, so its next rise is taken as new
      if (!request_sync) begin
        ready <= 1'b1;
      end
      // a run has gone since this port's request reached the core or since reset
      ran <= running || (ran && !bist_req);
    end
  end

endmodule
