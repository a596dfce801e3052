// IEEE 1149.1 test access port with IDCODE, BYPASS, MBIST and SCAN_MODE.
// Every flop on tck is reset straight from trst_n, so the TAP answers from the first
// rising edge after trst_n rises. The MBIST start crosses to the core as a request
// level that the core answers inside the status it sends back to tck, round after
// round, and the TAP keeps its own copy of that status for Capture-DR.
module jtag_tap
  import ppmrx_pkg::*;
(
  input  logic                        tck,
  input  logic                        trst_n,
  input  logic                        jtag_tms,
  input  logic                        jtag_tdi,
  output logic                        jtag_tdo,
  output logic                        jtag_tdo_en,
  output logic                        test_mode,

  input  logic                        clk,
  input  logic                        core_rst_n,
  output logic                        bist_req,
  input  logic                        bist_accepted,
  input  logic [BIST_STATUS_BITS-1:0] bist_status
);

  localparam logic [31:0] IDCODE_VALUE = 32'h10A5_C001;

  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] MBIST = 4'b1000;
  localparam logic [3:0] SCAN_MODE = 4'b1001;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  // controller
  tap_state_t state;
  tap_state_t next_state;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = jtag_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        next_state = jtag_tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       next_state = jtag_tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = jtag_tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = jtag_tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = jtag_tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = jtag_tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        next_state = jtag_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = jtag_tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = jtag_tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = jtag_tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = jtag_tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = jtag_tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        next_state = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          next_state = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // instruction register; test_mode is a register of its own so that it never glitches
  logic [3:0] ir_shift;
  logic [3:0] instruction;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= '0;
      instruction <= IDCODE;
      test_mode <= 1'b0;
    end else begin
      case (state)
        TEST_LOGIC_RESET: begin
          instruction <= IDCODE;
          test_mode <= 1'b0;
        end
        CAPTURE_IR: begin
          ir_shift <= 4'b0001;
        end
        SHIFT_IR: begin
          ir_shift <= {jtag_tdi, ir_shift[3:1]};
        end
        UPDATE_IR: begin
          instruction <= ir_shift;
          test_mode <= ir_shift == SCAN_MODE;
        end
        default: begin
        end
      endcase
    end
  end

  // data registers share one shift register, entered at the selected length
  logic [BIST_STATUS_BITS-1:0] dr_shift;
  logic [BIST_STATUS_BITS-1:0] bist_copy;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      case (instruction)
        IDCODE: dr_shift[31:0] <= IDCODE_VALUE;
        MBIST: dr_shift <= bist_copy;
        default: dr_shift[0] <= 1'b0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        IDCODE: dr_shift[31:0] <= {jtag_tdi, dr_shift[31:1]};
        MBIST: dr_shift <= {jtag_tdi, dr_shift[BIST_STATUS_BITS-1:1]};
        default: dr_shift[0] <= jtag_tdi;
      endcase
    end
  end

  // TDO on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      jtag_tdo <= 1'b0;
      jtag_tdo_en <= 1'b0;
    end else begin
      jtag_tdo <= (state == SHIFT_IR) ? ir_shift[0] : dr_shift[0];
      jtag_tdo_en <= (state == SHIFT_IR) || (state == SHIFT_DR);
    end
  end

  // MBIST request and status copy on tck
  logic bist_start;
  logic tck_rst_n;

  assign bist_start = (state == UPDATE_DR) && (instruction == MBIST) && dr_shift[0];

  logic core_link_rst_n;

  link_reset u_tck_reset (
    .clk            (tck),
    .rst_n          (trst_n),
    .other_rst_n    (core_rst_n),
    .partner_rst_n  (core_link_rst_n),
    .test_mode      (test_mode),
    .other_caught_n (),
    .other_ready    (),
    .domain_rst_n   (),
    .link_rst_n     (tck_rst_n)
  );

  typedef struct packed {
    logic                        answered;
    logic                        refused;
    logic                        ran;
    logic [BIST_STATUS_BITS-1:0] bist;
  } status_t;

  status_t status_copy;
  status_t status_held;
  logic    status_update;
  logic    status_req;
  logic    status_ack;
  logic    bist_request;
  logic    bist_ready;
  logic    core_end_up;

  // the core end has been reset since this end's reset and has seen the request low
  sync_2ff u_core_end_up (
    .clk   (tck),
    .rst_n (tck_rst_n),
    .d     (bist_ready),
    .q     (core_end_up)
  );

  hold_receiver #(
    .WIDTH ($bits(status_t))
  ) u_status_receive (
    .clk        (tck),
    .rst_n      (tck_rst_n),
    .data_rst_n (tck_rst_n),
    .req        (status_req),
    .data_in    (status_held),
    .data_out   (status_copy),
    .update     (status_update),
    .ack        (status_ack)
  );

  bist_requester u_bist_requester (
    .clk            (tck),
    .rst_n          (tck_rst_n),
    .start          (bist_start),
    .update         (status_update),
    .core_status    (status_copy.bist),
    .answered       (status_copy.answered),
    .refused_answer (status_copy.refused),
    .ran            (status_copy.ran),
    .link_up        (core_end_up),
    .request        (bist_request),
    .status         (bist_copy)
  );

  // core end
  logic    core_end_trst_n;
  status_t status_word;

  // A fall of trst_n also clears test_mode, so in test mode it would reach the core end's flops only until
  // test_mode follows, a pulse of no defined width. The core end therefore leaves trst_n out while in test
  // mode, when rst_n alone resets it, and takes the TAP reset through its synchronizer once test mode ends.
  assign core_end_trst_n = trst_n || test_mode;

  link_reset u_core_reset (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .other_rst_n    (core_end_trst_n),
    .partner_rst_n  (tck_rst_n),
    .test_mode      (test_mode),
    .other_caught_n (),
    .other_ready    (),
    .domain_rst_n   (),
    .link_rst_n     (core_link_rst_n)
  );

  bist_responder u_bist_responder (
    .clk      (clk),
    .rst_n    (core_link_rst_n),
    .request  (bist_request),
    .accepted (bist_accepted),
    .running  (bist_status[2]),
    .bist_req (bist_req),
    .answered (status_word.answered),
    .refused  (status_word.refused),
    .ready    (bist_ready),
    .ran      (status_word.ran)
  );

  assign status_word.bist = bist_status;

  // A round starts only on a change, so that the end of a run reaches the slow tck side
  // in one round rather than behind one that is still in flight.
  logic status_changed;

  assign status_changed = status_word != status_held;

  hold_sender #(
    .WIDTH ($bits(status_t))
  ) u_status_send (
    .clk      (clk),
    .rst_n    (core_link_rst_n),
    .send     (status_changed),
    .data_in  (status_word),
    .load     (),
    .data_out (status_held),
    .req      (status_req),
    .ack      (status_ack)
  );

endmodule
