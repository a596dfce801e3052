// Flip-flop store of one window, one write and one read per cycle
module outer_store #(
  parameter int DEPTH = 32,
  parameter int ADDRESS_BITS = 5,
  parameter int WIDTH = 24
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_enable,
  input  logic                    write,
  input  logic [ADDRESS_BITS-1:0] write_address,
  input  logic [WIDTH-1:0]        write_data,
  input  logic [ADDRESS_BITS-1:0] read_address,
  output logic [WIDTH-1:0]        read_data
);

  logic [WIDTH-1:0] stored [DEPTH];

  // A row is written once per window, so each row has its own clock gate. A read of the
  // row being written returns the old contents.
  for (genvar row = 0; row < DEPTH; row++) begin : g_row
    logic row_clk;
    logic [WIDTH-1:0] contents;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write && write_address == ADDRESS_BITS'(row)),
      .test_enable (test_enable),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk or negedge rst_n) begin
      if (!rst_n) begin
        contents <= '0;
      end else begin
        contents <= write_data;
      end
    end

    assign stored[row] = contents;
  end

  assign read_data = stored[read_address];

endmodule
