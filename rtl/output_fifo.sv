// Two-entry output FIFO with valid/ready, head entry driven from flops
module output_fifo #(
  parameter int WIDTH = 34
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             full,
  output logic             empty,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic             tail_valid;
  logic [WIDTH-1:0] tail;
  logic             pop;

  assign pop = out_valid && out_ready;
  assign full = out_valid && tail_valid;
  assign empty = !out_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= '0;
      tail_valid <= 1'b0;
      tail <= '0;
    end else begin
      if (pop && tail_valid) begin
        out_data <= tail;
        tail_valid <= push;
        if (push) begin
          tail <= push_data;
        end
      end else if (pop || !out_valid) begin
        out_valid <= push;
        if (push) begin
          out_data <= push_data;
        end
      end else if (push) begin
        tail_valid <= 1'b1;
        tail <= push_data;
      end
    end
  end

endmodule
