// PPM receiver: slot tracking, acquisition, SCPPM decoding, BIST and TAP
module ppmrx
  import ppmrx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [3:0]  tag_valid,
  input  logic [63:0] tag_time,

  output logic [31:0] out_data,
  output logic        out_valid,
  output logic        out_last,
  output logic        out_crc_fail,
  input  logic        out_ready,

  input  logic        hclk,
  input  logic        ahb_hresetn,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  output logic        ahb_irq,

  input  logic        tck,
  input  logic        trst_n,
  input  logic        jtag_tms,
  input  logic        jtag_tdi,
  output logic        jtag_tdo,
  output logic        jtag_tdo_en,

  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // chains are stitched in the layout
  assign scan_out = '0;

  // resets and test mode
  logic core_rst_n;
  logic test_mode;
  logic cg_test_en;

  test_control u_test (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .core_rst_n  (core_rst_n),
    .cg_test_en  (cg_test_en)
  );

  // configuration and status, crossed into and out of the core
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

  logic        st_locked;
  logic        st_framed;
  logic        st_synced;
  logic        st_decoder_busy;
  logic [2:0]  ev_tags_dropped;
  logic        ev_lock_lost;
  logic        ev_cw_dropped;
  logic        ev_cw_done;
  logic        ev_crc_fail;
  logic [31:0] st_decode_cycles;
  logic [3:0]  st_decode_iterations;

  logic        bist_req_ahb;
  logic        bist_req_tap;
  logic        bist_accepted_ahb;
  logic        bist_accepted_tap;
  logic        bist_running;
  logic        bist_done_event;
  logic [BIST_STATUS_BITS-1:0] bist_status;

  ahb_regs u_regs (
    .hclk                 (hclk),
    .ahb_hresetn          (ahb_hresetn),
    .ahb_hsel             (ahb_hsel),
    .ahb_haddr            (ahb_haddr),
    .ahb_htrans           (ahb_htrans),
    .ahb_hwrite           (ahb_hwrite),
    .ahb_hsize            (ahb_hsize),
    .ahb_hwdata           (ahb_hwdata),
    .ahb_hready           (ahb_hready),
    .ahb_hreadyout        (ahb_hreadyout),
    .ahb_hrdata           (ahb_hrdata),
    .ahb_hresp            (ahb_hresp),
    .ahb_irq              (ahb_irq),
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
    .st_locked            (st_locked),
    .st_framed            (st_framed),
    .st_synced            (st_synced),
    .st_decoder_busy      (st_decoder_busy),
    .st_bist_running      (bist_running),
    .ev_tags_dropped      (ev_tags_dropped),
    .ev_lock_lost         (ev_lock_lost),
    .ev_cw_dropped        (ev_cw_dropped),
    .ev_cw_done           (ev_cw_done),
    .ev_crc_fail          (ev_crc_fail),
    .ev_bist_done         (bist_done_event),
    .st_decode_cycles     (st_decode_cycles),
    .st_decode_iterations (st_decode_iterations),
    .bist_req             (bist_req_ahb),
    .bist_accepted        (bist_accepted_ahb),
    .bist_status          (bist_status)
  );

  // JTAG TAP
  jtag_tap u_tap (
    .tck           (tck),
    .trst_n        (trst_n),
    .jtag_tms      (jtag_tms),
    .jtag_tdi      (jtag_tdi),
    .jtag_tdo      (jtag_tdo),
    .jtag_tdo_en   (jtag_tdo_en),
    .test_mode     (test_mode),
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .bist_req      (bist_req_tap),
    .bist_accepted (bist_accepted_tap),
    .bist_status   (bist_status)
  );

  // memory BIST
  mbist_cmd_t    bist_cmd;
  mbist_result_t bist_result [MACROS];
  logic          decoder_idle;

  assign decoder_idle = !st_decoder_busy;

  mbist_ctrl u_mbist (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .req_ahb      (bist_req_ahb),
    .req_tap      (bist_req_tap),
    .decoder_idle (decoder_idle),
    .cmd          (bist_cmd),
    .result       (bist_result),
    .running      (bist_running),
    .done_event   (bist_done_event),
    .accepted_ahb (bist_accepted_ahb),
    .accepted_tap (bist_accepted_tap),
    .status       (bist_status)
  );

  // front end
  logic        front_enable;
  logic        acq_restart;
  logic        bist_running_q;
  logic        slot_valid;
  logic [1:0]  slot_count;
  logic        word_valid;
  logic [63:0] word_data;
  logic        word_first;
  logic        word_last;

  // the acquisition starts again after a BIST run, which clears the channel buffer
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bist_running_q <= 1'b0;
    end else begin
      bist_running_q <= bist_running;
    end
  end

  assign front_enable = cfg_enable && !bist_running;
  assign acq_restart = cfg_restart || (bist_running_q && !bist_running);

  slot_tracker u_tracker (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .enable       (front_enable),
    .slot_width   (cfg_slot_width),
    .prop_shift   (cfg_prop_shift),
    .int_shift    (cfg_int_shift),
    .tag_valid    (tag_valid),
    .tag_time     (tag_time),
    .slot_valid   (slot_valid),
    .slot_count   (slot_count),
    .locked       (st_locked),
    .lock_lost    (ev_lock_lost),
    .tags_dropped (ev_tags_dropped)
  );

  acquisition u_acq (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .enable           (front_enable),
    .restart          (acq_restart),
    .locked           (st_locked),
    .fold_log2        (cfg_fold_log2),
    .marker_threshold (cfg_marker_threshold),
    .miss_limit       (cfg_miss_limit),
    .marker           (cfg_marker),
    .slot_valid       (slot_valid),
    .slot_count       (slot_count),
    .word_valid       (word_valid),
    .word_data        (word_data),
    .word_first       (word_first),
    .word_last        (word_last),
    .framed           (st_framed),
    .synced           (st_synced)
  );

  // channel buffer
  logic                       cw_ready;
  logic                       cw_take;
  logic                       cw_release;
  logic                       chbuf_busy;
  logic                       chbuf_rd_en;
  logic [CHBUF_ADDR_BITS-1:0] chbuf_rd_addr;
  logic [63:0]                chbuf_rd_data;

  channel_buffer u_chbuf (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .word_valid  (word_valid),
    .word_data   (word_data),
    .word_first  (word_first),
    .word_last   (word_last),
    .cw_dropped  (ev_cw_dropped),
    .cw_ready    (cw_ready),
    .cw_take     (cw_take),
    .cw_release  (cw_release),
    .busy        (chbuf_busy),
    .rd_en       (chbuf_rd_en),
    .rd_addr     (chbuf_rd_addr),
    .rd_data     (chbuf_rd_data),
    .bist_cmd    (bist_cmd),
    .bist_result (bist_result[0:3])
  );

  // LLR memories: index 0 to 3 is A0 to A3, 4 to 7 is B0 to B3
  logic [7:0]                 bank_rd_en;
  logic [7:0]                 bank_wr_en;
  logic [LLR_ADDR_BITS-1:0]   bank_addr  [8];
  logic [2:0]                 bank_lane  [8];
  logic [LLR_BITS-1:0]        bank_wdata [8];
  logic [LLR_BITS-1:0]        bank_rdata [8];

  llr_bank u_llr_a0 (.clk(clk), .rst_n(core_rst_n), .rd_en(bank_rd_en[0]), .wr_en(bank_wr_en[0]), .addr(bank_addr[0]), .lane(bank_lane[0]), .wdata(bank_wdata[0]), .rdata(bank_rdata[0]), .bist_cmd(bist_cmd), .bist_result(bist_result[4]));
  llr_bank u_llr_a1 (.clk(clk), .rst_n(core_rst_n), .rd_en(bank_rd_en[1]), .wr_en(bank_wr_en[1]), .addr(bank_addr[1]), .lane(bank_lane[1]), .wdata(bank_wdata[1]), .rdata(bank_rdata[1]), .bist_cmd(bist_cmd), .bist_result(bist_result[5]));
  llr_bank u_llr_a2 (.clk(clk), .rst_n(core_rst_n), .rd_en(bank_rd_en[2]), .wr_en(bank_wr_en[2]), .addr(bank_addr[2]), .lane(bank_lane[2]), .wdata(bank_wdata[2]), .rdata(bank_rdata[2]), .bist_cmd(bist_cmd), .bist_result(bist_result[6]));
  llr_bank u_llr_a3 (.clk(clk), .rst_n(core_rst_n), .rd_en(bank_rd_en[3]), .wr_en(bank_wr_en[3]), .addr(bank_addr[3]), .lane(bank_lane[3]), .wdata(bank_wdata[3]), .rdata(bank_rdata[3]), .bist_cmd(bist_cmd), .bist_result(bist_result[7]));
  llr_bank u_llr_b0 (.clk(clk), .rst_n(core_rst_n), .rd_en(bank_rd_en[4]), .wr_en(bank_wr_en[4]), .addr(bank_addr[4]), .lane(bank_lane[4]), .wdata(bank_wdata[4]), .rdata(bank_rdata[4]), .bist_cmd(bist_cmd), .bist_result(bist_result[8]));
  llr_bank u_llr_b1 (.clk(clk), .rst_n(core_rst_n), .rd_en(bank_rd_en[5]), .wr_en(bank_wr_en[5]), .addr(bank_addr[5]), .lane(bank_lane[5]), .wdata(bank_wdata[5]), .rdata(bank_rdata[5]), .bist_cmd(bist_cmd), .bist_result(bist_result[9]));
  llr_bank u_llr_b2 (.clk(clk), .rst_n(core_rst_n), .rd_en(bank_rd_en[6]), .wr_en(bank_wr_en[6]), .addr(bank_addr[6]), .lane(bank_lane[6]), .wdata(bank_wdata[6]), .rdata(bank_rdata[6]), .bist_cmd(bist_cmd), .bist_result(bist_result[10]));
  llr_bank u_llr_b3 (.clk(clk), .rst_n(core_rst_n), .rd_en(bank_rd_en[7]), .wr_en(bank_wr_en[7]), .addr(bank_addr[7]), .lane(bank_lane[7]), .wdata(bank_wdata[7]), .rdata(bank_rdata[7]), .bist_cmd(bist_cmd), .bist_result(bist_result[11]));

  // decoder
  logic                     inner_start;
  logic                     inner_first;
  logic                     inner_done;
  logic                     outer_start;
  logic                     outer_last;
  logic                     outer_done;

  // inner side of the interleaver, in inner (interleaved) order
  logic                     inner_rd_en;
  logic [SYMBOL_INDEX_BITS-1:0] inner_index;
  logic [4*LLR_BITS-1:0]    inner_apriori;
  logic                     inner_wr_en;
  logic [SYMBOL_INDEX_BITS-1:0] inner_wr_index;
  logic [4*LLR_BITS-1:0]    inner_extrinsic;

  // outer side: physical bank, word and lane
  logic [7:0]               outer_rd_en;
  logic [7:0]               outer_wr_en;
  logic [LLR_ADDR_BITS-1:0] outer_addr  [8];
  logic [2:0]               outer_lane  [8];
  logic [LLR_BITS-1:0]      outer_wdata [8];
  logic [LLR_BITS-1:0]      outer_rdata [8];

  inner_decoder u_inner (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .cg_test_en    (cg_test_en),
    .start         (inner_start),
    .first         (inner_first),
    .channel_scale (cfg_channel_scale),
    .done          (inner_done),
    .chbuf_rd_en   (chbuf_rd_en),
    .chbuf_rd_addr (chbuf_rd_addr),
    .chbuf_rd_data (chbuf_rd_data),
    .llr_rd_en     (inner_rd_en),
    .llr_rd_index  (inner_index),
    .llr_apriori   (inner_apriori),
    .llr_wr_en     (inner_wr_en),
    .llr_wr_index  (inner_wr_index),
    .llr_extrinsic (inner_extrinsic)
  );

  interleaver u_intlv (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .inner_rd_en    (inner_rd_en),
    .inner_rd_index (inner_index),
    .inner_apriori  (inner_apriori),
    .inner_wr_en    (inner_wr_en),
    .inner_wr_index (inner_wr_index),
    .inner_extrinsic(inner_extrinsic),
    .outer_rd_en    (outer_rd_en),
    .outer_wr_en    (outer_wr_en),
    .outer_addr     (outer_addr),
    .outer_lane     (outer_lane),
    .outer_wdata    (outer_wdata),
    .outer_rdata    (outer_rdata),
    .bank_rd_en     (bank_rd_en),
    .bank_wr_en     (bank_wr_en),
    .bank_addr      (bank_addr),
    .bank_lane      (bank_lane),
    .bank_wdata     (bank_wdata),
    .bank_rdata     (bank_rdata)
  );

  logic [7:0]               dec_rd_en;
  logic [7:0]               dec_wr_en;
  logic [LLR_ADDR_BITS-1:0] dec_addr  [8];
  logic [2:0]               dec_lane  [8];
  logic [LLR_BITS-1:0]      dec_wdata [8];

  outer_decoder u_outer (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .cg_test_en  (cg_test_en),
    .start       (outer_start),
    .last        (outer_last),
    .done        (outer_done),
    .llr_rd_en   (dec_rd_en),
    .llr_wr_en   (dec_wr_en),
    .llr_addr    (dec_addr),
    .llr_lane    (dec_lane),
    .llr_wdata   (dec_wdata),
    .llr_rdata   (outer_rdata)
  );

  decode_control u_ctrl (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .iterations        (cfg_iterations),
    .cw_ready          (cw_ready),
    .cw_take           (cw_take),
    .cw_release        (cw_release),
    .chbuf_busy        (chbuf_busy),
    .inner_start       (inner_start),
    .inner_first       (inner_first),
    .inner_done        (inner_done),
    .outer_start       (outer_start),
    .outer_last        (outer_last),
    .outer_done        (outer_done),
    .dec_rd_en         (dec_rd_en),
    .dec_wr_en         (dec_wr_en),
    .dec_addr          (dec_addr),
    .dec_lane          (dec_lane),
    .dec_wdata         (dec_wdata),
    .llr_rd_en         (outer_rd_en),
    .llr_wr_en         (outer_wr_en),
    .llr_addr          (outer_addr),
    .llr_lane          (outer_lane),
    .llr_wdata         (outer_wdata),
    .llr_rdata         (outer_rdata),
    .out_data          (out_data),
    .out_valid         (out_valid),
    .out_last          (out_last),
    .out_crc_fail      (out_crc_fail),
    .out_ready         (out_ready),
    .busy              (st_decoder_busy),
    .cw_done           (ev_cw_done),
    .crc_fail          (ev_crc_fail),
    .decode_cycles     (st_decode_cycles),
    .decode_iterations (st_decode_iterations)
  );

endmodule
