// Replays a converted hand-off test procedure (+tap=VECTORS or +ahb=VECTORS) on a gate-level ppmrx
`timescale 1ns/1ps

module procedure_tb;

  localparam int MAX_SCAN_BITS = 1024;
  localparam int MACROS = 12;
  localparam logic [11:0] REG_BIST_STATUS = 12'h064;
  localparam logic [11:0] REG_BIST_FAIL_ADDR = 12'h080;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [3:0]  tag_valid = '0;
  logic [63:0] tag_time = '0;
  wire  [31:0] out_data;
  wire         out_valid;
  wire         out_last;
  wire         out_crc_fail;
  logic        out_ready = 1'b1;
  logic        hclk = 1'b0;
  logic        ahb_hresetn = 1'b0;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  wire         ahb_hready;
  wire         ahb_hreadyout;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hresp;
  wire         ahb_irq;
  logic        tck = 1'b0;
  logic        trst_n = 1'b0;
  logic        jtag_tms = 1'b1;
  logic        jtag_tdi = 1'b0;
  wire         jtag_tdo;
  wire         jtag_tdo_en;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  ppmrx dut (.*);

  // one slave on the bus
  assign ahb_hready = ahb_hreadyout;

  // clocks of the sign-off bench, with the same phases
  always #4.855 clk = ~clk;

  initial begin
    #3.317;
    forever #10.0 hclk = ~hclk;
  end

  initial begin
    #7.071;
    forever #25.0 tck = ~tck;
  end

  // ahb_hresetn follows its target just after a rising edge of hclk, as AMBA releases it
  logic hresetn_target = 1'b0;

  initial forever begin
    @(posedge hclk);
    #1;
    ahb_hresetn = hresetn_target;
  end

  int    mismatches = 0;
  string procedure = "";

  function automatic void mismatch(input string message);
    mismatches++;
    if (mismatches <= 40)
      $display("MISMATCH %0t ns: %s", $realtime, message);
  endfunction

  task automatic finish();
    if (mismatches == 0)
      $display("PROCEDURE PASS (%s)", procedure);
    else
      $display("PROCEDURE FAIL (%s): %0d mismatches", procedure, mismatches);
    $finish;
  endtask

  initial begin
    #3ms;
    mismatch("watchdog: the procedure did not end within 3 ms");
    finish();
  end

  function automatic string macro_name(input int k);
    string names [MACROS];
    names = '{"CB0", "CB1", "CB2", "CB3", "A0", "A1", "A2", "A3", "B0", "B1", "B2", "B3"};
    return names[k];
  endfunction

  // TAP vectors

  int  tck_cycles = 0;
  int  bits_compared = 0;
  int  scan_line = 0;
  int  scan_bit = -1;
  int  scan_length = 0;
  int  scan_header = 0;
  int  scan_data = 0;
  int  scan_errors = 0;
  byte scan_kind = "D";
  logic [MAX_SCAN_BITS-1:0] scan_out_bits;
  logic [MAX_SCAN_BITS-1:0] scan_expected;
  logic [MAX_SCAN_BITS-1:0] scan_mask;

  task automatic tap_cycle(input logic tms, input logic tdi, output logic tdo, output logic tdo_en);
    @(negedge tck);
    #1;
    jtag_tms = tms;
    jtag_tdi = tdi;
    @(posedge tck);
    tdo = jtag_tdo;
    tdo_en = jtag_tdo_en;
    tck_cycles++;
  endtask

  // The result register of MBIST: done, pass, busy, refused, the fail flags, and ten address bits per macro.
  function automatic void report_mbist(input logic [135:0] result, input int line);
    $display("MBIST result (SVF line %0d): done %b pass %b busy %b refused %b fail flags 0x%03h",
             line, result[0], result[1], result[2], result[3], result[15:4]);
    for (int k = 0; k < MACROS; k++)
      if (result[4 + k])
        $display("MBIST macro %0d (%s): first failing address %0d", k, macro_name(k), result[10 * k + 16 +: 10]);
  endfunction

  task automatic run_tap(input string path);
    int    file;
    string text;
    int    line;
    int    fields;
    int    tms;
    int    tdi;
    int    tdo_expected;
    int    tdo_mask;
    int    enable_expected;
    int    value;
    logic  tdo;
    logic  tdo_en;
    logic [14:0] drive_mask;
    logic [14:0] drive;
    logic [14:0] expect_mask;
    logic [14:0] expected;
    logic [14:0] outputs;
    bit    ended;

    file = $fopen(path, "r");
    if (file == 0) begin
      mismatch($sformatf("cannot open %s", path));
      finish();
    end
    ended = 1'b0;
    while (!ended && $fgets(text, file) > 0) begin
      if (text.substr(0, 2) == "END")
        ended = 1'b1;
      else case (text[0])
        "#", "\n": ;

        "C": begin
          fields = $sscanf(text, "C %d %d %d %d %d %d", tms, tdi, tdo_expected, tdo_mask, enable_expected, line);
          if (fields != 6) begin
            mismatch($sformatf("unreadable vector: %s", text));
            finish();
          end
          tap_cycle(tms[0], tdi[0], tdo, tdo_en);
          if (tdo_en !== enable_expected[0])
            mismatch($sformatf("SVF line %0d: jtag_tdo_en %b, expected %0d", line, tdo_en, enable_expected));
          if (scan_bit >= 0) begin
            scan_out_bits[scan_bit] = tdo;
            scan_expected[scan_bit] = tdo_expected[0];
            scan_mask[scan_bit] = tdo_mask[0];
            scan_bit++;
          end
          if (tdo_mask[0]) begin
            bits_compared++;
            if (tdo !== tdo_expected[0]) begin
              scan_errors++;
              mismatches++;
            end
          end
        end

        "S": begin
          fields = $sscanf(text, "S %c %d %d %d %d", scan_kind, scan_length, scan_header, scan_data, scan_line);
          if (fields != 5 || scan_length > MAX_SCAN_BITS) begin
            mismatch($sformatf("unreadable vector: %s", text));
            finish();
          end
          scan_bit = 0;
          scan_errors = 0;
          scan_out_bits = '0;
          scan_expected = '0;
          scan_mask = '0;
        end

        "E": begin
          if (scan_bit != scan_length)
            mismatch($sformatf("SVF line %0d: scan of %0d bits ended after %0d", scan_line, scan_length, scan_bit));
          if (scan_errors > 0)
            $display("MISMATCH SVF line %0d: %s %0d bits, TDO 0x%0h, expected 0x%0h under mask 0x%0h (%0d bits differ)",
                     scan_line, scan_kind == "I" ? "SIR" : "SDR", scan_length, scan_out_bits, scan_expected,
                     scan_mask, scan_errors);
          if (scan_kind == "M")
            report_mbist(scan_out_bits[scan_header +: 136], scan_line);
          scan_bit = -1;
        end

        "T": begin
          fields = $sscanf(text, "T %d %d", value, line);
          if (fields != 2) begin
            mismatch($sformatf("unreadable vector: %s", text));
            finish();
          end
          @(negedge tck);
          #1;
          trst_n = value[0];
        end

        // drives just after the falling edge of tck, compares at the rising edge
        "P": begin
          fields = $sscanf(text, "P %h %h %h %h %d %d", drive_mask, drive, expect_mask, expected, tms, line);
          if (fields != 6) begin
            mismatch($sformatf("unreadable vector: %s", text));
            finish();
          end
          @(negedge tck);
          #1;
          jtag_tms = tms[0];
          jtag_tdi = 1'b0;
          if (drive_mask[0])
            rst_n = drive[0];
          if (drive_mask[1])
            hresetn_target = drive[1];
          if (drive_mask[2])
            scan_en = drive[2];
          @(posedge tck);
          tck_cycles++;
          outputs = {scan_out, jtag_tdo_en, ahb_irq, ahb_hresp, ahb_hreadyout, out_crc_fail, out_last, out_valid};
          if (((outputs ^ expected) & expect_mask) != '0)
            mismatch($sformatf("SVF line %0d: PIO outputs 0x%04h, expected 0x%04h under mask 0x%04h",
                               line, outputs, expected, expect_mask));
          if (drive_mask[1] && ahb_hresetn !== drive[1])
            mismatch($sformatf("SVF line %0d: ahb_hresetn not applied within the cycle", line));
        end

        default: begin
          mismatch($sformatf("unreadable vector: %s", text));
          finish();
        end
      endcase
    end
    $fclose(file);
    if (!ended)
      mismatch($sformatf("%s ends without END", path));
    $display("TAP: %0d tck cycles, %0d TDO bits compared", tck_cycles, bits_compared);
  endtask

  // AHB-Lite accesses

  // Address phase from the next rising edge of hclk, data phase until hreadyout, which is sampled at the
  // falling edge before the edge that ends the phase.
  task automatic ahb_access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    int waits;
    @(posedge hclk);
    #1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
    ahb_hsize = 3'd2;
    @(negedge hclk);
    if (!ahb_hreadyout)
      mismatch($sformatf("0x%03h: hreadyout low in the address phase", address));
    @(posedge hclk);
    #1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = write ? wdata : 32'h0;
    waits = 0;
    forever begin
      @(negedge hclk);
      if (ahb_hreadyout) begin
        rdata = ahb_hrdata;
        error = ahb_hresp;
        break;
      end
      waits++;
      if (waits > 16) begin
        mismatch($sformatf("0x%03h: hreadyout low for %0d cycles", address, waits));
        finish();
      end
    end
    @(posedge hclk);
    #1;
  endtask

  logic [31:0] bist_status = '0;
  bit          bist_status_read = 1'b0;
  logic [9:0]  fail_address [MACROS];
  bit          fail_address_read [MACROS];

  function automatic void note_read(input logic [11:0] address, input logic [31:0] data);
    if (address == REG_BIST_STATUS) begin
      bist_status = data;
      bist_status_read = 1'b1;
    end
    if (address >= REG_BIST_FAIL_ADDR && address < REG_BIST_FAIL_ADDR + 4 * MACROS) begin
      fail_address[(address - REG_BIST_FAIL_ADDR) / 4] = data[9:0];
      fail_address_read[(address - REG_BIST_FAIL_ADDR) / 4] = 1'b1;
    end
  endfunction

  task automatic run_ahb(input string path);
    int          file;
    string       text;
    int          fields;
    int          line;
    int          accesses;
    int          polls;
    logic [11:0] address;
    logic [31:0] value;
    logic [31:0] mask;
    logic [31:0] data;
    logic        error;
    longint      limit_ns;
    realtime     start;
    bit          ended;

    // power-up: trst_n stays low, as on a chip that does not use the TAP
    repeat (5) @(posedge hclk);
    hresetn_target = 1'b1;
    #4.3 rst_n = 1'b1;

    file = $fopen(path, "r");
    if (file == 0) begin
      mismatch($sformatf("cannot open %s", path));
      finish();
    end
    accesses = 0;
    ended = 1'b0;
    while (!ended && $fgets(text, file) > 0) begin
      if (text.substr(0, 2) == "END")
        ended = 1'b1;
      else case (text[0])
        "#", "\n": ;

        "W": begin
          fields = $sscanf(text, "W %h %h %d", address, value, line);
          if (fields != 3) begin
            mismatch($sformatf("unreadable vector: %s", text));
            finish();
          end
          ahb_access(1'b1, address, value, data, error);
          $display("AHB line %0d: write 0x%03h 0x%08h%s", line, address, value, error ? " ERROR" : "");
          if (error)
            mismatch($sformatf("AHB line %0d: write 0x%03h ended with ERROR", line, address));
          accesses++;
        end

        "R": begin
          fields = $sscanf(text, "R %h %h %h %d", address, value, mask, line);
          if (fields != 4) begin
            mismatch($sformatf("unreadable vector: %s", text));
            finish();
          end
          ahb_access(1'b0, address, '0, data, error);
          note_read(address, data);
          $display("AHB line %0d: read 0x%03h 0x%08h%s", line, address, data, error ? " ERROR" : "");
          if (error)
            mismatch($sformatf("AHB line %0d: read 0x%03h ended with ERROR", line, address));
          else if ((data & mask) !== value)
            mismatch($sformatf("AHB line %0d: read 0x%03h gave 0x%08h, expected 0x%08h under mask 0x%08h",
                               line, address, data, value, mask));
          accesses++;
        end

        "L": begin
          fields = $sscanf(text, "L %h %h %h %d %d", address, value, mask, limit_ns, line);
          if (fields != 5) begin
            mismatch($sformatf("unreadable vector: %s", text));
            finish();
          end
          start = $realtime;
          polls = 0;
          forever begin
            ahb_access(1'b0, address, '0, data, error);
            polls++;
            if (!error && (data & mask) === value)
              break;
            if ($realtime - start > real'(limit_ns)) begin
              mismatch($sformatf("AHB line %0d: poll of 0x%03h still 0x%08h%s after %0d us, expected 0x%08h under mask 0x%08h",
                                 line, address, data, error ? " with ERROR" : "", limit_ns / 1000, value, mask));
              break;
            end
          end
          note_read(address, data);
          $display("AHB line %0d: poll 0x%03h 0x%08h after %0d reads, %0.1f us", line, address, data, polls,
                   ($realtime - start) / 1000.0);
          accesses++;
        end

        default: begin
          mismatch($sformatf("unreadable vector: %s", text));
          finish();
        end
      endcase
    end
    $fclose(file);
    if (!ended)
      mismatch($sformatf("%s ends without END", path));
    if (accesses == 0)
      mismatch($sformatf("%s holds no access", path));

    // fail flags with the first failing addresses read
    if (bist_status_read) begin
      $display("BIST_STATUS 0x%08h: done %b pass %b busy %b refused %b fail flags 0x%03h", bist_status,
               bist_status[0], bist_status[1], bist_status[2], bist_status[3], bist_status[27:16]);
      for (int k = 0; k < MACROS; k++)
        if (bist_status[16 + k]) begin
          if (fail_address_read[k])
            $display("BIST macro %0d (%s): first failing address %0d", k, macro_name(k), fail_address[k]);
          else
            $display("BIST macro %0d (%s): first failing address not read", k, macro_name(k));
        end
    end
    $display("AHB-Lite: %0d accesses", accesses);
  endtask

  initial begin
    string path;
    $timeformat(-9, 1, "", 0);
    foreach (fail_address_read[k])
      fail_address_read[k] = 1'b0;
    if ($value$plusargs("tap=%s", path)) begin
      procedure = path;
      run_tap(path);
    end else if ($value$plusargs("ahb=%s", path)) begin
      procedure = path;
      run_ahb(path);
    end else begin
      mismatch("this bench needs +tap=VECTORS or +ahb=VECTORS");
    end
    repeat (20) @(posedge clk);
    finish();
  end

endmodule
