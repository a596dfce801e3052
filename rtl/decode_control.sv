// Decoding sequence of each codeword, decision drain and output.
// We take a codeword from the channel buffer, run the inner and outer passes of every
// iteration, and drain the decisions of the last outer pass from bank A0 into the output
// FIFO while the next codeword's first inner pass runs. The first outer pass of that
// codeword waits until the drain has read everything.
module decode_control
  import ppmrx_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [3:0]               iterations,

  input  logic                     cw_ready,
  output logic                     cw_take,
  output logic                     cw_release,
  input  logic                     chbuf_busy,

  output logic                     inner_start,
  output logic                     inner_first,
  input  logic                     inner_done,
  output logic                     outer_start,
  output logic                     outer_last,
  input  logic                     outer_done,

  input  logic [7:0]               dec_rd_en,
  input  logic [7:0]               dec_wr_en,
  input  logic [LLR_ADDR_BITS-1:0] dec_addr  [8],
  input  logic [2:0]               dec_lane  [8],
  input  logic [LLR_BITS-1:0]      dec_wdata [8],

  output logic [7:0]               llr_rd_en,
  output logic [7:0]               llr_wr_en,
  output logic [LLR_ADDR_BITS-1:0] llr_addr  [8],
  output logic [2:0]               llr_lane  [8],
  output logic [LLR_BITS-1:0]      llr_wdata [8],
  input  logic [LLR_BITS-1:0]      llr_rdata [8],

  output logic [31:0]              out_data,
  output logic                     out_valid,
  output logic                     out_last,
  output logic                     out_crc_fail,
  input  logic                     out_ready,

  output logic                     busy,
  output logic                     cw_done,
  output logic                     crc_fail,
  output logic [31:0]              decode_cycles,
  output logic [3:0]               decode_iterations
);

  // Idle cycles between one pass's done and the next start. The interleaver brings inner and
  // outer requests to the banks through paths of equal depth, so the pass order alone keeps
  // them apart, and these cycles are margin for a change of either path.
  localparam int PASS_GAP = 4;

  typedef enum logic [2:0] {
    IDLE,
    TAKE,
    INNER,
    INNER_GAP,
    OUTER,
    OUTER_GAP
  } state_t;

  state_t     state;
  logic [3:0] iteration;
  logic [3:0] iteration_count;
  logic [2:0] gap;
  logic       last_iteration;
  logic       drain_start;
  logic       drain_reading;
  logic       drain_busy;

  assign last_iteration = iteration == iteration_count;
  assign drain_start = state == OUTER_GAP && gap == '0 && outer_last;

  // pass sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      iteration <= '0;
      iteration_count <= '0;
      gap <= '0;
      cw_take <= 1'b0;
      cw_release <= 1'b0;
      inner_start <= 1'b0;
      inner_first <= 1'b0;
      outer_start <= 1'b0;
      outer_last <= 1'b0;
    end else begin
      cw_take <= 1'b0;
      cw_release <= 1'b0;
      inner_start <= 1'b0;
      outer_start <= 1'b0;
      case (state)
        IDLE: begin
          if (cw_ready) begin
            cw_take <= 1'b1;
            iteration <= 4'd1;
            iteration_count <= (iterations == '0 || iterations > 4'(DEFAULT_ITERATIONS)) ? 4'(DEFAULT_ITERATIONS) : iterations;
            state <= TAKE;
          end
        end
        TAKE: begin
          inner_start <= 1'b1;
          inner_first <= 1'b1;
          state <= INNER;
        end
        INNER: begin
          if (inner_done) begin
            cw_release <= last_iteration;
            gap <= 3'(PASS_GAP - 1);
            state <= INNER_GAP;
          end
        end
        INNER_GAP: begin
          if (gap != '0) begin
            gap <= gap - 1'b1;
          end else if (!(inner_first && drain_reading)) begin
            outer_start <= 1'b1;
            outer_last <= last_iteration;
            state <= OUTER;
          end
        end
        OUTER: begin
          if (outer_done) begin
            gap <= 3'(PASS_GAP - 1);
            state <= OUTER_GAP;
          end
        end
        OUTER_GAP: begin
          if (gap != '0) begin
            gap <= gap - 1'b1;
          end else if (outer_last) begin
            state <= IDLE;
          end else begin
            iteration <= iteration + 1'b1;
            inner_start <= 1'b1;
            inner_first <= 1'b0;
            state <= INNER;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // drain and output
  logic                     drain_rd_en;
  logic [LLR_ADDR_BITS-1:0] drain_addr;
  logic [2:0]               drain_lane;
  logic                     fifo_full;
  logic                     fifo_empty;
  logic                     push;
  logic [31:0]              push_data;
  logic                     push_last;
  logic                     push_crc_fail;

  decision_drain u_drain (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (drain_start),
    .reading       (drain_reading),
    .busy          (drain_busy),
    .rd_en         (drain_rd_en),
    .rd_addr       (drain_addr),
    .rd_lane       (drain_lane),
    .rd_data       (llr_rdata[0]),
    .fifo_full     (fifo_full),
    .push          (push),
    .push_data     (push_data),
    .push_last     (push_last),
    .push_crc_fail (push_crc_fail)
  );

  output_fifo #(
    .WIDTH (34)
  ) u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (push),
    .push_data ({push_last, push_crc_fail, push_data}),
    .full      (fifo_full),
    .empty     (fifo_empty),
    .out_valid (out_valid),
    .out_data  ({out_last, out_crc_fail, out_data}),
    .out_ready (out_ready)
  );

  // outer side of the interleaver, where the drain reads A0 only while no outer pass runs
  assign llr_rd_en = dec_rd_en | {7'b0, drain_rd_en};
  assign llr_wr_en = dec_wr_en;
  assign llr_addr[0] = drain_rd_en ? drain_addr : dec_addr[0];
  assign llr_lane[0] = drain_rd_en ? drain_lane : dec_lane[0];

  for (genvar k = 1; k < 8; k++) begin : g_pass
    assign llr_addr[k] = dec_addr[k];
    assign llr_lane[k] = dec_lane[k];
  end

  for (genvar k = 0; k < 8; k++) begin : g_wdata
    assign llr_wdata[k] = dec_wdata[k];
  end

  // cycle counts of the codeword in the passes and of the codeword in the drain
  logic        last_taken;
  logic [31:0] decoding_cycles;
  logic [31:0] draining_cycles;
  logic [3:0]  draining_iterations;

  assign last_taken = out_valid && out_ready && out_last;

  // The counts add one in two 16-bit halves, the upper half chosen by the lower half's
  // carry, because a 32-bit ripple increment misses the period after placement.
  function automatic logic [31:0] plus_one(input logic [31:0] value);
    logic [15:0] lower;
    logic [15:0] upper;
    lower = value[15:0] + 16'd1;
    upper = value[31:16] + 16'd1;
    return {(&value[15:0]) ? upper : value[31:16], lower};
  endfunction

  logic [31:0] decoding_next;
  logic [31:0] draining_next;

  assign decoding_next = plus_one(decoding_cycles);
  assign draining_next = plus_one(draining_cycles);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decoding_cycles <= '0;
      draining_cycles <= '0;
      draining_iterations <= '0;
      decode_cycles <= '0;
      decode_iterations <= '0;
      cw_done <= 1'b0;
      crc_fail <= 1'b0;
    end else begin
      if (state == TAKE) begin
        decoding_cycles <= 32'd1;
      end else if (decoding_cycles != '1) begin
        decoding_cycles <= decoding_next;
      end

      if (drain_start) begin
        draining_cycles <= (decoding_cycles != '1) ? decoding_next : decoding_cycles;
        draining_iterations <= iteration_count;
      end else if (draining_cycles != '1) begin
        draining_cycles <= draining_next;
      end

      cw_done <= last_taken;
      crc_fail <= last_taken && out_crc_fail;
      if (last_taken) begin
        decode_cycles <= draining_cycles;
        decode_iterations <= draining_iterations;
      end
    end
  end

  assign busy = chbuf_busy || state != IDLE || drain_busy || !fifo_empty;

endmodule
