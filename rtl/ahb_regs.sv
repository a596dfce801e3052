// AHB-Lite register slave on hclk, with the crossings of configuration and status.
// The configuration goes to the core as one held word after every write and after any
// reset of either side. The core sends its status, counters, events and BIST answers
// back as another held word, round after round, and core registers are read from that
// copy with no wait state.
module ahb_regs
  import ppmrx_pkg::*;
(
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

  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        test_mode,

  output logic        cfg_enable,
  output logic        cfg_restart,
  output logic [31:0] cfg_slot_width,
  output logic [4:0]  cfg_prop_shift,
  output logic [4:0]  cfg_int_shift,
  output logic [3:0]  cfg_fold_log2,
  output logic [7:0]  cfg_marker_threshold,
  output logic [3:0]  cfg_miss_limit,
  output logic [63:0] cfg_marker,
  output logic [3:0]  cfg_iterations,
  output logic [3:0]  cfg_channel_scale,

  input  logic        st_locked,
  input  logic        st_framed,
  input  logic        st_synced,
  input  logic        st_decoder_busy,
  input  logic        st_bist_running,
  input  logic [2:0]  ev_tags_dropped,
  input  logic        ev_lock_lost,
  input  logic        ev_cw_dropped,
  input  logic        ev_cw_done,
  input  logic        ev_crc_fail,
  input  logic        ev_bist_done,
  input  logic [31:0] st_decode_cycles,
  input  logic [3:0]  st_decode_iterations,

  output logic        bist_req,
  input  logic        bist_accepted,
  input  logic [BIST_STATUS_BITS-1:0] bist_status
);

  localparam logic [31:0] BLOCK_ID = 32'h5050_0001;

  // word offsets
  localparam logic [9:0] ID = 10'h000;
  localparam logic [9:0] CONTROL = 10'h001;
  localparam logic [9:0] SLOT_WIDTH = 10'h002;
  localparam logic [9:0] LOOP_GAIN = 10'h003;
  localparam logic [9:0] ACQ_CONFIG = 10'h004;
  localparam logic [9:0] MARKER0 = 10'h005;
  localparam logic [9:0] MARKER1 = 10'h006;
  localparam logic [9:0] DECODE_CONFIG = 10'h007;
  localparam logic [9:0] IRQ_STATUS = 10'h008;
  localparam logic [9:0] IRQ_ENABLE = 10'h009;
  localparam logic [9:0] STATUS = 10'h010;
  localparam logic [9:0] CODEWORDS = 10'h011;
  localparam logic [9:0] ERRORS = 10'h012;
  localparam logic [9:0] DECODE_CYCLES = 10'h013;
  localparam logic [9:0] DECODE_ITERATIONS = 10'h014;
  localparam logic [9:0] BIST_CONTROL = 10'h018;
  localparam logic [9:0] BIST_STATUS = 10'h019;
  localparam logic [9:0] BIST_CYCLES = 10'h01A;
  localparam logic [9:0] BIST_FAIL_ADDR = 10'h020;

  localparam int EVENTS = 5;

  typedef struct packed {
    logic        enable;
    logic        restart;
    logic [31:0] slot_width;
    logic [4:0]  prop_shift;
    logic [4:0]  int_shift;
    logic [3:0]  fold_log2;
    logic [7:0]  marker_threshold;
    logic [3:0]  miss_limit;
    logic [63:0] marker;
    logic [3:0]  iterations;
    logic [3:0]  channel_scale;
  } config_t;

  localparam config_t CONFIG_RESET = '{
    enable:           1'b0,
    restart:          1'b0,
    slot_width:       32'h0040_0000,
    prop_shift:       5'd7,
    int_shift:        5'd18,
    fold_log2:        4'd8,
    marker_threshold: 8'h18,
    miss_limit:       4'd2,
    marker:           64'h27D8_4B1E_A590_F6C3,
    iterations:       4'd8,
    channel_scale:    4'd12
  };

  typedef struct packed {
    logic [EVENTS-1:0]           events;
    logic [4:0]                  flags;
    logic [15:0]                 cw_done;
    logic [15:0]                 cw_dropped;
    logic [15:0]                 crc_fail;
    logic [15:0]                 tags_dropped;
    logic [31:0]                 decode_cycles;
    logic [3:0]                  decode_iterations;
    logic [15:0]                 bist_cycles;
    logic                        bist_answered;
    logic                        bist_refused;
    logic                        bist_ran;
    logic [BIST_STATUS_BITS-1:0] bist;
  } status_t;

  // hclk side

  logic fabric_rst_n;
  logic fabric_link_rst_n;
  logic core_link_rst_n;
  logic core_caught_n;
  logic core_up;
  logic copy_rst_n;
  logic status_live;
  logic core_ready;

  // The core flag comes out of fabric reset as ready, so that core registers answer
  // from the first cycle after an ahb_hresetn pulse. status_live covers the case
  // where the core is in reset too. The registers, the BIST requester and a pending
  // restart take fabric_rst_n, so a write or a start in the first cycle is kept; the
  // handshake ends take fabric_link_rst_n, which waits for the core end to be reset.
  link_reset #(
    .READY_AT_RESET (1'b1)
  ) u_fabric_reset (
    .clk            (hclk),
    .rst_n          (ahb_hresetn),
    .other_rst_n    (core_rst_n),
    .partner_rst_n  (core_link_rst_n),
    .test_mode      (test_mode),
    .other_caught_n (core_caught_n),
    .other_ready    (core_up),
    .domain_rst_n   (fabric_rst_n),
    .link_rst_n     (fabric_link_rst_n)
  );

  // the status copy outlives a fabric reset while the core runs
  assign copy_rst_n = ahb_hresetn || core_caught_n;

  // address phase
  logic       transfer;
  logic [9:0] word;
  logic       mapped;
  logic       core_register;
  logic       legal;

  assign transfer = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign word = ahb_haddr[11:2];

  always_comb begin
    mapped = 1'b0;
    core_register = 1'b0;
    case (word)
      ID, CONTROL, SLOT_WIDTH, LOOP_GAIN, ACQ_CONFIG, MARKER0, MARKER1, DECODE_CONFIG, IRQ_STATUS, IRQ_ENABLE: begin
        mapped = 1'b1;
      end
      STATUS, CODEWORDS, ERRORS, DECODE_CYCLES, DECODE_ITERATIONS, BIST_CONTROL, BIST_STATUS, BIST_CYCLES: begin
        mapped = 1'b1;
        core_register = 1'b1;
      end
      default: begin
        if ((word >= BIST_FAIL_ADDR) && (word < BIST_FAIL_ADDR + 10'(MACROS))) begin
          mapped = 1'b1;
          core_register = 1'b1;
        end
      end
    endcase
  end

  assign legal = mapped && (ahb_hsize == 3'b010) && (ahb_haddr[1:0] == 2'b00) && (!core_register || core_ready);

  // data phase, which lasts while another slave holds ahb_hready low
  logic       write_phase;
  logic       read_phase;
  logic [9:0] data_word;
  logic       error_first;
  logic       error_second;
  logic       write_now;

  always_ff @(posedge hclk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      write_phase <= 1'b0;
      read_phase <= 1'b0;
      data_word <= '0;
      error_first <= 1'b0;
      error_second <= 1'b0;
    end else begin
      if (ahb_hready) begin
        write_phase <= transfer && legal && ahb_hwrite;
        read_phase <= transfer && legal && !ahb_hwrite;
        if (transfer) begin
          data_word <= word;
        end
      end
      error_first <= transfer && !legal;
      error_second <= error_first || (error_second && !ahb_hready);
    end
  end

  assign ahb_hreadyout = !error_first;
  assign ahb_hresp = error_first || error_second;
  assign write_now = write_phase && ahb_hready;

  logic write_config;
  logic bist_start;

  assign write_config = write_now && (data_word >= CONTROL) && (data_word <= DECODE_CONFIG);
  assign bist_start = write_now && (data_word == BIST_CONTROL) && ahb_hwdata[0];

  // fabric registers
  config_t           settings;
  logic [EVENTS-1:0] irq_status;
  logic [EVENTS-1:0] irq_enable;
  logic [EVENTS-1:0] new_events;

  always_ff @(posedge hclk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      settings <= CONFIG_RESET;
      irq_enable <= '0;
    end else if (write_now) begin
      case (data_word)
        CONTROL: begin
          settings.enable <= ahb_hwdata[0];
        end
        SLOT_WIDTH: begin
          settings.slot_width <= ahb_hwdata;
        end
        LOOP_GAIN: begin
          settings.prop_shift <= ahb_hwdata[4:0];
          settings.int_shift <= ahb_hwdata[12:8];
        end
        ACQ_CONFIG: begin
          settings.fold_log2 <= ahb_hwdata[3:0];
          settings.marker_threshold <= ahb_hwdata[15:8];
          settings.miss_limit <= ahb_hwdata[19:16];
        end
        MARKER0: begin
          settings.marker[31:0] <= ahb_hwdata;
        end
        MARKER1: begin
          settings.marker[63:32] <= ahb_hwdata;
        end
        DECODE_CONFIG: begin
          settings.iterations <= ahb_hwdata[3:0];
          settings.channel_scale <= ahb_hwdata[11:8];
        end
        IRQ_ENABLE: begin
          irq_enable <= ahb_hwdata[EVENTS-1:0];
        end
        default: begin
        end
      endcase
    end
  end

  // an event in the same cycle as its clearing write stays set
  always_ff @(posedge hclk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      irq_status <= '0;
    end else if (write_now && (data_word == IRQ_STATUS)) begin
      irq_status <= (irq_status & ~ahb_hwdata[EVENTS-1:0]) | new_events;
    end else begin
      irq_status <= irq_status | new_events;
    end
  end

  assign ahb_irq = (irq_status & irq_enable) != '0;

  // configuration to the core, whole, after every write and after any reset
  logic    config_dirty;
  logic    restart_pending;
  logic    config_load;
  config_t config_word;
  config_t config_held;
  logic    config_req;
  logic    config_ack;

  always_comb begin
    config_word = settings;
    config_word.restart = restart_pending;
  end

  always_ff @(posedge hclk or negedge fabric_link_rst_n) begin
    if (!fabric_link_rst_n) begin
      config_dirty <= 1'b1;
    end else begin
      config_dirty <= (config_dirty && !config_load) || write_config;
    end
  end

  always_ff @(posedge hclk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      restart_pending <= 1'b0;
    end else begin
      restart_pending <= (restart_pending && !config_load) || (write_now && (data_word == CONTROL) && ahb_hwdata[1]);
    end
  end

  hold_sender #(
    .WIDTH ($bits(config_t))
  ) u_config_send (
    .clk      (hclk),
    .rst_n    (fabric_link_rst_n),
    .send     (config_dirty),
    .data_in  (config_word),
    .load     (config_load),
    .data_out (config_held),
    .req      (config_req),
    .ack      (config_ack)
  );

  // status from the core
  status_t status_copy;
  status_t status_held;
  logic    status_update;
  logic    status_req;
  logic    status_ack;

  hold_receiver #(
    .WIDTH ($bits(status_t))
  ) u_status_receive (
    .clk        (hclk),
    .rst_n      (fabric_link_rst_n),
    .data_rst_n (copy_rst_n),
    .req        (status_req),
    .data_in    (status_held),
    .data_out   (status_copy),
    .update     (status_update),
    .ack        (status_ack)
  );

  always_ff @(posedge hclk or negedge copy_rst_n) begin
    if (!copy_rst_n) begin
      status_live <= 1'b0;
    end else if (!core_up) begin
      status_live <= 1'b0;
    end else if (status_update) begin
      status_live <= 1'b1;
    end
  end

  assign core_ready = core_up && status_live;
  assign new_events = status_update ? status_copy.events : '0;

  // this port's BIST request and status copy
  logic                        bist_request;
  logic [BIST_STATUS_BITS-1:0] bist_copy;

  // the core end has been reset since this end's reset and has seen the request low
  logic bist_ready;
  logic core_end_up;

  sync_2ff u_core_end_up (
    .clk   (hclk),
    .rst_n (fabric_link_rst_n),
    .d     (bist_ready),
    .q     (core_end_up)
  );

  bist_requester u_bist_requester (
    .clk            (hclk),
    .rst_n          (fabric_rst_n),
    .start          (bist_start),
    .update         (status_update),
    .core_status    (status_copy.bist),
    .answered       (status_copy.bist_answered),
    .refused_answer (status_copy.bist_refused),
    .ran            (status_copy.bist_ran),
    .link_up        (core_end_up),
    .request        (bist_request),
    .status         (bist_copy)
  );

  // read data
  logic [3:0] fail_index;

  assign fail_index = 4'(data_word - BIST_FAIL_ADDR);

  always_comb begin
    ahb_hrdata = '0;
    if (read_phase) begin
      case (data_word)
        ID: begin
          ahb_hrdata = BLOCK_ID;
        end
        CONTROL: begin
          ahb_hrdata[0] = settings.enable;
        end
        SLOT_WIDTH: begin
          ahb_hrdata = settings.slot_width;
        end
        LOOP_GAIN: begin
          ahb_hrdata[4:0] = settings.prop_shift;
          ahb_hrdata[12:8] = settings.int_shift;
        end
        ACQ_CONFIG: begin
          ahb_hrdata[3:0] = settings.fold_log2;
          ahb_hrdata[15:8] = settings.marker_threshold;
          ahb_hrdata[19:16] = settings.miss_limit;
        end
        MARKER0: begin
          ahb_hrdata = settings.marker[31:0];
        end
        MARKER1: begin
          ahb_hrdata = settings.marker[63:32];
        end
        DECODE_CONFIG: begin
          ahb_hrdata[3:0] = settings.iterations;
          ahb_hrdata[11:8] = settings.channel_scale;
        end
        IRQ_STATUS: begin
          ahb_hrdata[EVENTS-1:0] = irq_status;
        end
        IRQ_ENABLE: begin
          ahb_hrdata[EVENTS-1:0] = irq_enable;
        end
        STATUS: begin
          ahb_hrdata[4:0] = status_copy.flags;
        end
        CODEWORDS: begin
          ahb_hrdata = {status_copy.cw_dropped, status_copy.cw_done};
        end
        ERRORS: begin
          ahb_hrdata = {status_copy.tags_dropped, status_copy.crc_fail};
        end
        DECODE_CYCLES: begin
          ahb_hrdata = status_copy.decode_cycles;
        end
        DECODE_ITERATIONS: begin
          ahb_hrdata[3:0] = status_copy.decode_iterations;
        end
        BIST_STATUS: begin
          ahb_hrdata[3:0] = bist_copy[3:0];
          ahb_hrdata[16 +: MACROS] = bist_copy[4 +: MACROS];
        end
        BIST_CYCLES: begin
          ahb_hrdata[15:0] = status_copy.bist_cycles;
        end
        default: begin
          if (data_word >= BIST_FAIL_ADDR) begin
            ahb_hrdata[BIST_ADDR_BITS-1:0] = bist_copy[16 + BIST_ADDR_BITS * fail_index +: BIST_ADDR_BITS];
          end
        end
      endcase
    end
  end

  // clk side

  // The core end catches a registered copy of the fabric reset. It still asserts at once,
  // but its release starts on an hclk edge, so the pin's 10 ns input budget does not
  // count against the 9.71 ns bound on the crossing. In test mode the pin acts directly.
  logic fabric_up;
  logic fabric_reset_to_core_n;

  always_ff @(posedge hclk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      fabric_up <= 1'b0;
    end else begin
      fabric_up <= 1'b1;
    end
  end

  assign fabric_reset_to_core_n = test_mode ? ahb_hresetn : fabric_up;

  // The core end sees the fabric end's link reset through a flop too, since that reset follows the pin.
  logic fabric_link_up;
  logic fabric_link_to_core_n;

  always_ff @(posedge hclk or negedge fabric_link_rst_n) begin
    if (!fabric_link_rst_n) begin
      fabric_link_up <= 1'b0;
    end else begin
      fabric_link_up <= 1'b1;
    end
  end

  assign fabric_link_to_core_n = test_mode ? fabric_link_rst_n : fabric_link_up;

  link_reset u_core_reset (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .other_rst_n    (fabric_reset_to_core_n),
    .partner_rst_n  (fabric_link_to_core_n),
    .test_mode      (test_mode),
    .other_caught_n (),
    .other_ready    (),
    .domain_rst_n   (),
    .link_rst_n     (core_link_rst_n)
  );

  config_t core_config;
  logic    config_update;

  hold_receiver #(
    .WIDTH       ($bits(config_t)),
    .RESET_VALUE (CONFIG_RESET)
  ) u_config_receive (
    .clk        (clk),
    .rst_n      (core_link_rst_n),
    .data_rst_n (core_link_rst_n),
    .req        (config_req),
    .data_in    (config_held),
    .data_out   (core_config),
    .update     (config_update),
    .ack        (config_ack)
  );

  assign cfg_enable = core_config.enable;
  assign cfg_restart = config_update && core_config.restart;
  assign cfg_slot_width = core_config.slot_width;
  assign cfg_prop_shift = core_config.prop_shift;
  assign cfg_int_shift = core_config.int_shift;
  assign cfg_fold_log2 = core_config.fold_log2;
  assign cfg_marker_threshold = core_config.marker_threshold;
  assign cfg_miss_limit = core_config.miss_limit;
  assign cfg_marker = core_config.marker;
  assign cfg_iterations = core_config.iterations;
  assign cfg_channel_scale = core_config.channel_scale;

  // saturating counters of the core's events
  logic [15:0] cw_done_count;
  logic [15:0] cw_dropped_count;
  logic [15:0] crc_fail_count;
  logic [15:0] tags_dropped_count;
  logic [16:0] tags_dropped_sum;
  logic [15:0] bist_count;
  logic [15:0] bist_cycles;

  assign tags_dropped_sum = {1'b0, tags_dropped_count} + 17'(ev_tags_dropped);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cw_done_count <= '0;
      cw_dropped_count <= '0;
      crc_fail_count <= '0;
      tags_dropped_count <= '0;
      bist_count <= '0;
      bist_cycles <= '0;
    end else begin
      if (ev_cw_done && (cw_done_count != '1)) begin
        cw_done_count <= cw_done_count + 16'd1;
      end
      if (ev_cw_dropped && (cw_dropped_count != '1)) begin
        cw_dropped_count <= cw_dropped_count + 16'd1;
      end
      if (ev_crc_fail && (crc_fail_count != '1)) begin
        crc_fail_count <= crc_fail_count + 16'd1;
      end
      tags_dropped_count <= tags_dropped_sum[16] ? '1 : tags_dropped_sum[15:0];
      if (!st_bist_running) begin
        bist_count <= '0;
      end else if (bist_count != '1) begin
        bist_count <= bist_count + 16'd1;
      end
      if (ev_bist_done) begin
        bist_cycles <= bist_count;
      end
    end
  end

  // BIST request of this port
  logic bist_answered;
  logic bist_refused;
  logic bist_ran;

  bist_responder u_bist_responder (
    .clk      (clk),
    .rst_n    (core_link_rst_n),
    .request  (bist_request),
    .accepted (bist_accepted),
    .running  (bist_status[2]),
    .bist_req (bist_req),
    .answered (bist_answered),
    .refused  (bist_refused),
    .ready    (bist_ready),
    .ran      (bist_ran)
  );

  // Events are kept until a status round carries them, so none is lost while the
  // previous round is still in flight.
  logic [EVENTS-1:0] events;
  logic [EVENTS-1:0] events_pending;
  logic              status_load;
  status_t           status_word;

  assign events = {ev_lock_lost, ev_bist_done, ev_cw_dropped, ev_crc_fail, ev_cw_done};

  always_ff @(posedge clk or negedge core_link_rst_n) begin
    if (!core_link_rst_n) begin
      events_pending <= '0;
    end else if (status_load) begin
      events_pending <= events;
    end else begin
      events_pending <= events_pending | events;
    end
  end

  always_comb begin
    status_word.events = events_pending;
    status_word.flags = {st_bist_running, st_decoder_busy, st_synced, st_framed, st_locked};
    status_word.cw_done = cw_done_count;
    status_word.cw_dropped = cw_dropped_count;
    status_word.crc_fail = crc_fail_count;
    status_word.tags_dropped = tags_dropped_count;
    status_word.decode_cycles = st_decode_cycles;
    status_word.decode_iterations = st_decode_iterations;
    status_word.bist_cycles = bist_cycles;
    status_word.bist_answered = bist_answered;
    status_word.bist_refused = bist_refused;
    status_word.bist_ran = bist_ran;
    status_word.bist = bist_status;
  end

  hold_sender #(
    .WIDTH ($bits(status_t))
  ) u_status_send (
    .clk      (clk),
    .rst_n    (core_link_rst_n),
    .send     (1'b1),
    .data_in  (status_word),
    .load     (status_load),
    .data_out (status_held),
    .req      (status_req),
    .ack      (status_ack)
  );

endmodule
