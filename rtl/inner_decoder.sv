// Inner decoder: sliding-window max-log SISO of the accumulator and 16-ary PPM mapping.
// We fetch each window in descending symbol order, and a training backward recursion runs
// on the symbols as they arrive. One window later the forward recursion reads the window
// back in ascending order, and one window after that the real backward recursion reads it
// in descending order, starts from the training result and writes the extrinsic LLRs.
module inner_decoder
  import ppmrx_pkg::*;
#(
  parameter int BRANCH_UNITS = 16,
  parameter int WINDOW = 32
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         cg_test_en,
  input  logic                         start,
  input  logic                         first,
  input  logic [3:0]                   channel_scale,
  output logic                         done,
  output logic                         chbuf_rd_en,
  output logic [CHBUF_ADDR_BITS-1:0]   chbuf_rd_addr,
  input  logic [63:0]                  chbuf_rd_data,
  output logic                         llr_rd_en,
  output logic [SYMBOL_INDEX_BITS-1:0] llr_rd_index,
  input  logic [4*LLR_BITS-1:0]        llr_apriori,
  output logic                         llr_wr_en,
  output logic [SYMBOL_INDEX_BITS-1:0] llr_wr_index,
  output logic [4*LLR_BITS-1:0]        llr_extrinsic
);

  localparam int HALVES = BRANCH_UNITS / 8;
  localparam int WINDOWS = (SYMBOLS + WINDOW - 1) / WINDOW;
  localparam int PASS_SLOTS = WINDOWS + 2;
  localparam int SLOT_BITS = $clog2(PASS_SLOTS);
  localparam int POSITION_BITS = $clog2(WINDOW);
  localparam int INDEX_BITS = 13;
  localparam int CHANNEL_STAGE = LLR_RD_LATENCY - CHBUF_RD_LATENCY;
  localparam int GAMMA_STAGES = 4;
  localparam int EXTRINSIC_STAGES = 7;
  localparam int TAG_STAGES = GAMMA_STAGES + EXTRINSIC_STAGES;
  localparam int RECORD_BITS = 56;
  // most negative difference: the accumulator starts in state 0
  localparam logic signed [9:0] ALPHA_START = 10'sh200;

  if (BRANCH_UNITS != 8 && BRANCH_UNITS != 16) begin : g_check_units
    $error("inner_decoder: BRANCH_UNITS must be 8 or 16");
  end
  if (WINDOW % 2 != 0 || WINDOW < 4) begin : g_check_window
    $error("inner_decoder: WINDOW must be even and at least 4");
  end
  if (LLR_RD_LATENCY < CHBUF_RD_LATENCY) begin : g_check_latency
    $error("inner_decoder: LLR reads must not return before channel buffer reads");
  end

  typedef struct packed {
    logic                  valid;
    logic                  present;
    logic [INDEX_BITS-1:0] symbol;
    logic                  parity;
    logic                  slot_end;
    logic                  slot_zero;
    logic                  last;
  } fetch_t;

  typedef struct packed {
    logic                          valid;
    logic                          phase;
    logic                          parity;
    logic                          slot_end;
    logic                          slot_zero;
    logic                          last;
    logic                          write;
    logic [SYMBOL_INDEX_BITS-1:0]  write_index;
  } tag_t;

  // pass control
  logic       busy;
  logic       first_pass;
  logic [3:0] scale;
  logic [5:0] scale_triple;
  logic       pass_end;
  logic       begin_pass;

  assign begin_pass = start && !busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      first_pass <= 1'b0;
      scale <= '0;
      scale_triple <= '0;
      done <= 1'b0;
    end else begin
      if (begin_pass) begin
        busy <= 1'b1;
        first_pass <= first;
        scale <= channel_scale;
        scale_triple <= {1'b0, channel_scale, 1'b0} + {2'b00, channel_scale};
      end else if (pass_end) begin
        busy <= 1'b0;
      end
      done <= pass_end;
    end
  end

  // step sequencer, one window per slot, symbols of a window in descending order
  logic                     issuing;
  logic                     issue_phase;
  logic [SLOT_BITS-1:0]     issue_slot;
  logic [POSITION_BITS-1:0] issue_position;
  logic [INDEX_BITS-1:0]    issue_symbol;
  logic                     issue_step;
  logic                     issue_slot_end;

  assign issue_step = issuing && (HALVES == 2 || !issue_phase);
  assign issue_slot_end = issue_position == POSITION_BITS'(WINDOW - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      issue_phase <= 1'b0;
      issue_slot <= '0;
      issue_position <= '0;
      issue_symbol <= '0;
    end else if (begin_pass) begin
      issuing <= 1'b1;
      issue_phase <= 1'b0;
      issue_slot <= '0;
      issue_position <= '0;
      issue_symbol <= INDEX_BITS'(WINDOW - 1);
    end else if (issuing) begin
      issue_phase <= !issue_phase;
      if (issue_step) begin
        if (issue_slot_end) begin
          issue_position <= '0;
          issue_slot <= issue_slot + 1'b1;
          issue_symbol <= issue_symbol + INDEX_BITS'(2 * WINDOW - 1);
          if (issue_slot == SLOT_BITS'(PASS_SLOTS - 1)) begin
            issuing <= 1'b0;
          end
        end else begin
          issue_position <= issue_position + 1'b1;
          issue_symbol <= issue_symbol - 1'b1;
        end
      end
    end
  end

  // requests, with the channel word asked for later so that it arrives with the a priori LLRs
  fetch_t fetch [LLR_RD_LATENCY + 1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch <= '{default: '0};
    end else begin
      fetch[0].valid <= issue_step;
      fetch[0].present <= issue_symbol < INDEX_BITS'(SYMBOLS);
      fetch[0].symbol <= issue_symbol;
      fetch[0].parity <= issue_slot[0];
      fetch[0].slot_end <= issue_slot_end;
      fetch[0].slot_zero <= issue_slot == '0;
      fetch[0].last <= issue_slot_end && issue_slot == SLOT_BITS'(PASS_SLOTS - 1);
      for (int s = 1; s <= LLR_RD_LATENCY; s++) begin
        fetch[s] <= fetch[s-1];
      end
    end
  end

  assign llr_rd_en = fetch[0].valid && fetch[0].present && !first_pass;
  assign llr_rd_index = fetch[0].symbol[SYMBOL_INDEX_BITS-1:0];

  // the odd symbol comes first, so one word serves it and the even one after it
  assign chbuf_rd_en = fetch[CHANNEL_STAGE].valid && fetch[CHANNEL_STAGE].present && fetch[CHANNEL_STAGE].symbol[0];
  assign chbuf_rd_addr = fetch[CHANNEL_STAGE].symbol[CHBUF_ADDR_BITS:1];

  // arrival register: one symbol record per step, zero beyond the codeword
  fetch_t      fetched;
  fetch_t      arrival_step;
  logic        arrival_phase;
  logic [31:0] arrival_counts;
  logic [23:0] arrival_apriori;

  assign fetched = fetch[LLR_RD_LATENCY];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival_step <= '0;
      arrival_phase <= 1'b0;
      arrival_counts <= '0;
      arrival_apriori <= '0;
    end else if (fetched.valid) begin
      arrival_step <= fetched;
      arrival_phase <= 1'b0;
      if (!fetched.present) begin
        arrival_counts <= '0;
      end else if (fetched.symbol[0]) begin
        arrival_counts <= chbuf_rd_data[63:32];
      end else begin
        arrival_counts <= chbuf_rd_data[31:0];
      end
      arrival_apriori <= (fetched.present && !first_pass) ? llr_apriori : '0;
    end else if (HALVES == 1 && !arrival_phase) begin
      arrival_phase <= 1'b1;
    end else begin
      arrival_step.valid <= 1'b0;
    end
  end

  // step tags, from the arrival register to the extrinsic output
  logic [INDEX_BITS-1:0] write_symbol;
  tag_t                  input_tag;
  tag_t                  tag [TAG_STAGES];

  assign write_symbol = arrival_step.symbol - INDEX_BITS'(2 * WINDOW);

  always_comb begin
    input_tag.valid = arrival_step.valid;
    input_tag.phase = arrival_phase;
    input_tag.parity = arrival_step.parity;
    input_tag.slot_end = arrival_step.slot_end;
    input_tag.slot_zero = arrival_step.slot_zero;
    input_tag.last = arrival_step.last;
    input_tag.write = arrival_step.symbol >= INDEX_BITS'(2 * WINDOW) && write_symbol < INDEX_BITS'(SYMBOLS);
    input_tag.write_index = write_symbol[SYMBOL_INDEX_BITS-1:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag <= '{default: '0};
    end else begin
      tag[0] <= input_tag;
      for (int s = 1; s < TAG_STAGES; s++) begin
        tag[s] <= tag[s-1];
      end
    end
  end

  // window buffer
  logic                   buffer_shift;
  logic [RECORD_BITS-1:0] oldest_record;
  logic [RECORD_BITS-1:0] ascending_record;

  assign buffer_shift = arrival_step.valid && (HALVES == 2 || arrival_phase);

  inner_window_buffer #(
    .WINDOW (WINDOW),
    .WIDTH  (RECORD_BITS)
  ) u_buffer (
    .clk          (clk),
    .rst_n        (rst_n),
    .cg_test_en   (cg_test_en),
    .shift        (buffer_shift),
    .filling_bank (arrival_step.parity),
    .arrival      ({arrival_counts, arrival_apriori}),
    .oldest       (oldest_record),
    .ascending    (ascending_record)
  );

  // branch metrics of the three recursions
  logic signed [8:0] backward_base [HALVES][8];
  logic signed [9:0] training_limit [2];
  logic signed [9:0] training_offset [4];
  logic signed [9:0] forward_limit [2];
  logic signed [9:0] forward_offset [4];
  logic signed [9:0] backward_limit [2];
  logic signed [9:0] backward_offset [4];

  inner_gamma #(
    .HALVES   (HALVES),
    .BACKWARD (1'b1)
  ) u_training_gamma (
    .clk          (clk),
    .rst_n        (rst_n),
    .phase        (arrival_phase),
    .counts       (arrival_counts),
    .apriori      (arrival_apriori),
    .scale        (scale),
    .scale_triple (scale_triple),
    .base         (),
    .limit_upper  (training_limit[1]),
    .limit_lower  (training_limit[0]),
    .offset_both  (training_offset[3]),
    .offset_upper (training_offset[2]),
    .offset_lower (training_offset[1]),
    .offset_none  (training_offset[0])
  );

  inner_gamma #(
    .HALVES   (HALVES),
    .BACKWARD (1'b0)
  ) u_forward_gamma (
    .clk          (clk),
    .rst_n        (rst_n),
    .phase        (arrival_phase),
    .counts       (ascending_record[55:24]),
    .apriori      (ascending_record[23:0]),
    .scale        (scale),
    .scale_triple (scale_triple),
    .base         (),
    .limit_upper  (forward_limit[1]),
    .limit_lower  (forward_limit[0]),
    .offset_both  (forward_offset[3]),
    .offset_upper (forward_offset[2]),
    .offset_lower (forward_offset[1]),
    .offset_none  (forward_offset[0])
  );

  inner_gamma #(
    .HALVES   (HALVES),
    .BACKWARD (1'b1)
  ) u_backward_gamma (
    .clk          (clk),
    .rst_n        (rst_n),
    .phase        (arrival_phase),
    .counts       (oldest_record[55:24]),
    .apriori      (oldest_record[23:0]),
    .scale        (scale),
    .scale_triple (scale_triple),
    .base         (backward_base),
    .limit_upper  (backward_limit[1]),
    .limit_lower  (backward_limit[0]),
    .offset_both  (backward_offset[3]),
    .offset_upper (backward_offset[2]),
    .offset_lower (backward_offset[1]),
    .offset_none  (backward_offset[0])
  );

  // recursions, one trellis step per step
  tag_t              loop_tag;
  logic              loop_step;
  logic signed [9:0] training_beta;
  logic signed [9:0] beta;
  logic signed [9:0] alpha;
  logic signed [9:0] training_next;
  logic signed [9:0] beta_next;
  logic signed [9:0] alpha_next;

  assign loop_tag = tag[GAMMA_STAGES-1];
  assign loop_step = loop_tag.valid && (HALVES == 2 || loop_tag.phase);

  inner_acs u_training_acs (
    .metric       (training_beta),
    .limit_upper  (training_limit[1]),
    .limit_lower  (training_limit[0]),
    .offset_both  (training_offset[3]),
    .offset_upper (training_offset[2]),
    .offset_lower (training_offset[1]),
    .offset_none  (training_offset[0]),
    .next_metric  (training_next)
  );

  inner_acs u_forward_acs (
    .metric       (alpha),
    .limit_upper  (forward_limit[1]),
    .limit_lower  (forward_limit[0]),
    .offset_both  (forward_offset[3]),
    .offset_upper (forward_offset[2]),
    .offset_lower (forward_offset[1]),
    .offset_none  (forward_offset[0]),
    .next_metric  (alpha_next)
  );

  inner_acs u_backward_acs (
    .metric       (beta),
    .limit_upper  (backward_limit[1]),
    .limit_lower  (backward_limit[0]),
    .offset_both  (backward_offset[3]),
    .offset_upper (backward_offset[2]),
    .offset_lower (backward_offset[1]),
    .offset_none  (backward_offset[0]),
    .next_metric  (beta_next)
  );

  // At a window's end the real recursion takes over the training result, and training restarts
  // from equal metrics. The forward recursion holds the start state until window 0 arrives.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      training_beta <= '0;
      beta <= '0;
      alpha <= ALPHA_START;
    end else if (loop_step) begin
      if (loop_tag.slot_end) begin
        training_beta <= '0;
        beta <= training_next;
      end else begin
        training_beta <= training_next;
        beta <= beta_next;
      end
      alpha <= loop_tag.slot_zero ? ALPHA_START : alpha_next;
    end
  end

  // forward metrics wait a window for the real backward recursion
  logic [9:0] stored_alpha;

  inner_alpha_lifo #(
    .WINDOW (WINDOW),
    .WIDTH  (10)
  ) u_alpha_lifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .cg_test_en (cg_test_en),
    .shift      (loop_step),
    .toward_low (loop_tag.parity),
    .push       (alpha),
    .pop        (stored_alpha)
  );

  // branch metrics and a priori LLRs of the real backward recursion, delayed to the loop
  logic signed [8:0] base_delay [GAMMA_STAGES-1][HALVES][8];
  logic [23:0]       apriori_delay [GAMMA_STAGES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < GAMMA_STAGES - 1; s++) begin
        for (int h = 0; h < HALVES; h++) begin
          base_delay[s][h] <= '{default: '0};
        end
      end
      apriori_delay <= '{default: '0};
    end else begin
      base_delay[0] <= backward_base;
      for (int s = 1; s < GAMMA_STAGES - 1; s++) begin
        base_delay[s] <= base_delay[s-1];
      end
      apriori_delay[0] <= oldest_record[23:0];
      for (int s = 1; s < GAMMA_STAGES; s++) begin
        apriori_delay[s] <= apriori_delay[s-1];
      end
    end
  end

  inner_extrinsic #(
    .HALVES (HALVES)
  ) u_extrinsic (
    .clk       (clk),
    .rst_n     (rst_n),
    .phase     (loop_tag.phase),
    .base      (base_delay[GAMMA_STAGES-2]),
    .apriori   (apriori_delay[GAMMA_STAGES-1]),
    .alpha     ($signed(stored_alpha)),
    .beta      (beta),
    .extrinsic (llr_extrinsic)
  );

  // write port
  tag_t out_tag;
  logic out_step;

  assign out_tag = tag[TAG_STAGES-1];
  assign out_step = out_tag.valid && (HALVES == 2 || out_tag.phase);
  assign llr_wr_en = out_step && out_tag.write;
  assign llr_wr_index = out_tag.write_index;
  assign pass_end = out_step && out_tag.last;

endmodule
