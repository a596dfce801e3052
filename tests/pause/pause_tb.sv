// Time tag pauses with and without a restart of the acquisition
module pause_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // block ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [3:0]  tag_valid = '0;
  logic [63:0] tag_time = '0;
  logic [31:0] out_data;
  logic        out_valid;
  logic        out_last;
  logic        out_crc_fail;
  logic        out_ready = 1'b0;
  logic        hclk = 1'b0;
  logic        ahb_hresetn = 1'b0;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        ahb_irq;
  logic        tck = 1'b0;
  logic        trst_n = 1'b0;
  logic        jtag_tms = 1'b1;
  logic        jtag_tdi = 1'b0;
  logic        jtag_tdo;
  logic        jtag_tdo_en;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  ppmrx dut (.*);

  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h040;
  localparam logic [31:0] SLOT_WIDTH_RESET = 32'h0040_0000;
  localparam logic [3:0]  CHANNEL_SCALE_RESET = 4'd12;
  localparam int          STATUS_POLL_CYCLES = 32;

  string test_name = "pause";
  int    mismatches = 0;

  function automatic void report_mismatch(input string message);
    mismatches++;
    if (mismatches <= 40)
      $display("MISMATCH %0t ns: %s", $realtime, message);
  endfunction

  task automatic report_fatal(input string message);
    $display("MISMATCH %0t ns: %s", $realtime, message);
    $finish;
  endtask

  `include "ahb_master.svh"
  `include "tag_driver.svh"
  `include "output_checker.svh"

  // clocks as in the sign-off testbench
  initial forever #(9.71 / 2.0) clk = ~clk;

  initial begin
    #3.317;
    forever #10.0 hclk = ~hclk;
  end

  initial begin
    #7.071;
    forever #25.0 tck = ~tck;
  end

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // case, in stream cycles
  int     pause_from = 100_000;
  int     pause_to = 108_000;
  int     restart_at = -1;
  longint stream_origin = 0;
  int     stream_last = 0;

  function automatic longint now_stream();
    return clk_count - stream_origin;
  endfunction

  // photons seen at the tag ports
  longint tags_seen = 0;

  always @(posedge clk)
    if (rst_n)
      tags_seen += $countones(tag_valid);

  // STATUS over AHB-Lite, and the restart written from the same process so that
  // the two never share the master
  bit          poll_on = 1'b0;
  logic [31:0] status_last = '0;
  longint      restart_written = -1;
  longint      restart_tags = 0;
  bit          restart_cleared = 1'b0;
  longint      gap_found = -1;
  longint      gap_tags = -1;
  longint      framed = -1;
  longint      frame_lost = -1;

  // no read is started just ahead of the restart, so the write goes out in its own cycle
  function automatic bit restart_near();
    return restart_at >= 0 && restart_written < 0 && now_stream() + 16 >= longint'(restart_at);
  endfunction

  initial begin
    logic [31:0] value;
    longint last_poll;
    wait (poll_on);
    last_poll = clk_count;
    forever begin
      @(posedge clk);
      if (restart_at >= 0 && restart_written < 0 && now_stream() >= longint'(restart_at)) begin
        restart_tags = tags_seen;
        restart_written = now_stream();
        ahb_write(REG_CONTROL, 32'd3);
      end else if (clk_count - last_poll >= STATUS_POLL_CYCLES && !restart_near()) begin
        last_poll = clk_count;
        ahb_read(REG_STATUS, value);
        if (restart_written >= 0 && value[2:1] == 2'b00)
          restart_cleared = 1'b1;
        if (restart_cleared && value[1] && gap_found < 0) begin
          gap_found = now_stream();
          gap_tags = tags_seen - restart_tags;
        end
        if (restart_cleared && value[2] && framed < 0)
          framed = now_stream();
        if (status_last[2] && !value[2] && frame_lost < 0 && now_stream() >= pause_from)
          frame_lost = now_stream();
        status_last = value;
      end
    end
  end

  // delivered codewords against the case's codewords
  logic [31:0] words [WORDS];
  int          word_count = 0;
  int          output_index [8];
  bit          output_crc_fail [8];
  int          outputs = 0;
  longint      codeword2_at = -1;
  bit          codeword2_crc_fail = 1'b0;
  int          wrong_good = 0;

  always @(posedge clk) begin
    if (rst_n && out_valid && out_ready) begin
      if (word_count < WORDS)
        words[word_count] = out_data;
      word_count++;
      if (out_last) begin
        int found;
        found = -1;
        for (int k = 0; k < case_codewords && found < 0; k++) begin
          bit same;
          same = 1'b1;
          for (int w = 0; w < WORDS; w++)
            if (words[w] !== case_info[k * WORDS + w])
              same = 1'b0;
          if (same)
            found = k;
        end
        if (outputs < 8) begin
          output_index[outputs] = found;
          output_crc_fail[outputs] = out_crc_fail;
        end
        outputs++;

        // A good CRC on words that are no codeword of the case is a wrong delivery.
        if (found < 0 && !out_crc_fail)
          wrong_good++;
        if (codeword2_at < 0 && (found == 2 || (out_crc_fail && after_codeword2()))) begin
          codeword2_at = now_stream();
          codeword2_crc_fail = out_crc_fail;
        end
        word_count = 0;
      end
    end
  end

  // Words that fail the CRC do not say which codeword they were, so a failed
  // delivery within one frame after codeword 2 has ended is counted as codeword 2.
  function automatic bit after_codeword2();
    return now_stream() > longint'(case_last_end) && now_stream() < longint'(case_last_end + codeword_period());
  endfunction

  function automatic string delivered_text();
    string text;
    text = "";
    for (int i = 0; i < outputs && i < 8; i++)
      if (output_crc_fail[i])
        text = {text, " crc"};
      else if (output_index[i] < 0)
        text = {text, " wrong"};
      else
        text = {text, $sformatf(" %0d", output_index[i])};
    if (outputs == 0)
      return "none";
    return text.substr(1, text.len() - 1);
  endfunction

  function automatic string cycle_text(input longint cycle);
    if (cycle < 0)
      return "never";
    return $sformatf("%0d", cycle);
  endfunction

  initial begin
    string case_name;
    string figures;
    bit    pass;

    $timeformat(-9, 1, "", 0);
    if (!$value$plusargs("case=%s", case_name))
      report_fatal("no +case given");
    if (case_name == "control") begin
      restart_at = 108_000;
    end else if (case_name == "restart-in-pause") begin
      restart_at = 101_000;
    end else if (case_name == "long-pause") begin
      pause_to = 130_000;
    end else begin
      report_fatal({"unknown case ", case_name});
    end
    ahb_drive_idle();

    load_case("workload");
    if (case_codewords != 3 || case_slot_width != SLOT_WIDTH_RESET || case_channel_scale != CHANNEL_SCALE_RESET
        || case_iterations != 4'd8)
      report_fatal("the workload case no longer runs at the reset settings with three codewords");
    arrivals = ARRIVALS_MAX;
    foreach (arrival_info[i]) arrival_info[i] = ARRIVAL_ANY;
    sink_percent = 100;

    // power-up as in the sign-off testbench
    rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    trst_n = 1'b0;
    repeat (5) hclk_rise();
    #3.1 trst_n = 1'b1;
    hclk_rise();
    ahb_hresetn <= 1'b1;
    #4.3 rst_n = 1'b1;
    wait_clk(8);

    ahb_write(REG_CONTROL, 32'd1);
    wait_clk(24);

    // The stream gets one more frame: after codeword 2 it replays the tags of two
    // frames earlier, marker 1 and codeword 1. The case's slot clock runs 20 ppm
    // slow, so two frames of 75,920 slots take 151,843.04 cycles, and this shift
    // keeps the slot phase within 3 units.
    alias_shift = 151_843;
    alias_from = case_last_end;
    alias_to = case_last_end + int'(codeword_period()) + 700;
    stream_last = alias_to;

    // The pause is cut out of the stream in place, so the slot phase is kept.
    start_stream(0, pause_from);
    stream_origin = stream_start_clk;
    poll_on = 1'b1;
    while (now_stream() + 1 < longint'(pause_to)) @(negedge clk);
    stream_cycle = pause_to;
    stream_end = stream_last;
    stream_start_clk = stream_origin;
    stream_on = 1'b1;

    while (now_stream() < longint'(stream_last) + 80_000) @(posedge clk);

    // verdict
    pass = mismatches == 0 && wrong_good == 0 && codeword2_at >= 0 && !codeword2_crc_fail;
    if (restart_at >= 0) begin
      pass &= framed >= 0 && framed < longint'(case_last_end);
      pass &= gap_found >= 0 && gap_tags > 0;
      figures = $sformatf("restart %0d, gap %s after %0d tags, framed %s", restart_written, cycle_text(gap_found),
                          gap_tags < 0 ? 0 : gap_tags, cycle_text(framed));
    end else begin
      figures = $sformatf("pause %0d cycles, frame lost %s", pause_to - pause_from, cycle_text(frame_lost));
    end
    if (codeword2_at < 0)
      figures = {figures, ", codeword 2 missing"};
    else if (codeword2_crc_fail)
      figures = {figures, $sformatf(", codeword 2 crc fail at %0d", codeword2_at)};
    else
      figures = {figures, $sformatf(", codeword 2 good at %0d", codeword2_at)};
    figures = {figures, ", delivered ", delivered_text()};
    if (wrong_good > 0)
      figures = {figures, $sformatf(", %0d wrong with a good CRC", wrong_good)};
    if (mismatches > 0)
      figures = {figures, $sformatf(", %0d bench mismatches", mismatches)};
    $display("PAUSE %s: %s %s", case_name, pass ? "PASS" : "FAIL", figures);
    $finish;
  end

endmodule
