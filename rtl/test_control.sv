// Core reset and clock-gate test enable
module test_control (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,
  output logic core_rst_n,
  output logic cg_test_en
);

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // test_mode comes from tck but holds still for the whole test
  assign cg_test_en = test_mode && scan_en;

endmodule
