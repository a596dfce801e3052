// Unit test of ahb_regs with mbist_ctrl and test_control
`timescale 1ns/1ps
module ahb_regs_tb;
  import ppmrx_pkg::*;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic ahb_hresetn = 1'b0;
  logic test_mode = 1'b0;

  // Clocks. clk_half sets the core clock, and clk_stretch lengthens one low phase so
  // that the next rising edge of clk lands where a test wants it against hclk.
  localparam realtime HCLK_PERIOD = 20.0;

  realtime clk_half = 4.855;
  realtime clk_stretch = 0.0;
  realtime hclk_rise = 0.0;

  always begin
    #(clk_half);
    clk = !clk;
    if (!clk && clk_stretch > 0.0) begin
      #(clk_stretch);
      clk_stretch = 0.0;
    end
  end

  always #(HCLK_PERIOD / 2.0) hclk = !hclk;

  always @(posedge hclk) hclk_rise = $realtime;

  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 1'b0;
  logic        hold_low = 1'b0;
  logic [2:0]  hsize = 3'b010;
  logic [31:0] hwdata = '0;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;
  logic        irq;

  logic        core_rst_n;
  logic        cg_test_en;

  logic        cfg_enable;
  logic        cfg_restart;
  logic [31:0] cfg_slot_width;
  logic [4:0]  cfg_prop_shift;
  logic [4:0]  cfg_int_shift;
  logic [3:0]  cfg_fold_log2;
  logic [7:0]  cfg_marker_threshold;
  logic [3:0]  cfg_miss_limit;
  logic [63:0] cfg_marker;
  logic [3:0]  cfg_iterations;
  logic [3:0]  cfg_channel_scale;

  logic        locked = 1'b0;
  logic        framed = 1'b0;
  logic        synced = 1'b0;
  logic        decoder_busy = 1'b0;
  logic [2:0]  tags_dropped = '0;
  logic        lock_lost = 1'b0;
  logic        cw_dropped = 1'b0;
  logic        cw_done = 1'b0;
  logic        crc_fail = 1'b0;
  logic [31:0] decode_cycles = 32'h1234_5678;
  logic [3:0]  decode_iterations = 4'd7;

  logic        bist_req_ahb;
  logic        req_tap = 1'b0;
  logic        accepted_ahb;
  logic        accepted_tap;
  logic        bist_running;
  logic        bist_done;
  logic [BIST_STATUS_BITS-1:0] bist_status;
  mbist_cmd_t  bist_cmd;
  mbist_result_t bist_result [MACROS];

  test_control u_test (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (1'b0),
    .core_rst_n (core_rst_n),
    .cg_test_en (cg_test_en)
  );

  ahb_regs dut (
    .hclk                 (hclk),
    .ahb_hresetn          (ahb_hresetn),
    .ahb_hsel             (hsel),
    .ahb_haddr            (haddr),
    .ahb_htrans           (htrans),
    .ahb_hwrite           (hwrite),
    .ahb_hsize            (hsize),
    .ahb_hwdata           (hwdata),
    .ahb_hready           (hreadyout && !hold_low),
    .ahb_hreadyout        (hreadyout),
    .ahb_hrdata           (hrdata),
    .ahb_hresp            (hresp),
    .ahb_irq              (irq),
    .clk                  (clk),
    .core_rst_n           (core_rst_n),
    .test_mode            (test_mode),
    .cfg_enable           (cfg_enable),
    .cfg_restart          (cfg_restart),
    .cfg_slot_width       (cfg_slot_width),
    .cfg_prop_shift       (cfg_prop_shift),
    .cfg_int_shift        (cfg_int_shift),
    .cfg_fold_log2        (cfg_fold_log2),
    .cfg_marker_threshold (cfg_marker_threshold),
    .cfg_miss_limit       (cfg_miss_limit),
    .cfg_marker           (cfg_marker),
    .cfg_iterations       (cfg_iterations),
    .cfg_channel_scale    (cfg_channel_scale),
    .st_locked            (locked),
    .st_framed            (framed),
    .st_synced            (synced),
    .st_decoder_busy      (decoder_busy),
    .st_bist_running      (bist_running),
    .ev_tags_dropped      (tags_dropped),
    .ev_lock_lost         (lock_lost),
    .ev_cw_dropped        (cw_dropped),
    .ev_cw_done           (cw_done),
    .ev_crc_fail          (crc_fail),
    .ev_bist_done         (bist_done),
    .st_decode_cycles     (decode_cycles),
    .st_decode_iterations (decode_iterations),
    .bist_req             (bist_req_ahb),
    .bist_accepted        (accepted_ahb),
    .bist_status          (bist_status)
  );

  mbist_ctrl u_mbist (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .req_ahb      (bist_req_ahb),
    .req_tap      (req_tap),
    .decoder_idle (!decoder_busy),
    .cmd          (bist_cmd),
    .result       (bist_result),
    .running      (bist_running),
    .done_event   (bist_done),
    .accepted_ahb (accepted_ahb),
    .accepted_tap (accepted_tap),
    .status       (bist_status)
  );

  // macro 3 fails at address 0x2A5, the others pass
  always_comb begin
    for (int k = 0; k < MACROS; k++) begin
      bist_result[k] = '0;
    end
    bist_result[3].fail = fail_macro3;
    bist_result[3].fail_addr = fail_macro3 ? 10'h2A5 : '0;
  end

  logic fail_macro3 = 1'b0;

  // checks
  int errors = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // AHB-Lite response rules: an ERROR is exactly one wait cycle and one ready cycle
  logic last_ready = 1'b1;
  logic last_resp = 1'b0;
  int   protocol_errors = 0;
  int   error_responses = 0;

  always @(posedge hclk) begin
    if (ahb_hresetn) begin
      if (!hreadyout && (!hresp || !last_ready)) begin
        protocol_errors++;
        $display("FAIL %0t: wait state outside the first ERROR cycle", $time);
      end
      if (hreadyout && hresp && (last_ready || !last_resp)) begin
        protocol_errors++;
        $display("FAIL %0t: ERROR without its first cycle", $time);
      end
      if (hreadyout && hresp) begin
        error_responses++;
      end
    end
    last_ready = hreadyout;
    last_resp = hresp;
  end

  // bus master
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CONTROL = 12'h004;
  localparam logic [11:0] SLOT_WIDTH = 12'h008;
  localparam logic [11:0] LOOP_GAIN = 12'h00C;
  localparam logic [11:0] ACQ_CONFIG = 12'h010;
  localparam logic [11:0] MARKER0 = 12'h014;
  localparam logic [11:0] MARKER1 = 12'h018;
  localparam logic [11:0] DECODE_CONFIG = 12'h01C;
  localparam logic [11:0] IRQ_STATUS = 12'h020;
  localparam logic [11:0] IRQ_ENABLE = 12'h024;
  localparam logic [11:0] STATUS = 12'h040;
  localparam logic [11:0] CODEWORDS = 12'h044;
  localparam logic [11:0] ERRORS = 12'h048;
  localparam logic [11:0] DECODE_CYCLES = 12'h04C;
  localparam logic [11:0] DECODE_ITERATIONS = 12'h050;
  localparam logic [11:0] BIST_CONTROL = 12'h060;
  localparam logic [11:0] BIST_STATUS = 12'h064;
  localparam logic [11:0] BIST_CYCLES = 12'h068;
  localparam logic [11:0] BIST_FAIL_ADDR = 12'h080;

  logic        response_error;
  logic [31:0] read_data;

  // Drives one address phase now (just after a rising edge) and finishes the data
  // phase of the previous transfer, if any. Sampling is at the falling edge.
  task automatic address_phase(input bit write, input logic [11:0] addr, input logic [2:0] size);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = addr;
    hwrite = write;
    hsize = size;
  endtask

  task automatic idle_phase();
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
  endtask

  // waits for the end of the current data phase
  task automatic data_phase(input logic [31:0] wdata);
    hwdata = wdata;
    forever begin
      @(negedge hclk);
      if (hreadyout) begin
        read_data = hrdata;
        response_error = hresp;
        @(posedge hclk);
        #1;
        break;
      end
      idle_phase();
    end
  endtask

  // hclk edges since rst_n last fell, as seen at the last address phase
  int edges_since_fall = 1000;
  int address_edge;

  always @(posedge hclk) edges_since_fall++;
  always @(negedge rst_n) edges_since_fall = 0;

  task automatic access(input bit write, input logic [11:0] addr, input logic [31:0] wdata, input logic [2:0] size);
    @(posedge hclk);
    #1;
    address_phase(write, addr, size);
    @(posedge hclk);
    #1;
    address_edge = edges_since_fall;
    idle_phase();
    data_phase(wdata);
  endtask

  task automatic write_word(input logic [11:0] addr, input logic [31:0] value);
    access(1'b1, addr, value, 3'b010);
    check(!response_error, $sformatf("write of %h ends OKAY", addr));
  endtask

  task automatic read_word(input logic [11:0] addr, output logic [31:0] value);
    access(1'b0, addr, '0, 3'b010);
    check(!response_error, $sformatf("read of %h ends OKAY", addr));
    value = read_data;
  endtask

  task automatic expect_word(input logic [11:0] addr, input logic [31:0] value);
    logic [31:0] got;
    read_word(addr, got);
    check(got == value, $sformatf("%h reads %h, expected %h", addr, got, value));
  endtask

  // write and read back to back, the read's address phase in the write's data phase
  task automatic write_then_read(input logic [11:0] write_addr, input logic [31:0] value,
                                 input logic [11:0] read_addr, output logic [31:0] got);
    @(posedge hclk);
    #1;
    address_phase(1'b1, write_addr, 3'b010);
    @(posedge hclk);
    #1;
    address_phase(1'b0, read_addr, 3'b010);
    hwdata = value;
    @(negedge hclk);
    check(hreadyout && !hresp, "back-to-back write ends OKAY");
    @(posedge hclk);
    #1;
    idle_phase();
    data_phase('0);
    check(!response_error, "back-to-back read ends OKAY");
    got = read_data;
  endtask

  // polls a core register until it answers OKAY; returns the hclk cycles taken
  task automatic wait_core_ready(output int cycles);
    cycles = 0;
    forever begin
      access(1'b0, STATUS, '0, 3'b010);
      cycles += 2;
      if (!response_error) begin
        break;
      end
    end
  endtask

  task automatic wait_bist_done(output logic [31:0] value);
    forever begin
      read_word(BIST_STATUS, value);
      if (value[0] || value[3]) begin
        break;
      end
      repeat (20) @(posedge hclk);
    end
  endtask

  // configuration in the core
  function automatic bit config_matches(input logic [31:0] slot_width, input logic enable);
    return (cfg_slot_width == slot_width) && (cfg_enable == enable);
  endfunction

  function automatic bit config_default();
    return (cfg_enable == 1'b0) && (cfg_slot_width == 32'h0040_0000) && (cfg_prop_shift == 5'd7)
        && (cfg_int_shift == 5'd18) && (cfg_fold_log2 == 4'd8) && (cfg_marker_threshold == 8'h18)
        && (cfg_miss_limit == 4'd2) && (cfg_marker == 64'h27D8_4B1E_A590_F6C3)
        && (cfg_iterations == 4'd8) && (cfg_channel_scale == 4'd12);
  endfunction

  int restarts = 0;

  always @(posedge clk) begin
    if (cfg_restart) begin
      restarts++;
    end
  end

  task automatic pulse_event(ref logic signal, input int count);
    repeat (count) begin
      @(negedge clk);
      signal = 1'b1;
      @(negedge clk);
      signal = 1'b0;
    end
  endtask

  // runs and clk cycles
  int runs = 0;
  int clk_cycles = 0;

  always @(posedge clk) begin
    clk_cycles++;
    if (accepted_ahb || accepted_tap) begin
      runs++;
    end
  end

  // whole configuration in the core, without the restart pulse
  typedef logic [130:0] config_word_t;

  localparam config_word_t CONFIG_RESET = {1'b0, 32'h0040_0000, 5'd7, 5'd18, 4'd8, 8'h18, 4'd2,
                                           64'h27D8_4B1E_A590_F6C3, 4'd8, 4'd12};
  localparam config_word_t CONFIG_ENABLED = {1'b1, CONFIG_RESET[129:0]};

  function automatic config_word_t config_now();
    return {cfg_enable, cfg_slot_width, cfg_prop_shift, cfg_int_shift, cfg_fold_log2, cfg_marker_threshold,
            cfg_miss_limit, cfg_marker, cfg_iterations, cfg_channel_scale};
  endfunction

  task automatic read_config(output config_word_t word);
    logic [31:0] control;
    logic [31:0] slot_width;
    logic [31:0] loop_gain;
    logic [31:0] acq_config;
    logic [31:0] marker0;
    logic [31:0] marker1;
    logic [31:0] decode_config;
    read_word(CONTROL, control);
    read_word(SLOT_WIDTH, slot_width);
    read_word(LOOP_GAIN, loop_gain);
    read_word(ACQ_CONFIG, acq_config);
    read_word(MARKER0, marker0);
    read_word(MARKER1, marker1);
    read_word(DECODE_CONFIG, decode_config);
    word = {control[0], slot_width, loop_gain[4:0], loop_gain[12:8], acq_config[3:0], acq_config[15:8],
            acq_config[19:16], marker1, marker0, decode_config[3:0], decode_config[11:8]};
  endtask

  // While watched, the core holds the reset configuration or the expected one, nothing else
  logic         config_watch = 1'b0;
  config_word_t config_expected = CONFIG_RESET;
  int           config_strays = 0;

  always @(negedge clk) begin
    if (config_watch && config_now() != CONFIG_RESET && config_now() != config_expected) begin
      config_strays++;
      if (config_strays <= 8) begin
        $display("FAIL %0t: core configuration %h is neither the reset one nor %h", $time, config_now(),
                 config_expected);
      end
    end
  end

  // both resets low, clk set to the given period, released, and the first round landed
  task automatic power_up(input realtime clk_period);
    int ready_cycles;
    idle_phase();
    rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    clk_half = clk_period / 2.0;
    repeat (4) @(posedge clk);
    @(posedge hclk);
    #1;
    ahb_hresetn = 1'b1;
    rst_n = 1'b1;
    wait_core_ready(ready_cycles);
    repeat (40) @(posedge clk);
    check(config_now() == CONFIG_RESET, "reset configuration in the core after power-up");
  endtask

  // Stretches one low phase of clk so that its next rising edge leads a rising hclk
  // edge by lead, and returns at that clk edge.
  task automatic align_clk(input realtime lead);
    realtime clk_next;
    realtime hclk_next;
    @(posedge clk);
    clk_next = $realtime + 2.0 * clk_half;
    hclk_next = hclk_rise;
    while (hclk_next - lead < clk_next) begin
      hclk_next += HCLK_PERIOD;
    end
    clk_stretch = hclk_next - lead - clk_next;
    @(posedge clk);
  endtask

  // ahb_hresetn from 50 ps after that clk edge until just after the hclk edge it leads
  task automatic short_fabric_reset(input realtime lead, output string label);
    realtime clk_edge;
    realtime fall;
    align_clk(lead);
    clk_edge = $realtime;
    #0.05;
    fall = $realtime;
    ahb_hresetn = 1'b0;
    @(posedge hclk);
    label = $sformatf("clk %0.0f MHz, clk edge %0.3f ns before hclk, ahb_hresetn low %0.3f ns",
                      500.0 / clk_half, $realtime - clk_edge, $realtime + 0.01 - fall);
    #0.01;
    ahb_hresetn = 1'b1;
  endtask

  // CONTROL = 1 in the first cycle after a short ahb_hresetn
  task automatic first_write_after_short_reset(input realtime lead);
    string label;
    int    latency;
    int    strays;
    strays = config_strays;
    config_expected = CONFIG_ENABLED;
    config_watch = 1'b1;
    short_fabric_reset(lead, label);
    address_phase(1'b1, CONTROL, 3'b010);
    @(posedge hclk);
    #1;
    idle_phase();
    data_phase(32'h1);
    check(!response_error, $sformatf("%s: first-cycle write of CONTROL ends OKAY", label));
    latency = 0;
    while (!cfg_enable && latency < 16) begin
      @(posedge clk);
      latency++;
    end
    check(cfg_enable, $sformatf("%s: core still disabled 16 clk cycles after the first-cycle write of CONTROL = 1",
                                label));
    expect_word(CONTROL, 32'h1);
    repeat (40) @(posedge clk);
    config_watch = 1'b0;
    check(config_now() == CONFIG_ENABLED, $sformatf("%s: core configuration %h after the first-cycle write",
                                                    label, config_now()));
    check(config_strays == strays, $sformatf("%s: no stray core configuration", label));
    if (cfg_enable) begin
      $display("%s: ENABLE in the core %0d clk cycles after the first-cycle write", label, latency);
    end
  endtask

  // BIST_CONTROL = 1 in the first cycle after ahb_hresetn rises
  task automatic start_in_first_cycle(input string label);
    int          runs_before;
    int          start_cycle;
    int          elapsed;
    logic [31:0] status;
    runs_before = runs;
    address_phase(1'b1, BIST_CONTROL, 3'b010);
    @(posedge hclk);
    #1;
    idle_phase();
    data_phase(32'h1);
    check(!response_error, $sformatf("%s: first-cycle start ends OKAY", label));
    start_cycle = clk_cycles;
    do begin
      repeat (20) @(posedge hclk);
      read_word(BIST_STATUS, status);
      elapsed = clk_cycles - start_cycle;
    end while (!status[0] && !status[3] && elapsed < 12000);
    if (runs == runs_before + 1 && status[3:0] == 4'b0011 && elapsed <= 12000) begin
      $display("%s: first-cycle start ran, BIST_STATUS %h after %0d clk cycles", label, status, elapsed);
    end else begin
      check(1'b0, $sformatf("%s: first-cycle start gives %0d runs and BIST_STATUS %h after %0d clk cycles",
                            label, runs - runs_before, status, elapsed));
    end
  endtask

  // Short rst_n pulses over one hclk period. Each follows one more write, so the
  // configuration rounds before them alternate between odd and even counts.
  task automatic short_core_resets(input realtime clk_period);
    config_word_t written;
    config_word_t read_back;
    int           strays;
    int           strays_before;
    string        label;
    power_up(clk_period);
    write_word(CONTROL, 32'h1);
    write_word(SLOT_WIDTH, 32'h0047_1234);
    write_word(LOOP_GAIN, 32'h0000_0A05);
    write_word(ACQ_CONFIG, 32'h0003_2006);
    write_word(MARKER0, 32'h9C3E_5A71);
    write_word(MARKER1, 32'h16D4_B8F2);
    write_word(DECODE_CONFIG, 32'h0000_0905);
    repeat (40) @(posedge clk);
    read_config(written);
    check(config_now() == written, "written configuration in the core before the rst_n pulses");
    config_expected = written;
    strays_before = config_strays;
    for (int k = 0; k < 24; k++) begin
      label = $sformatf("clk %0.0f MHz, rst_n low %0.1f ns at %0.2f ns after hclk, pulse %0d", 1000.0 / clk_period,
                        0.5 + 2.5 * (k % 4), 0.05 + 0.83 * k, k);
      write_word(SLOT_WIDTH, 32'h0047_1234);
      repeat (40) @(posedge clk);
      strays = config_strays;
      config_watch = 1'b1;
      @(posedge hclk);
      #(0.05 + 0.83 * k);
      rst_n = 1'b0;
      #(0.5 + 2.5 * (k % 4));
      rst_n = 1'b1;
      repeat (100) @(posedge clk);
      config_watch = 1'b0;
      read_config(read_back);
      check(read_back == written && config_now() == written,
            $sformatf("%s: core configuration %h against %h read back", label, config_now(), read_back));
      check(config_strays == strays, $sformatf("%s: no stray core configuration", label));
    end
    $display("clk %0.0f MHz: 24 short rst_n pulses, %0d stray core configurations", 1000.0 / clk_period,
             config_strays - strays_before);
  endtask

  // main sequence
  logic [31:0] value;
  int          cycles;
  int          latency;
  int          worst_latency = 0;
  logic        traffic = 1'b0;
  int          traffic_errors = 0;
  int          traffic_reads = 0;
  int          early_okays = 0;
  string       label;
  realtime     clock_periods [2] = '{1000.0 / 95.0, 40.0};
  realtime     leads [4] = '{0.21, 0.45, 0.7, 0.94};
  realtime     bist_leads [2] = '{0.21, 0.94};

  initial begin
    repeat (4) @(posedge hclk);
    rst_n = 1'b1;

    // R2: a transfer in the first cycle after ahb_hresetn rises
    @(posedge hclk);
    #1;
    ahb_hresetn = 1'b1;
    address_phase(1'b1, CONTROL, 3'b010);
    @(posedge hclk);
    #1;
    address_phase(1'b0, CONTROL, 3'b010);
    hwdata = 32'h1;
    @(negedge hclk);
    check(hreadyout && !hresp, "first write after ahb_hresetn ends OKAY");
    @(posedge hclk);
    #1;
    idle_phase();
    data_phase('0);
    check(!response_error && read_data == 32'h1, "first write after ahb_hresetn takes effect");
    write_word(CONTROL, 32'h0);

    // reset values
    expect_word(ID, 32'h5050_0001);
    expect_word(SLOT_WIDTH, 32'h0040_0000);
    expect_word(LOOP_GAIN, 32'h0000_1207);
    expect_word(ACQ_CONFIG, 32'h0002_1808);
    expect_word(MARKER0, 32'hA590_F6C3);
    expect_word(MARKER1, 32'h27D8_4B1E);
    expect_word(DECODE_CONFIG, 32'h0000_0C08);
    expect_word(IRQ_STATUS, 32'h0);
    expect_word(IRQ_ENABLE, 32'h0);
    wait_core_ready(cycles);
    expect_word(STATUS, 32'h0);
    expect_word(CODEWORDS, 32'h0);
    expect_word(ERRORS, 32'h0);
    expect_word(BIST_STATUS, 32'h0);
    expect_word(BIST_CONTROL, 32'h0);
    expect_word(DECODE_CYCLES, 32'h1234_5678);
    expect_word(DECODE_ITERATIONS, 32'h7);
    check(config_default(), "core starts with the default configuration");

    // read-only bits and registers
    write_word(LOOP_GAIN, 32'hFFFF_FFFF);
    expect_word(LOOP_GAIN, 32'h0000_1F1F);
    write_word(ACQ_CONFIG, 32'hFFFF_FFFF);
    expect_word(ACQ_CONFIG, 32'h000F_FF0F);
    write_word(DECODE_CONFIG, 32'hFFFF_FFFF);
    expect_word(DECODE_CONFIG, 32'h0000_0F0F);
    write_word(ID, 32'h0);
    expect_word(ID, 32'h5050_0001);
    write_word(STATUS, 32'hFFFF_FFFF);
    expect_word(STATUS, 32'h0);

    // an address phase while another slave holds hready low is not a transfer
    @(posedge hclk);
    #1;
    hold_low = 1'b1;
    address_phase(1'b1, CONTROL, 3'b010);
    @(posedge hclk);
    #1;
    idle_phase();
    hwdata = 32'h1;
    hold_low = 1'b0;
    @(posedge hclk);
    #1;
    expect_word(CONTROL, 32'h0);

    // data phases stretched by another slave: the read data and the write wait for hready
    @(posedge hclk);
    #1;
    address_phase(1'b1, SLOT_WIDTH, 3'b010);
    @(posedge hclk);
    #1;
    address_phase(1'b0, SLOT_WIDTH, 3'b010);
    hwdata = 32'h0123_4567;
    hold_low = 1'b1;
    repeat (2) @(posedge hclk);
    #1;
    hold_low = 1'b0;
    @(posedge hclk);
    #1;
    idle_phase();
    hold_low = 1'b1;
    hwdata = 32'hFFFF_FFFF;
    repeat (3) begin
      @(negedge hclk);
      check(hrdata == 32'h0123_4567 && hreadyout && !hresp, "read data held while hready is low");
    end
    hold_low = 1'b0;
    @(posedge hclk);
    #1;
    expect_word(SLOT_WIDTH, 32'h0123_4567);
    write_word(SLOT_WIDTH, 32'h0040_0000);

    // ERROR responses, and the write then changes nothing
    access(1'b0, 12'h028, '0, 3'b010);
    check(response_error, "unmapped 0x028 is an ERROR");
    access(1'b1, 12'h0B0, 32'h1, 3'b010);
    check(response_error, "unmapped 0x0B0 is an ERROR");
    access(1'b0, 12'hFFC, '0, 3'b010);
    check(response_error, "unmapped 0xFFC is an ERROR");
    access(1'b1, SLOT_WIDTH, 32'h1, 3'b001);
    check(response_error, "halfword write is an ERROR");
    access(1'b0, ID, '0, 3'b000);
    check(response_error, "byte read is an ERROR");
    expect_word(SLOT_WIDTH, 32'h0040_0000);

    // configuration reaches the core within 16 clk cycles of the end of the write
    for (int k = 0; k < 6; k++) begin
      access(1'b1, SLOT_WIDTH, 32'h0050_0000 + k, 3'b010);
      latency = 0;
      while (!config_matches(32'h0050_0000 + k, 1'b0)) begin
        @(posedge clk);
        latency++;
      end
      if (latency > worst_latency) worst_latency = latency;
    end
    // a write while the previous round is still in flight
    write_word(MARKER0, 32'h1111_1111);
    access(1'b1, MARKER1, 32'h2222_2222, 3'b010);
    latency = 0;
    while (cfg_marker != 64'h2222_2222_1111_1111) begin
      @(posedge clk);
      latency++;
    end
    if (latency > worst_latency) worst_latency = latency;
    $display("configuration latency at most %0d clk cycles", worst_latency);
    check(worst_latency <= 16, "configuration within 16 clk cycles");

    // restart is one pulse per write, and CONTROL reads it as 0
    restarts = 0;
    write_word(CONTROL, 32'h3);
    repeat (30) @(posedge clk);
    check(restarts == 1 && cfg_enable, "one restart pulse with enable");
    expect_word(CONTROL, 32'h1);
    write_word(CONTROL, 32'h1);
    repeat (30) @(posedge clk);
    check(restarts == 1, "no restart without the bit");

    // R3: rst_n alone after odd and even numbers of writes
    for (int writes = 1; writes <= 4; writes++) begin
      for (int k = 0; k < writes; k++) begin
        write_word(SLOT_WIDTH, 32'h0060_0000 + 32'(writes * 16 + k));
      end
      write_word(CONTROL, 32'(writes % 2));
      repeat (40) @(posedge clk);
      @(negedge clk);
      rst_n = 1'b0;
      repeat (3) @(negedge clk);
      check(config_default(), "core holds the defaults in reset");
      rst_n = 1'b1;
      repeat (60) @(posedge clk);
      check(config_matches(32'h0060_0000 + 32'(writes * 16 + writes - 1), 1'(writes % 2)),
            $sformatf("core reloads after rst_n alone, %0d writes", writes));
      expect_word(SLOT_WIDTH, 32'h0060_0000 + 32'(writes * 16 + writes - 1));
    end

    // a short rst_n pulse right after a write
    write_word(SLOT_WIDTH, 32'h0070_0001);
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (80) @(posedge clk);
    check(config_matches(32'h0070_0001, 1'b0), "short rst_n pulse right after a write");

    // R3: ahb_hresetn alone after odd and even numbers of writes
    for (int writes = 1; writes <= 2; writes++) begin
      for (int k = 0; k < writes; k++) begin
        write_word(SLOT_WIDTH, 32'h0080_0000 + 32'(k));
      end
      write_word(CONTROL, 32'h1);
      repeat (40) @(posedge clk);
      check(config_matches(32'h0080_0000 + 32'(writes - 1), 1'b1), "configuration before ahb_hresetn");
      @(posedge hclk);
      #1;
      ahb_hresetn = 1'b0;
      @(posedge hclk);
      #1;
      ahb_hresetn = 1'b1;
      // first cycle after the reset: fabric registers answer at once
      address_phase(1'b0, SLOT_WIDTH, 3'b010);
      @(posedge hclk);
      #1;
      idle_phase();
      data_phase('0);
      check(!response_error && read_data == 32'h0040_0000, "fabric read in the first cycle after ahb_hresetn");
      repeat (60) @(posedge clk);
      check(config_default(), $sformatf("core takes the defaults after ahb_hresetn alone, %0d writes", writes));
    end

    // core registers in the first cycle after ahb_hresetn, and a start there
    locked = 1'b1;
    repeat (40) @(posedge clk);
    @(posedge hclk);
    #1;
    ahb_hresetn = 1'b0;
    @(posedge hclk);
    #1;
    ahb_hresetn = 1'b1;
    address_phase(1'b0, STATUS, 3'b010);
    @(posedge hclk);
    #1;
    idle_phase();
    data_phase('0);
    check(!response_error && read_data == 32'h1, "core register read in the first cycle after ahb_hresetn");
    locked = 1'b0;
    @(posedge hclk);
    #1;
    ahb_hresetn = 1'b0;
    @(posedge hclk);
    #1;
    ahb_hresetn = 1'b1;
    write_then_read(BIST_CONTROL, 32'h1, BIST_STATUS, value);
    check(value[3:0] == 4'b0100, $sformatf("start in the first cycle after ahb_hresetn %h", value));
    wait_bist_done(value);
    check(value[3:0] == 4'b0011, $sformatf("run started in the first cycle after ahb_hresetn %h", value));
    write_word(IRQ_STATUS, 32'h8);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (5) @(posedge hclk);
    access(1'b0, STATUS, '0, 3'b010);
    check(response_error, "core register is an ERROR while the core is in reset");
    access(1'b1, BIST_CONTROL, 32'h1, 3'b010);
    check(response_error, "BIST start is an ERROR while the core is in reset");
    rst_n = 1'b1;
    wait_core_ready(cycles);
    $display("core registers answer OKAY %0d hclk cycles after rst_n", cycles);
    check(cycles <= 12, "core registers live within 12 hclk cycles of rst_n");
    expect_word(BIST_STATUS, 32'h0);
    check(!bist_running, "the discarded start did not reach the core");

    // status and saturating counters
    locked = 1'b1;
    synced = 1'b1;
    repeat (40) @(posedge clk);
    expect_word(STATUS, 32'h5);
    pulse_event(cw_done, 3);
    pulse_event(cw_dropped, 2);
    pulse_event(crc_fail, 1);
    @(negedge clk);
    tags_dropped = 3'd4;
    @(negedge clk);
    tags_dropped = 3'd3;
    @(negedge clk);
    tags_dropped = 3'd0;
    repeat (40) @(posedge clk);
    expect_word(CODEWORDS, 32'h0002_0003);
    expect_word(ERRORS, 32'h0007_0001);
    @(negedge clk);
    tags_dropped = 3'd4;
    repeat (16400) @(negedge clk);
    tags_dropped = 3'd0;
    repeat (40) @(posedge clk);
    expect_word(ERRORS, 32'hFFFF_0001);
    fork
      pulse_event(cw_done, 65540);
      pulse_event(crc_fail, 65540);
    join
    repeat (40) @(posedge clk);
    expect_word(CODEWORDS, 32'h0002_FFFF);
    expect_word(ERRORS, 32'hFFFF_FFFF);

    // interrupts
    expect_word(IRQ_STATUS, 32'h7);
    check(!irq, "no interrupt while disabled");
    write_word(IRQ_ENABLE, 32'h1F);
    check(irq, "interrupt as soon as the enable is written");
    write_word(IRQ_STATUS, 32'h3);
    expect_word(IRQ_STATUS, 32'h4);
    write_word(IRQ_STATUS, 32'h4);
    check(!irq, "interrupt clears as soon as its status is written");
    pulse_event(lock_lost, 1);
    repeat (40) @(posedge clk);
    expect_word(IRQ_STATUS, 32'h10);
    check(irq, "lock lost interrupt");
    write_word(IRQ_STATUS, 32'h10);

    // Case 1: a read right after the start never shows the previous run's result
    write_then_read(BIST_CONTROL, 32'h1, BIST_STATUS, value);
    check(value[2:0] == 3'b100, $sformatf("status right after the first start %h", value));
    wait_bist_done(value);
    check(value[3:0] == 4'b0011 && value[27:16] == '0, $sformatf("first run passes %h", value));
    expect_word(BIST_CYCLES, 32'd10249);
    expect_word(IRQ_STATUS, 32'h8);
    write_word(IRQ_STATUS, 32'h8);
    fail_macro3 = 1'b1;
    write_then_read(BIST_CONTROL, 32'h1, BIST_STATUS, value);
    check(value[3:0] == 4'b0100, $sformatf("status right after the second start %h", value));
    for (int k = 0; k < 20; k++) begin
      read_word(BIST_STATUS, value);
      check(!value[0] && !value[1], "no done or pass from the first run");
    end
    wait_bist_done(value);
    check(value[3:0] == 4'b0001 && value[27:16] == 12'h008, $sformatf("second run fails on macro 3 %h", value));
    expect_word(BIST_FAIL_ADDR + 12, 32'h2A5);
    expect_word(BIST_FAIL_ADDR, 32'h0);
    fail_macro3 = 1'b0;

    // refused while the decoder is busy
    decoder_busy = 1'b1;
    write_then_read(BIST_CONTROL, 32'h1, BIST_STATUS, value);
    check(value[3:0] == 4'b0100, "busy at once after a start");
    do begin
      read_word(BIST_STATUS, value);
    end while (!value[3]);
    check(value[3:0] == 4'b1000, $sformatf("refused while the decoder is busy %h", value));
    decoder_busy = 1'b0;

    // a start straight after the answer waits until the core has seen the request fall
    write_then_read(BIST_CONTROL, 32'h1, BIST_STATUS, value);
    check(dut.u_bist_requester.waiting && !dut.u_bist_requester.request, "start held until the core has seen the request fall");
    check(value[3:0] == 4'b0100, $sformatf("start straight after a refusal shows busy %h", value));
    wait_bist_done(value);
    check(value[3:0] == 4'b0011, $sformatf("start straight after a refusal runs %h", value));

    // refused while a TAP run is going, then the TAP run's result shows
    @(negedge clk);
    req_tap = 1'b1;
    @(negedge clk);
    req_tap = 1'b0;
    repeat (20) @(posedge clk);
    write_word(BIST_CONTROL, 32'h1);
    wait_bist_done(value);
    check(value[3:0] == 4'b1000, $sformatf("refused while a TAP run is going %h", value));
    read_word(STATUS, value);
    check(value[4], "STATUS shows the run going");
    forever begin
      read_word(BIST_STATUS, value);
      if (value[0]) break;
      repeat (50) @(posedge hclk);
    end
    check(value[3:0] == 4'b1011, $sformatf("TAP run's result in the AHB-Lite copy %h", value));

    // ahb_hresetn alone during a TAP run: the copy starts at done 0 and shows the end
    @(negedge clk);
    req_tap = 1'b1;
    @(negedge clk);
    req_tap = 1'b0;
    repeat (200) @(posedge clk);
    @(posedge hclk);
    #1;
    ahb_hresetn = 1'b0;
    repeat (2) @(posedge hclk);
    #1;
    ahb_hresetn = 1'b1;
    wait_core_ready(cycles);
    read_word(BIST_STATUS, value);
    check(value[3:0] == 4'b0000, $sformatf("AHB-Lite copy after ahb_hresetn %h", value));
    check(bist_running, "the run goes on through ahb_hresetn");
    forever begin
      read_word(BIST_STATUS, value);
      if (value[0]) break;
      repeat (50) @(posedge hclk);
    end
    check(value[3:0] == 4'b0011, $sformatf("run result after ahb_hresetn alone %h", value));

    // rst_n alone during an AHB-Lite run
    write_word(BIST_CONTROL, 32'h1);
    repeat (300) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    wait_core_ready(cycles);
    read_word(BIST_STATUS, value);
    check(value[3:0] == 4'b0000 && !bist_running, $sformatf("run stopped by rst_n, copy %h", value));
    repeat (200) @(posedge hclk);
    read_word(BIST_STATUS, value);
    check(value[3:0] == 4'b0000 && !bist_running, "no run starts again after rst_n");

    // a start still in flight when rst_n pulses is dropped, never taken after the reset
    for (int k = 0; k < 16; k++) begin
      write_word(BIST_CONTROL, 32'h1);
      #(1.3 * k);
      rst_n = 1'b0;
      #(1.0 + 0.6 * k);
      rst_n = 1'b1;
      repeat (100) @(posedge clk);
      check(!bist_running, $sformatf("no run from a start cut by rst_n, case %0d", k));
    end

    // Case 2: rst_n falls at every phase of a stream of core-register accesses
    traffic = 1'b1;
    for (int k = 0; k < 24; k++) begin
      #(20.0 + 1.37 * k);
      @(negedge clk);
      rst_n = 1'b0;
      repeat (2 + k % 5) @(negedge clk);
      rst_n = 1'b1;
      repeat (30 + k) @(posedge hclk);
    end
    traffic = 1'b0;
    #500;
    $display("%0d core-register reads during rst_n pulses, %0d ERROR responses, %0d OKAY in the first two edges",
             traffic_reads, error_responses, early_okays);
    check(traffic_errors == 0, "every read during the pulses ends OKAY with data or ERROR");

    // Case 4: in test mode every derived reset follows the pins alone
    test_mode = 1'b1;
    #1;
    rst_n = 1'b0;
    #1;
    check(!core_rst_n && !dut.fabric_rst_n && !dut.core_link_rst_n, "rst_n pin resets both ends at once in test mode");
    rst_n = 1'b1;
    #1;
    check(core_rst_n && dut.fabric_rst_n && dut.core_link_rst_n, "rst_n pin releases both ends at once in test mode");
    ahb_hresetn = 1'b0;
    #1;
    check(!dut.fabric_rst_n && !dut.core_link_rst_n, "ahb_hresetn pin resets both ends at once in test mode");
    ahb_hresetn = 1'b1;
    #1;
    check(dut.fabric_rst_n && dut.core_link_rst_n, "ahb_hresetn pin releases both ends at once in test mode");
    test_mode = 1'b0;

    // short ahb_hresetn, then a configuration write in the first cycle
    foreach (clock_periods[c]) begin
      foreach (leads[k]) begin
        power_up(clock_periods[c]);
        first_write_after_short_reset(leads[k]);
      end
    end

    // short ahb_hresetn, then a BIST start in the first cycle
    foreach (clock_periods[c]) begin
      foreach (bist_leads[k]) begin
        power_up(clock_periods[c]);
        short_fabric_reset(bist_leads[k], label);
        start_in_first_cycle(label);
      end
    end

    // clk slower than hclk: ahb_hresetn of one to four hclk cycles, then a start
    for (int width = 1; width <= 4; width++) begin
      power_up(40.0);
      @(posedge hclk);
      #1;
      ahb_hresetn = 1'b0;
      repeat (width) @(posedge hclk);
      #0.01;
      ahb_hresetn = 1'b1;
      start_in_first_cycle($sformatf("clk 25 MHz, ahb_hresetn low %0d hclk cycles", width));
    end

    // short rst_n, then the core takes the configuration that reads back
    short_core_resets(9.71);
    short_core_resets(1000.0 / 95.0);
    short_core_resets(40.0);

    check(protocol_errors == 0, "AHB-Lite response rules");
    repeat (10) @(posedge hclk);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL, %0d errors", errors);
    end
    $finish;
  end

  // Background master for the reset-phase sweep. An address phase at the third or
  // fourth edge after the fall must end in ERROR; the first two may still be OKAY.
  initial begin
    forever begin
      @(posedge hclk);
      if (traffic) begin
        access(1'b0, STATUS, '0, 3'b010);
        traffic_reads++;
        if (!response_error && read_data[31:5] != '0) begin
          traffic_errors++;
        end
        if (!response_error && (address_edge == 3 || address_edge == 4)) begin
          traffic_errors++;
          $display("FAIL %0t: OKAY at edge %0d after rst_n fell", $time, address_edge);
        end
        if (address_edge <= 2 && !response_error) begin
          early_okays++;
        end
      end
    end
  end

  initial begin
    #10ms;
    $display("BENCH FAIL, watchdog");
    $finish;
  end

endmodule
