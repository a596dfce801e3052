// The outer SISO decoder runs a sliding-window max-log-MAP over the 4-state outer code, two
// information bits per cycle. We read the inner extrinsic LLRs of each window from memory B once,
// in reverse step order, and run a training backward recursion on them as they arrive. One window
// later the forward recursion runs over the buffered window and stores its metrics, and one window
// after that the real backward recursion starts from the training result and feeds the a posteriori stage.
module outer_decoder
  import ppmrx_pkg::*;
#(
  parameter int WINDOW_BITS = 5
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     cg_test_en,

  input  logic                     start,
  input  logic                     last,
  output logic                     done,

  output logic [7:0]               llr_rd_en,
  output logic [7:0]               llr_wr_en,
  output logic [LLR_ADDR_BITS-1:0] llr_addr  [8],
  output logic [2:0]               llr_lane  [8],
  output logic [LLR_BITS-1:0]      llr_wdata [8],
  input  logic [LLR_BITS-1:0]      llr_rdata [8]
);

  // The first window is the short one. Slot s of the schedule lasts WINDOW cycles, except
  // slot 0, which holds only the reads of that window.
  localparam int WINDOW = 1 << WINDOW_BITS;
  localparam int WINDOWS = (OUTER_STEPS + WINDOW - 1) / WINDOW;
  localparam int FIRST_LENGTH = OUTER_STEPS - (WINDOWS - 1) * WINDOW;
  localparam int PAD = WINDOW - FIRST_LENGTH;
  localparam int SLOT_BITS = 13 - WINDOW_BITS;
  localparam int START_DELAY = LLR_RD_LATENCY + 2;

  // A known state starts at 0 and the others at -128. Training starts with all four at 0.
  localparam logic [8:0] IMPOSSIBLE = 9'h180;

  // pass control
  logic                 busy;
  logic                 last_pass;
  logic [START_DELAY-1:0] start_delay;
  logic                 final_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      last_pass <= 1'b0;
      start_delay <= '0;
      done <= 1'b0;
    end else begin
      start_delay <= {start_delay[START_DELAY-2:0], start && !busy};
      done <= final_write;
      if (start && !busy) begin
        busy <= 1'b1;
        last_pass <= last;
      end else if (final_write) begin
        busy <= 1'b0;
      end
    end
  end

  // datapath clock, stopped between passes
  logic data_clk;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (cg_test_en),
    .gated_clk   (data_clk)
  );

  // read schedule, window s in slot s with its steps in reverse order
  logic                   read_run;
  logic [SLOT_BITS-1:0]   read_slot;
  logic [WINDOW_BITS-1:0] read_cycle;
  logic                   read_slot_end;
  logic [12:0]            read_step;
  logic                   read_en_q;
  logic [SYMBOL_INDEX_BITS-1:0] read_step_q;

  assign read_slot_end = read_cycle == WINDOW_BITS'(WINDOW - 1)
                      || (read_slot == '0 && read_cycle == WINDOW_BITS'(FIRST_LENGTH - 1));
  assign read_step = {read_slot, ~read_cycle} - 13'(PAD);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_run <= 1'b0;
      read_slot <= '0;
      read_cycle <= '0;
      read_en_q <= 1'b0;
      read_step_q <= '0;
    end else begin
      read_en_q <= read_run;
      read_step_q <= read_step[SYMBOL_INDEX_BITS-1:0];
      if (start && !busy) begin
        read_run <= 1'b1;
        read_slot <= '0;
        read_cycle <= '0;
      end else if (read_run) begin
        if (read_slot_end) begin
          read_cycle <= '0;
          read_slot <= read_slot + 1'b1;
          if (read_slot == SLOT_BITS'(WINDOWS - 1)) begin
            read_run <= 1'b0;
          end
        end else begin
          read_cycle <= read_cycle + 1'b1;
        end
      end
    end
  end

  // The buffer schedule runs START_DELAY cycles behind the reads. In slot s the arriving
  // window s is trained and stored, window s-1 runs forward and window s-2 runs backward.
  logic                   buffer_run;
  logic [SLOT_BITS-1:0]   slot;
  logic [WINDOW_BITS-1:0] cycle;
  logic                   buffer_run_next;
  logic [SLOT_BITS-1:0]   slot_next;
  logic [WINDOW_BITS-1:0] cycle_next;
  logic                   slot_end;
  logic [WINDOW_BITS-1:0] buffer_read_address [2];

  assign slot_end = cycle == WINDOW_BITS'(WINDOW - 1)
                 || (slot == '0 && cycle == WINDOW_BITS'(FIRST_LENGTH - 1));

  always_comb begin
    buffer_run_next = buffer_run;
    slot_next = slot;
    cycle_next = cycle;
    if (start_delay[START_DELAY-1]) begin
      buffer_run_next = 1'b1;
      slot_next = '0;
      cycle_next = '0;
    end else if (buffer_run) begin
      if (slot_end) begin
        cycle_next = '0;
        slot_next = slot + 1'b1;
        if (slot == SLOT_BITS'(WINDOWS + 1)) begin
          buffer_run_next = 1'b0;
        end
      end else begin
        cycle_next = cycle + 1'b1;
      end
    end
  end

  // The read addresses come straight from flops, since each one selects among a whole
  // window of rows.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_run <= 1'b0;
      slot <= '0;
      cycle <= '0;
      buffer_read_address[0] <= '0;
      buffer_read_address[1] <= '0;
    end else begin
      buffer_run <= buffer_run_next;
      slot <= slot_next;
      cycle <= cycle_next;
      buffer_read_address[0] <= slot_next[0] ? cycle_next : ~cycle_next;
      buffer_read_address[1] <= slot_next[0] ? ~cycle_next : cycle_next;
    end
  end

  // arriving LLRs, with -32 taken as -31 so that every metric stays in range
  logic [LLR_BITS-1:0] arriving [4];

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        arriving[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        arriving[k] <= (llr_rdata[4 + k] == {1'b1, {(LLR_BITS - 1){1'b0}}}) ? {1'b1, {(LLR_BITS - 2){1'b0}}, 1'b1} : llr_rdata[4 + k];
      end
    end
  end

  // Window s goes to buffer s mod 2. The backward recursion reads each row in the cycle
  // in which the arriving window overwrites it.
  logic [4*LLR_BITS-1:0] arriving_word;
  logic [1:0]            buffer_write;
  logic [4*LLR_BITS-1:0] buffer_data [2];

  assign arriving_word = {arriving[3], arriving[2], arriving[1], arriving[0]};

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    assign buffer_write[b] = buffer_run && slot[0] == 1'(b) && slot < SLOT_BITS'(WINDOWS);

    outer_store #(
      .DEPTH        (WINDOW),
      .ADDRESS_BITS (WINDOW_BITS),
      .WIDTH        (4 * LLR_BITS)
    ) u_window (
      .clk           (clk),
      .rst_n         (rst_n),
      .test_enable   (cg_test_en),
      .write         (buffer_write[b]),
      .write_address (~cycle),
      .write_data    (arriving_word),
      .read_address  (buffer_read_address[b]),
      .read_data     (buffer_data[b])
    );
  end

  // window data of the three recursions, one register after the buffers
  logic [4*LLR_BITS-1:0] training_word;
  logic [4*LLR_BITS-1:0] forward_word;
  logic [4*LLR_BITS-1:0] backward_word;

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      training_word <= '0;
      forward_word <= '0;
      backward_word <= '0;
    end else begin
      training_word <= arriving_word;
      forward_word <= slot[0] ? buffer_data[0] : buffer_data[1];
      backward_word <= slot[0] ? buffer_data[1] : buffer_data[0];
    end
  end

  // branch metrics
  logic [LLR_BITS-1:0] training_llr [4];
  logic [LLR_BITS-1:0] forward_llr  [4];
  logic [LLR_BITS-1:0] backward_llr [4];
  logic [7:0] training_gamma      [16];
  logic [7:0] forward_gamma       [16];
  logic [7:0] backward_gamma      [16];
  logic [7:0] training_gamma_q    [16];
  logic [7:0] forward_gamma_q     [16];
  logic [7:0] backward_gamma_q    [16];
  logic [LLR_BITS-1:0] backward_llr_q [4];

  for (genvar k = 0; k < 4; k++) begin : g_unpack
    assign training_llr[k] = training_word[LLR_BITS*k +: LLR_BITS];
    assign forward_llr[k] = forward_word[LLR_BITS*k +: LLR_BITS];
    assign backward_llr[k] = backward_word[LLR_BITS*k +: LLR_BITS];
  end

  outer_branch_metrics u_training_metrics (.llr(training_llr), .gamma(training_gamma));
  outer_branch_metrics u_forward_metrics  (.llr(forward_llr),  .gamma(forward_gamma));
  outer_branch_metrics u_backward_metrics (.llr(backward_llr), .gamma(backward_gamma));

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 16; b++) begin
        training_gamma_q[b] <= '0;
        forward_gamma_q[b] <= '0;
        backward_gamma_q[b] <= '0;
      end
      for (int k = 0; k < 4; k++) begin
        backward_llr_q[k] <= '0;
      end
    end else begin
      for (int b = 0; b < 16; b++) begin
        training_gamma_q[b] <= training_gamma[b];
        forward_gamma_q[b] <= forward_gamma[b];
        backward_gamma_q[b] <= backward_gamma[b];
      end
      for (int k = 0; k < 4; k++) begin
        backward_llr_q[k] <= backward_llr[k];
      end
    end
  end

  // Recursion controls, two registers behind the buffer schedule like the branch metrics.
  // A recursion that starts a window is loaded with its start metrics in the cycle
  // before, which keeps the load select off the add-compare-select path.
  typedef struct packed {
    logic                         training_load;
    logic                         training_known_end;
    logic                         forward_load;
    logic                         forward_store;
    logic [WINDOW_BITS-1:0]       forward_address;
    logic                         backward_load;
    logic                         backward_known_end;
    logic                         backward_valid;
    logic                         backward_final;
    logic [SYMBOL_INDEX_BITS-1:0] backward_step;
  } control_t;

  control_t    scheduled;
  control_t    control_pipe [2];
  control_t    control;
  logic [12:0] backward_step;

  assign backward_step = {slot, ~cycle} - 13'(2 * WINDOW + PAD);

  always_comb begin
    scheduled.training_load = slot_end || !buffer_run;
    scheduled.training_known_end = buffer_run && slot == SLOT_BITS'(WINDOWS - 2);
    scheduled.forward_load = slot == '0 || (slot == SLOT_BITS'(1) && cycle < WINDOW_BITS'(PAD));
    scheduled.forward_store = buffer_run && slot >= SLOT_BITS'(1) && slot <= SLOT_BITS'(WINDOWS);
    scheduled.forward_address = slot[0] ? cycle : ~cycle;
    scheduled.backward_load = slot_end || !buffer_run;
    scheduled.backward_known_end = buffer_run && slot == SLOT_BITS'(WINDOWS);
    scheduled.backward_valid = buffer_run && slot >= SLOT_BITS'(2)
                            && (slot != SLOT_BITS'(2) || cycle <= WINDOW_BITS'(FIRST_LENGTH - 1));
    scheduled.backward_final = buffer_run && slot == SLOT_BITS'(WINDOWS + 1) && cycle == WINDOW_BITS'(WINDOW - 1);
    scheduled.backward_step = backward_step[SYMBOL_INDEX_BITS-1:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_pipe[0] <= '0;
      control_pipe[1] <= '0;
    end else begin
      control_pipe[0] <= scheduled;
      control_pipe[1] <= control_pipe[0];
    end
  end

  assign control = control_pipe[1];

  // training recursion over the arriving window
  logic [8:0] training_next [4];
  logic [8:0] training      [4];

  outer_acs #(.BACKWARD(1'b1)) u_training (
    .metric (training),
    .gamma  (training_gamma_q),
    .next   (training_next)
  );

  // forward recursion, continuous over the block
  logic [8:0] forward_next [4];
  logic [8:0] forward      [4];

  outer_acs #(.BACKWARD(1'b0)) u_forward (
    .metric (forward),
    .gamma  (forward_gamma_q),
    .next   (forward_next)
  );

  // backward recursion, from the training result or the known end state
  logic [8:0] backward_next [4];
  logic [8:0] backward      [4];

  outer_acs #(.BACKWARD(1'b1)) u_backward (
    .metric (backward),
    .gamma  (backward_gamma_q),
    .next   (backward_next)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        training[s] <= '0;
        forward[s] <= '0;
        backward[s] <= '0;
      end
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (control.training_load) begin
          training[s] <= (control.training_known_end && s != 0) ? IMPOSSIBLE : 9'h000;
        end else begin
          training[s] <= training_next[s];
        end
        if (control.forward_load) begin
          forward[s] <= (s != 0) ? IMPOSSIBLE : 9'h000;
        end else begin
          forward[s] <= forward_next[s];
        end
        if (control.backward_load) begin
          backward[s] <= control.backward_known_end ? ((s != 0) ? IMPOSSIBLE : 9'h000) : training_next[s];
        end else begin
          backward[s] <= backward_next[s];
        end
      end
    end
  end

  // Forward metrics relative to state 0. The backward recursion reads the previous
  // window's metrics from the row being written, so the row order reverses from one
  // window to the next.
  logic [23:0] forward_relative;
  logic [23:0] stored_relative;
  logic [7:0]  alpha_relative [1:3];

  for (genvar s = 1; s < 4; s++) begin : g_forward_relative
    logic [8:0] difference;
    assign difference = forward[s] - forward[0];
    assign forward_relative[8*(s-1) +: 8] = difference[7:0];
    assign alpha_relative[s] = stored_relative[8*(s-1) +: 8];
  end

  outer_store #(
    .DEPTH        (WINDOW),
    .ADDRESS_BITS (WINDOW_BITS),
    .WIDTH        (24)
  ) u_forward_store (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (cg_test_en),
    .write         (control.forward_store),
    .write_address (control.forward_address),
    .write_data    (forward_relative),
    .read_address  (control.forward_address),
    .read_data     (stored_relative)
  );

  // a posteriori stage
  logic                         result_valid;
  logic [SYMBOL_INDEX_BITS-1:0] result_step;
  logic [LLR_BITS-1:0]          extrinsic [4];
  logic [1:0]                   decision;

  outer_llr u_llr (
    .clk            (clk),
    .data_clk       (data_clk),
    .rst_n          (rst_n),
    .valid          (control.backward_valid),
    .final_step     (control.backward_final),
    .step           (control.backward_step),
    .alpha_relative (alpha_relative),
    .beta           (backward),
    .gamma          (backward_gamma_q),
    .llr            (backward_llr_q),
    .out_valid      (result_valid),
    .out_final      (final_write),
    .out_step       (result_step),
    .extrinsic      (extrinsic),
    .decision       (decision)
  );

  // reads from B and writes to A, or to A0 alone with the decisions of the last pass
  for (genvar k = 0; k < 4; k++) begin : g_port
    assign llr_rd_en[k] = 1'b0;
    assign llr_wr_en[k] = result_valid && (!last_pass || k == 0);
    assign llr_addr[k] = result_step[SYMBOL_INDEX_BITS-1:3];
    assign llr_lane[k] = result_step[2:0];
    assign llr_wdata[k] = (last_pass && k == 0) ? {{(LLR_BITS - 2){1'b0}}, decision} : extrinsic[k];

    assign llr_rd_en[4 + k] = read_en_q;
    assign llr_wr_en[4 + k] = 1'b0;
    assign llr_addr[4 + k] = read_step_q[SYMBOL_INDEX_BITS-1:3];
    assign llr_lane[4 + k] = read_step_q[2:0];
    assign llr_wdata[4 + k] = '0;
  end

endmodule
