// A requester's own copy of the BIST status, and its request to the core.
// From a start until the core's answer arrives the copy shows busy and hides done and
// pass. Done stays hidden after a start, a refusal or a reset until a round shows that
// a run has gone since this port's request reached the core or since the core end's
// reset (ran), so a read never returns the result of a run from before the request,
// and the result shows even when no round arrived while the run went. A start that
// comes before the core has seen the previous request fall waits, already showing busy.
module bist_requester
  import ppmrx_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        start,
  input  logic                        update,
  input  logic [BIST_STATUS_BITS-1:0] core_status,
  input  logic                        answered,
  input  logic                        refused_answer,
  input  logic                        ran,
  input  logic                        link_up,
  output logic                        request,
  output logic [BIST_STATUS_BITS-1:0] status
);

  logic request_held;
  logic waiting;
  logic closing;
  logic busy;
  logic refused;
  logic hidden;
  logic running;
  logic taken;
  logic closed;

  assign running = core_status[2];
  assign taken = start && !waiting;
  assign closed = closing && update && !answered;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_held <= 1'b0;
      waiting <= 1'b0;
      closing <= 1'b0;
      busy <= 1'b0;
      refused <= 1'b0;
      hidden <= 1'b1;
    end else begin
      if (closed) begin
        closing <= 1'b0;
      end

      if (taken) begin
        waiting <= 1'b1;
        request_held <= !closing || closed;
        busy <= 1'b1;
        refused <= 1'b0;
        hidden <= 1'b1;
      end else if (waiting && !request_held) begin
        request_held <= closed;
      end else if (waiting && update && answered) begin
        request_held <= 1'b0;
        waiting <= 1'b0;
        closing <= 1'b1;
        refused <= refused_answer;
        busy <= !refused_answer;
        if (ran) begin
          hidden <= 1'b0;
        end
      end else if (!waiting && update) begin
        if (ran) begin
          hidden <= 1'b0;
        end
        if (!running) begin
          busy <= 1'b0;
        end
      end
    end
  end

  // A request waits until the core end has been reset since this end's reset and has
  // seen the request low (link_up), because that end only takes a rising request.
  assign request = request_held && link_up;

  always_comb begin
    status = core_status;
    status[0] = core_status[0] && !hidden;
    status[1] = core_status[1] && !hidden;
    status[2] = busy && (waiting || running);
    status[3] = refused;
  end

endmodule
