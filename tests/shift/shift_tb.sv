// Scan shift through every chain of the gate-level ppmrx, entered and left through the TAP
`timescale 1ns/1ps

module shift_tb;

  `include "chains.svh"

  localparam int CHAINS = 8;
  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] SCAN_MODE = 4'b1001;
  localparam logic [31:0] IDCODE_VALUE = 32'h10A5_C001;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        tck = 1'b0;
  logic        rst_n = 1'b0;
  logic        ahb_hresetn = 1'b0;
  logic        trst_n = 1'b0;
  logic [3:0]  tag_valid = '0;
  logic [63:0] tag_time = '0;
  logic        out_ready = 1'b1;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready = 1'b1;
  logic        jtag_tms = 1'b1;
  logic        jtag_tdi = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;

  wire [31:0]  out_data;
  wire         out_valid;
  wire         out_last;
  wire         out_crc_fail;
  wire         ahb_hreadyout;
  wire [31:0]  ahb_hrdata;
  wire         ahb_hresp;
  wire         ahb_irq;
  wire         jtag_tdo;
  wire         jtag_tdo_en;
  wire [7:0]   scan_out;

  ppmrx dut (
    .clk (clk), .rst_n (rst_n),
    .tag_valid (tag_valid), .tag_time (tag_time),
    .out_data (out_data), .out_valid (out_valid), .out_last (out_last), .out_crc_fail (out_crc_fail),
    .out_ready (out_ready),
    .hclk (hclk), .ahb_hresetn (ahb_hresetn), .ahb_hsel (ahb_hsel), .ahb_haddr (ahb_haddr),
    .ahb_htrans (ahb_htrans), .ahb_hwrite (ahb_hwrite), .ahb_hsize (ahb_hsize), .ahb_hwdata (ahb_hwdata),
    .ahb_hready (ahb_hready), .ahb_hreadyout (ahb_hreadyout), .ahb_hrdata (ahb_hrdata), .ahb_hresp (ahb_hresp),
    .ahb_irq (ahb_irq),
    .tck (tck), .trst_n (trst_n), .jtag_tms (jtag_tms), .jtag_tdi (jtag_tdi), .jtag_tdo (jtag_tdo),
    .jtag_tdo_en (jtag_tdo_en),
    .scan_en (scan_en), .scan_in (scan_in), .scan_out (scan_out)
  );

  // The tester drives clk and hclk in phase at the 25 MHz shift rate throughout.
  always #20.0 begin
    clk = ~clk;
    hclk = ~hclk;
  end

  always #25.0 tck = ~tck;

  int failures = 0;

  function automatic void fail(string message);
    failures++;
    $display("FAIL %s", message);
  endfunction

  // TAP
  task automatic tap_step(input logic tms, input logic tdi, output logic tdo, output logic tdo_en);
    @(negedge tck);
    jtag_tms = tms;
    jtag_tdi = tdi;
    @(posedge tck);
    tdo = jtag_tdo;
    tdo_en = jtag_tdo_en;
  endtask

  task automatic load_instruction(input logic [3:0] code, input string name);
    logic       tdo;
    logic       tdo_en;
    logic [3:0] captured;
    tap_step(1'b1, 1'b0, tdo, tdo_en);
    tap_step(1'b1, 1'b0, tdo, tdo_en);
    tap_step(1'b0, 1'b0, tdo, tdo_en);
    tap_step(1'b0, 1'b0, tdo, tdo_en);
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      tap_step(bit_index == 3, code[bit_index], tdo, tdo_en);
      captured[bit_index] = tdo;
      if (tdo_en !== 1'b1)
        fail($sformatf("jtag_tdo_en low in Shift-IR while loading %s", name));
    end
    tap_step(1'b1, 1'b0, tdo, tdo_en);
    tap_step(1'b0, 1'b0, tdo, tdo_en);
    if (captured !== 4'b0001)
      fail($sformatf("Capture-IR gave %b while loading %s, 0001 expected", captured, name));
  endtask

  task automatic read_idcode(output logic [31:0] value);
    logic tdo;
    logic tdo_en;
    tap_step(1'b1, 1'b0, tdo, tdo_en);
    tap_step(1'b0, 1'b0, tdo, tdo_en);
    tap_step(1'b0, 1'b0, tdo, tdo_en);
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      tap_step(bit_index == 31, 1'b0, tdo, tdo_en);
      value[bit_index] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo, tdo_en);
    tap_step(1'b0, 1'b0, tdo, tdo_en);
  endtask

  // patterns: zeros to flush, one marker bit, zeros, then a different pseudo-random stream per chain
  int longest;
  int flush;
  int marker;
  int total;
  bit stream [CHAINS][];

  function automatic void make_streams();
    longest = 0;
    foreach (CHAIN_LENGTH[chain])
      longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
    flush = longest + 64;
    marker = flush;
    total = marker + 33 + 2 * longest;
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [30:0] lfsr = 31'h1234_5678 ^ (31'(chain + 1) * 31'h0BAD_F00D);
      stream[chain] = new[total];
      for (int cycle = 0; cycle < total; cycle++) begin
        lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
        stream[chain][cycle] = cycle == marker ? 1'b1 : cycle > marker + 32 ? lfsr[0] : 1'b0;
      end
    end
  endfunction

  // One shift per rising edge. At the falling edge scan_out holds what the chain's last
  // flop took at the previous rising edge, so bit k of the stream is due there before edge k + length.
  int compared [CHAINS];
  int mismatches [CHAINS];
  int arrival [CHAINS];

  task automatic shift_all();
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain] = 0;
      mismatches[chain] = 0;
      arrival[chain] = -1;
    end
    for (int cycle = 0; cycle < total; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source = cycle - CHAIN_LENGTH[chain];
        if (cycle > marker && arrival[chain] < 0 && scan_out[chain] === 1'b1)
          arrival[chain] = cycle - marker;
        if (source >= 0) begin
          compared[chain]++;
          if (scan_out[chain] !== stream[chain][source]) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3)
              $display("chain %0d: bit %0d of the stream came out as %b at shift %0d", chain, source,
                       scan_out[chain], cycle);
          end
        end
        scan_in[chain] = stream[chain][cycle];
      end
    end
  endtask

  // outputs after leaving test mode
  task automatic check_outputs(input string when, input bit released);
    $display("OUTPUTS %s out_data=%h out_valid=%b out_last=%b out_crc_fail=%b ahb_hreadyout=%b ahb_hrdata=%h ahb_hresp=%b ahb_irq=%b jtag_tdo=%b jtag_tdo_en=%b scan_out=%b macro_bist_enable=%b",
             when, out_data, out_valid, out_last, out_crc_fail, ahb_hreadyout, ahb_hrdata, ahb_hresp, ahb_irq,
             jtag_tdo, jtag_tdo_en, scan_out, macro_bist_enable);
    if (out_valid !== 1'b0)
      fail($sformatf("out_valid is %b %s", out_valid, when));
    if (out_last !== 1'b0)
      fail($sformatf("out_last is %b %s", out_last, when));
    if (out_crc_fail !== 1'b0)
      fail($sformatf("out_crc_fail is %b %s", out_crc_fail, when));
    if (ahb_hresp !== 1'b0)
      fail($sformatf("ahb_hresp is %b %s", ahb_hresp, when));
    if (ahb_irq !== 1'b0)
      fail($sformatf("ahb_irq is %b %s", ahb_irq, when));
    if (jtag_tdo_en !== 1'b0)
      fail($sformatf("jtag_tdo_en is %b %s", jtag_tdo_en, when));
    if (scan_out !== 8'b0)
      fail($sformatf("scan_out is %b %s, low outside test mode expected", scan_out, when));
    if (macro_bist_enable !== '0)
      fail($sformatf("A_BIST_EN is %b %s", macro_bist_enable, when));
    if (released && ahb_hreadyout !== 1'b1)
      fail($sformatf("ahb_hreadyout is %b %s", ahb_hreadyout, when));
  endtask

  initial begin
    logic [31:0] idcode;
    make_streams();
    $display("%0d shifts per chain", total);

    // reset
    repeat (4) @(posedge clk);
    @(negedge tck);
    trst_n = 1'b1;
    jtag_tms = 1'b0;
    @(posedge hclk);
    rst_n = 1'b1;
    ahb_hresetn = 1'b1;
    repeat (8) @(posedge clk);

    // into test mode
    load_instruction(SCAN_MODE, "SCAN_MODE");
    repeat (2) @(posedge clk);
    @(negedge clk);
    scan_en = 1'b1;

    shift_all();
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops expected, marker out after %0d shifts, %0d of %0d bits wrong", chain,
               CHAIN_LENGTH[chain], arrival[chain], mismatches[chain], compared[chain]);
      if (mismatches[chain] != 0 || arrival[chain] != CHAIN_LENGTH[chain])
        fail($sformatf("chain %0d does not shift through %0d flops", chain, CHAIN_LENGTH[chain]));
    end

    // Leave test mode with both resets held, since the reset synchronizers still hold the last pattern.
    @(negedge clk);
    scan_en = 1'b0;
    rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    load_instruction(IDCODE, "IDCODE");
    repeat (3) @(posedge clk);
    @(negedge clk);
    check_outputs("with the resets held", 1'b0);
    @(posedge hclk);
    #1;
    rst_n = 1'b1;
    ahb_hresetn = 1'b1;
    repeat (200) @(posedge clk);
    @(negedge clk);
    check_outputs("after the resets", 1'b1);

    read_idcode(idcode);
    if (idcode !== IDCODE_VALUE)
      fail($sformatf("IDCODE reads %h after leaving test mode", idcode));
    @(negedge tck);
    check_outputs("after the IDCODE read", 1'b1);

    if (failures == 0)
      $display("SHIFT BENCH PASS: %0d chains shifted, test mode left cleanly", CHAINS);
    else
      $display("SHIFT BENCH FAIL: %0d failures", failures);
    $finish;
  end

endmodule
