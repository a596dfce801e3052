// Four-state reset check: every control output is 0 or 1 once the resets have been released
`timescale 1ns/1ps

module reset_check_tb;

  reg         clk = 1'b0;
  reg         hclk = 1'b0;
  reg         tck = 1'b0;
  reg         rst_n = 1'b0;
  reg         ahb_hresetn = 1'b0;
  reg         trst_n = 1'b0;
  reg  [3:0]  tag_valid = 4'b0;
  reg  [63:0] tag_time = 64'b0;
  reg         out_ready = 1'b1;
  reg         ahb_hsel = 1'b0;
  reg  [11:0] ahb_haddr = 12'b0;
  reg  [1:0]  ahb_htrans = 2'b0;
  reg         ahb_hwrite = 1'b0;
  reg  [2:0]  ahb_hsize = 3'b010;
  reg  [31:0] ahb_hwdata = 32'b0;
  reg         ahb_hready = 1'b1;
  reg         jtag_tms = 1'b1;
  reg         jtag_tdi = 1'b0;
  reg         scan_en = 1'b0;
  reg  [7:0]  scan_in = 8'b0;

  wire [31:0] out_data;
  wire        out_valid;
  wire        out_last;
  wire        out_crc_fail;
  wire        ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire        ahb_hresp;
  wire        ahb_irq;
  wire        jtag_tdo;
  wire        jtag_tdo_en;
  wire [7:0]  scan_out;

  ppmrx dut (
    .clk (clk), .rst_n (rst_n),
    .tag_valid (tag_valid), .tag_time (tag_time),
    .out_data (out_data), .out_valid (out_valid), .out_last (out_last), .out_crc_fail (out_crc_fail), .out_ready (out_ready),
    .hclk (hclk), .ahb_hresetn (ahb_hresetn), .ahb_hsel (ahb_hsel), .ahb_haddr (ahb_haddr), .ahb_htrans (ahb_htrans),
    .ahb_hwrite (ahb_hwrite), .ahb_hsize (ahb_hsize), .ahb_hwdata (ahb_hwdata), .ahb_hready (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout), .ahb_hrdata (ahb_hrdata), .ahb_hresp (ahb_hresp), .ahb_irq (ahb_irq),
    .tck (tck), .trst_n (trst_n), .jtag_tms (jtag_tms), .jtag_tdi (jtag_tdi), .jtag_tdo (jtag_tdo), .jtag_tdo_en (jtag_tdo_en),
    .scan_en (scan_en), .scan_in (scan_in), .scan_out (scan_out)
  );

  always #4.855 clk = ~clk;
  always #10.0 hclk = ~hclk;
  always #25.0 tck = ~tck;

  integer checks = 0;
  integer failures = 0;

  task check;
    input [8*16-1:0] name;
    input [7:0] value;
    begin
      checks = checks + 1;
      if (^value === 1'bx) begin
        failures = failures + 1;
        $display("FAIL %0s is %b after reset", name, value);
      end
    end
  endtask

  // A bad input for the check's own test: the core reset pin is never driven.
  reg undriven_core_reset;

  initial begin
    undriven_core_reset = $test$plusargs("undriven_core_reset");
    if (undriven_core_reset) begin
      rst_n = 1'bx;
    end

    #200;
    if (!undriven_core_reset) begin
      rst_n = 1'b1;
    end
    ahb_hresetn = 1'b1;
    trst_n = 1'b1;

    // long enough for every synchronizer and the handshakes that load the configuration
    #3000;
    check("out_valid", out_valid);
    check("out_last", out_last);
    check("out_crc_fail", out_crc_fail);
    check("ahb_hreadyout", ahb_hreadyout);
    check("ahb_hresp", ahb_hresp);
    check("ahb_irq", ahb_irq);
    check("jtag_tdo_en", jtag_tdo_en);
    check("scan_out", scan_out);
    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) begin
      $fatal(1, "control outputs unknown after reset");
    end
    $finish;
  end

endmodule
