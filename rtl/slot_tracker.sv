// Slot tracker. An NCO holds the position of the next slot boundary relative to the
// current cycle, in converter units with 8 fraction bits, and every tag is placed in a
// quarter of its slot. A tag in the first quarter adds the count of the slot before, and
// every tag subtracts the last-quarter count of the slot before. A PI filter scaled by the
// slot width turns that error into a phase step and a width correction, which reach the
// NCO four and five cycles after the tag's own cycle. Closed slots queue and leave one per
// cycle.
module slot_tracker
  import ppmrx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic [31:0] slot_width,
  input  logic [4:0]  prop_shift,
  input  logic [4:0]  int_shift,
  input  logic [3:0]  tag_valid,
  input  logic [63:0] tag_time,
  output logic        slot_valid,
  output logic [1:0]  slot_count,
  output logic        locked,
  output logic        lock_lost,
  output logic [2:0]  tags_dropped
);

  localparam int PHASE_BITS = 25;
  localparam int SUM_BITS = 27;
  localparam int QUEUE_DEPTH = 16;
  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH + 3);
  localparam logic [PHASE_BITS-1:0] CYCLE = PHASE_BITS'(64 << 8);
  localparam int STEP_BITS = 40;
  localparam logic [31:0] STEP_UNIT = 32'(64 << 16);
  localparam int FLOOR_BITS = 20;
  localparam logic signed [21:0] PROP_HIGH = 22'sd16383;
  localparam logic signed [21:0] PROP_LOW = -22'sd16352;
  localparam int PROP_GAIN_MAX = 1 << 14;
  localparam int INT_GAIN_MAX = (1 << 25) - 1;
  localparam int LOCK_PAIRS = 1024;
  localparam int AVERAGE_SHIFT = 14;
  localparam int DARK_SLOTS = 256;
  localparam int AVERAGE_BITS = STEP_BITS + AVERAGE_SHIFT + 1;

  // tag input register
  logic       in_enable;
  logic [3:0] in_valid;
  logic [5:0] in_fine [TAG_LANES];
  logic [9:0] in_coarse [TAG_LANES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_enable <= 1'b0;
      in_valid <= '0;
      for (int lane = 0; lane < TAG_LANES; lane++) begin
        in_fine[lane] <= '0;
        in_coarse[lane] <= '0;
      end
    end else begin
      in_enable <= enable;
      in_valid <= tag_valid;
      for (int lane = 0; lane < TAG_LANES; lane++) begin
        in_fine[lane] <= tag_time[16*lane +: 6];
        in_coarse[lane] <= tag_time[16*lane+6 +: 10];
      end
    end
  end

  // state
  logic                      referenced;
  logic [9:0]                expected;
  logic [PHASE_BITS-1:0]     phase;
  logic [15:0]               residue;
  logic                      overdue;
  logic [1:0]                open_count;
  logic [1:0]                queue [QUEUE_DEPTH];
  logic [QUEUE_BITS-1:0]     occupancy;
  logic [3:0]                lane_valid;
  logic [3:0]                lane_upper;
  logic [3:0]                lane_late;
  logic [3:0]                lane_head;
  logic [3:0]                lane_tail;
  logic                      closed_overdue;
  logic                      closed_boundary;
  logic [2:0]                early_count;
  logic [2:0]                late_count;
  logic [2:0]                tail_count;
  logic [2:0]                early_previous;
  logic [2:0]                late_previous;
  logic [2:0]                tail_previous;
  logic signed [6:0]         error;
  logic signed [6:0]         pair_difference;
  logic [7:0]                pair_total;
  logic signed [14:0]        prop;
  logic signed [31:0]        int_step;
  logic signed [STEP_BITS:0] step;
  logic [STEP_BITS-1:0]      base_step;
  logic [STEP_BITS-1:0]      loaded_step;
  logic [PHASE_BITS-1:0]     quarter_width;
  logic [PHASE_BITS-1:0]     half_width;
  logic [PHASE_BITS-1:0]     three_quarter_width;
  logic [14:0]               prop_gain;
  logic [24:0]               int_gain;
  logic signed [11:0]        difference_sum;
  logic [10:0]               total_sum;
  logic signed [11:0]        final_difference;
  logic [10:0]               final_total;
  logic                      judge;

  // coarse check and time reference
  logic [9:0] reference;
  logic [3:0] valid;
  logic [2:0] dropped;
  logic       next_referenced;

  always_comb begin
    if (referenced) begin
      reference = expected;
    end else if (in_valid[0]) begin
      reference = in_coarse[0];
    end else if (in_valid[1]) begin
      reference = in_coarse[1];
    end else if (in_valid[2]) begin
      reference = in_coarse[2];
    end else begin
      reference = in_coarse[3];
    end
    for (int lane = 0; lane < TAG_LANES; lane++) begin
      valid[lane] = in_enable && in_valid[lane] && in_coarse[lane] == reference;
    end
  end

  assign dropped = 3'(in_valid[0]) + 3'(in_valid[1]) + 3'(in_valid[2]) + 3'(in_valid[3])
                 - 3'(valid[0]) - 3'(valid[1]) - 3'(valid[2]) - 3'(valid[3]);
  assign next_referenced = in_enable && (referenced || in_valid != '0);

  // boundary of this cycle and the quarter points on either side
  logic                       take_boundary;
  logic signed [SUM_BITS-1:0] low_point [3];
  logic signed [SUM_BITS-1:0] high_point [3];

  assign take_boundary = phase < CYCLE;
  assign low_point[0] = SUM_BITS'(phase) - SUM_BITS'(three_quarter_width);
  assign low_point[1] = SUM_BITS'(phase) - SUM_BITS'(half_width);
  assign low_point[2] = SUM_BITS'(phase) - SUM_BITS'(quarter_width);
  assign high_point[0] = SUM_BITS'(phase) + SUM_BITS'(quarter_width);
  assign high_point[1] = SUM_BITS'(phase) + SUM_BITS'(half_width);
  assign high_point[2] = SUM_BITS'(phase) + SUM_BITS'(three_quarter_width);

  // Only the low 14 bits of a point inside the cycle meet a fine time, so the range
  // check is made once per point and each lane compares 14 bits.
  logic       boundary_inside;
  logic [2:0] low_before;
  logic [2:0] low_inside;
  logic [2:0] high_before;
  logic [2:0] high_inside;

  assign boundary_inside = phase[PHASE_BITS-1:14] == '0;
  always_comb begin
    for (int point = 0; point < 3; point++) begin
      low_before[point] = low_point[point] < 0;
      low_inside[point] = low_point[point][SUM_BITS-1:14] == '0;
      high_before[point] = high_point[point] < 0;
      high_inside[point] = high_point[point][SUM_BITS-1:14] == '0;
    end
  end

  // lanes against the boundary and the quarter points of their slot
  logic [3:0] upper;
  logic [3:0] head;
  logic [3:0] late;
  logic [3:0] tail;

  always_comb begin
    logic [13:0] fine;
    logic [2:0]  past_low;
    logic [2:0]  past_high;
    logic [2:0]  past;
    for (int lane = 0; lane < TAG_LANES; lane++) begin
      fine = {in_fine[lane], 8'b0};
      for (int point = 0; point < 3; point++) begin
        past_low[point] = low_before[point] || (low_inside[point] && fine >= low_point[point][13:0]);
        past_high[point] = high_before[point] || (high_inside[point] && fine >= high_point[point][13:0]);
      end
      upper[lane] = valid[lane] && take_boundary && boundary_inside && fine >= phase[13:0];
      past = upper[lane] ? past_high : past_low;
      head[lane] = valid[lane] && !past[0];
      late[lane] = valid[lane] && past[1];
      tail[lane] = valid[lane] && past[2];
    end
  end

  // slots closed in this cycle
  logic [2:0] upper_tags;
  logic [2:0] lower_tags;
  logic [3:0] lower_sum;
  logic [1:0] lower_closed;
  logic [1:0] next_open_count;
  logic [1:0] closed_first;
  logic [1:0] closed_second;
  logic [QUEUE_BITS-1:0] pending_count;
  logic [1:0]            pending [QUEUE_DEPTH+1];

  assign upper_tags = 3'(upper[0]) + 3'(upper[1]) + 3'(upper[2]) + 3'(upper[3]);
  assign lower_tags = 3'(valid[0]) + 3'(valid[1]) + 3'(valid[2]) + 3'(valid[3]) - upper_tags;
  assign lower_sum = 4'(overdue ? 2'd0 : open_count) + 4'(lower_tags);
  assign lower_closed = lower_sum > 4'd3 ? 2'd3 : lower_sum[1:0];
  assign closed_first = overdue ? open_count : lower_closed;
  assign closed_second = lower_closed;
  assign pending_count = occupancy + QUEUE_BITS'(overdue) + QUEUE_BITS'(take_boundary);

  always_comb begin
    if (take_boundary) begin
      next_open_count = upper_tags > 3'd3 ? 2'd3 : upper_tags[1:0];
    end else begin
      next_open_count = lower_closed;
    end
    for (int index = 0; index <= QUEUE_DEPTH; index++) begin
      if (QUEUE_BITS'(index) < occupancy) begin
        pending[index] = queue[index];
      end else if (QUEUE_BITS'(index) == occupancy) begin
        pending[index] = closed_first;
      end else begin
        pending[index] = closed_second;
      end
    end
  end

  // NCO update
  logic signed [SUM_BITS-1:0] step_fine;
  logic signed [SUM_BITS-1:0] candidate0;
  logic signed [SUM_BITS-1:0] candidate1;
  logic signed [SUM_BITS-1:0] candidate2;
  logic [PHASE_BITS-1:0]      width;
  logic [16:0]                residue_once;
  logic [17:0]                residue_twice;
  logic [PHASE_BITS-1:0]      next_phase;
  logic [15:0]                next_residue;
  logic                       next_overdue;

  // The phase takes the width to 1/256 unit, and the 16 step bits below that build up in
  // the residue, whose carry lengthens a slot by 1/256 unit. So the NCO runs at the loop's
  // full-precision rate, which it keeps through a pause in the tags.
  assign step_fine = SUM_BITS'($signed(step[STEP_BITS:16]));
  assign width = PHASE_BITS'(step_fine + SUM_BITS'(CYCLE));
  assign residue_once = 17'(residue) + 17'(step[15:0]);
  assign residue_twice = 18'(residue) + 18'({step[15:0], 1'b0});
  assign candidate0 = SUM_BITS'(phase) + SUM_BITS'(prop) - SUM_BITS'(CYCLE);
  assign candidate1 = SUM_BITS'(phase) + SUM_BITS'(prop) + step_fine + SUM_BITS'(residue_once[16]);
  assign candidate2 = SUM_BITS'(phase) + SUM_BITS'(prop) + (step_fine <<< 1) + SUM_BITS'(residue_twice[17:16])
                    + SUM_BITS'(CYCLE);

  // A boundary that a correction pulls behind the next cycle start stays overdue and
  // closes its slot at that start.
  always_comb begin
    if (!next_referenced) begin
      next_phase = width;
      next_residue = '0;
      next_overdue = 1'b0;
    end else if (take_boundary) begin
      if (candidate1 < 0) begin
        next_phase = PHASE_BITS'(candidate2);
        next_residue = residue_twice[15:0];
        next_overdue = 1'b1;
      end else begin
        next_phase = PHASE_BITS'(candidate1);
        next_residue = residue_once[15:0];
        next_overdue = 1'b0;
      end
    end else if (candidate0 < 0) begin
      next_phase = PHASE_BITS'(candidate1);
      next_residue = residue_once[15:0];
      next_overdue = 1'b1;
    end else begin
      next_phase = PHASE_BITS'(candidate0);
      next_residue = residue;
      next_overdue = 1'b0;
    end
  end

  // edge coincidence detector and lock pairs, lanes in time order
  logic [3:0]        walk_early;
  logic [3:0]        walk_late;
  logic [3:0]        walk_tail;
  logic [3:0]        walk_early_previous;
  logic [3:0]        walk_late_previous;
  logic [3:0]        walk_tail_previous;
  logic signed [6:0] next_error;
  logic signed [6:0] next_difference;
  logic [7:0]        next_total;

  always_comb begin
    logic switched;
    if (closed_overdue) begin
      walk_early = '0;
      walk_late = '0;
      walk_tail = '0;
      walk_early_previous = 4'(early_count);
      walk_late_previous = 4'(late_count);
      walk_tail_previous = 4'(tail_count);
    end else begin
      walk_early = 4'(early_count);
      walk_late = 4'(late_count);
      walk_tail = 4'(tail_count);
      walk_early_previous = 4'(early_previous);
      walk_late_previous = 4'(late_previous);
      walk_tail_previous = 4'(tail_previous);
    end
    next_error = '0;
    next_difference = '0;
    next_total = '0;
    switched = 1'b0;
    for (int lane = 0; lane < TAG_LANES; lane++) begin
      if (lane_valid[lane]) begin
        if (lane_upper[lane] && !switched) begin
          walk_early_previous = walk_early;
          walk_late_previous = walk_late;
          walk_tail_previous = walk_tail;
          walk_early = '0;
          walk_late = '0;
          walk_tail = '0;
          switched = 1'b1;
        end
        if (lane_head[lane]) begin
          next_error = next_error + 7'(slot_total(walk_early_previous, walk_late_previous));
        end
        next_error = next_error - 7'(walk_tail_previous);
        if (lane_tail[lane]) begin
          walk_tail = walk_tail + 4'd1;
        end
        if (lane_late[lane]) begin
          next_difference = next_difference + 7'(walk_early);
          next_total = next_total + 8'(walk_early) + 8'({walk_late, 1'b0});
          walk_late = walk_late + 4'd1;
        end else begin
          next_difference = next_difference + 7'(walk_late) - 7'(walk_late_previous);
          next_total = next_total + 8'({walk_early, 1'b0}) + 8'(walk_late) + 8'(walk_late_previous);
          walk_early = walk_early + 4'd1;
        end
      end
    end
    if (closed_boundary && !switched) begin
      walk_early_previous = walk_early;
      walk_late_previous = walk_late;
      walk_tail_previous = walk_tail;
      walk_early = '0;
      walk_late = '0;
      walk_tail = '0;
    end
  end

  function automatic logic [2:0] half_count(input logic [3:0] value);
    return value > 4'd7 ? 3'd7 : value[2:0];
  endfunction

  function automatic logic [2:0] slot_total(input logic [3:0] first_half, input logic [3:0] second_half);
    logic [4:0] sum;
    sum = 5'(first_half) + 5'(second_half);
    return sum > 5'd7 ? 3'd7 : sum[2:0];
  endfunction

  // Running average of the step over about 2^14 slots. The integrator alone wanders by about
  // 20 ppm, which slips a slot in a pause of 30,000 cycles, so after 256 slots without a tag
  // the integrator takes the average and holds it until the tags resume.
  logic                           dark;
  logic [8:0]                     dark_count;
  logic signed [AVERAGE_BITS-1:0] step_average;
  logic signed [AVERAGE_BITS:0]   average_difference;

  assign dark = dark_count == 9'(DARK_SLOTS);
  assign average_difference = $signed({step, AVERAGE_SHIFT'(0)})
                            - $signed({step_average[AVERAGE_BITS-1], step_average});

  // loop filter
  logic                        reload;
  logic signed [21:0]          prop_product;
  logic signed [14:0]          next_prop;
  logic signed [31:0]          next_int_step;
  logic signed [STEP_BITS+1:0] step_sum;
  logic                        below_floor;
  logic                        above_ceiling;
  logic signed [STEP_BITS:0]   next_step;
  logic [PHASE_BITS-1:0]       prop_width;
  logic [PHASE_BITS+15:0]      int_width;

  assign reload = !in_enable || base_step != loaded_step;
  assign prop_product = error * $signed({1'b0, prop_gain});

  // The integral product is registered before it is added, which keeps the multiplier and
  // the wide accumulator in separate cycles and makes this path one cycle longer.
  assign next_int_step = error * $signed({1'b0, int_gain});
  assign step_sum = (STEP_BITS+2)'(step) + (STEP_BITS+2)'(int_step);

  // The width may fall 1/16 unit below 64 units (-2^20 here), so that the loop can follow
  // a slot clock slightly faster than clk.
  assign below_floor = step_sum[STEP_BITS+1] && !(&step_sum[STEP_BITS:FLOOR_BITS]);
  assign above_ceiling = !step_sum[STEP_BITS+1] && step_sum[STEP_BITS];
  assign prop_width = width >> prop_shift;
  assign int_width = {width, 16'b0} >> int_shift;

  always_comb begin
    if (prop_product > PROP_HIGH) begin
      next_prop = 15'(PROP_HIGH);
    end else if (prop_product < PROP_LOW) begin
      next_prop = 15'(PROP_LOW);
    end else begin
      next_prop = 15'(prop_product);
    end
    if (reload) begin
      next_step = {1'b0, base_step};
    end else if (dark) begin
      next_step = step_average[AVERAGE_BITS-1:AVERAGE_SHIFT];
    end else if (below_floor) begin
      next_step = {{(STEP_BITS + 1 - FLOOR_BITS){1'b1}}, FLOOR_BITS'(0)};
    end else if (above_ceiling) begin
      next_step = {1'b0, {STEP_BITS{1'b1}}};
    end else begin
      next_step = (STEP_BITS+1)'(step_sum);
    end
  end

  // lock detector
  logic signed [11:0] difference_total;
  logic [10:0]        pairs_total;
  logic               window_end;
  logic               lose_lock;
  logic               gain_lock;

  assign difference_total = difference_sum + 12'(pair_difference);
  assign pairs_total = total_sum + 11'(pair_total);
  assign window_end = pairs_total >= 11'(LOCK_PAIRS);
  assign lose_lock = judge && locked && 16'(final_difference) * 16'sd16 < $signed(16'(final_total));
  assign gain_lock = judge && !locked && 16'(final_difference) * 16'sd8 >= $signed(16'(final_total));

  // configuration and gains, every cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base_step <= '0;
      loaded_step <= '0;
      step <= '0;
      step_average <= '0;
      quarter_width <= '0;
      half_width <= '0;
      three_quarter_width <= '0;
      prop_gain <= '0;
      int_gain <= '0;
      tags_dropped <= '0;
      expected <= '0;
    end else begin
      base_step <= slot_width < STEP_UNIT ? '0 : {slot_width - STEP_UNIT, 8'b0};
      loaded_step <= base_step;
      step <= next_step;
      if (reload) begin
        step_average <= {1'b0, base_step, AVERAGE_SHIFT'(0)};
      end else if (closed_boundary && !dark) begin
        step_average <= step_average + AVERAGE_BITS'(average_difference >>> AVERAGE_SHIFT);
      end
      quarter_width <= width >> 2;
      half_width <= width >> 1;
      three_quarter_width <= (width >> 1) + (width >> 2);
      prop_gain <= prop_width > PHASE_BITS'(PROP_GAIN_MAX) ? 15'(PROP_GAIN_MAX) : 15'(prop_width);
      int_gain <= int_width > (PHASE_BITS+16)'(INT_GAIN_MAX) ? 25'(INT_GAIN_MAX) : 25'(int_width);
      tags_dropped <= dropped;
      expected <= reference + 10'd1;
    end
  end

  // tracking state, cleared while disabled
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      referenced <= 1'b0;
      phase <= CYCLE;
      residue <= '0;
      dark_count <= '0;
      overdue <= 1'b0;
      open_count <= '0;
      occupancy <= '0;
      for (int index = 0; index < QUEUE_DEPTH; index++) begin
        queue[index] <= '0;
      end
      slot_valid <= 1'b0;
      slot_count <= '0;
      lane_valid <= '0;
      lane_upper <= '0;
      lane_late <= '0;
      lane_head <= '0;
      lane_tail <= '0;
      closed_overdue <= 1'b0;
      closed_boundary <= 1'b0;
      early_count <= '0;
      late_count <= '0;
      tail_count <= '0;
      early_previous <= '0;
      late_previous <= '0;
      tail_previous <= '0;
      error <= '0;
      pair_difference <= '0;
      pair_total <= '0;
      prop <= '0;
      int_step <= '0;
      difference_sum <= '0;
      total_sum <= '0;
      final_difference <= '0;
      final_total <= '0;
      judge <= 1'b0;
      locked <= 1'b0;
      lock_lost <= 1'b0;
    end else if (!in_enable) begin
      referenced <= 1'b0;
      phase <= width;
      residue <= '0;
      dark_count <= '0;
      overdue <= 1'b0;
      open_count <= '0;
      occupancy <= '0;
      slot_valid <= 1'b0;
      slot_count <= '0;
      lane_valid <= '0;
      lane_upper <= '0;
      lane_late <= '0;
      lane_head <= '0;
      lane_tail <= '0;
      closed_overdue <= 1'b0;
      closed_boundary <= 1'b0;
      early_count <= '0;
      late_count <= '0;
      tail_count <= '0;
      early_previous <= '0;
      late_previous <= '0;
      tail_previous <= '0;
      error <= '0;
      pair_difference <= '0;
      pair_total <= '0;
      prop <= '0;
      int_step <= '0;
      difference_sum <= '0;
      total_sum <= '0;
      final_difference <= '0;
      final_total <= '0;
      judge <= 1'b0;
      locked <= 1'b0;
      lock_lost <= 1'b0;
    end else begin
      referenced <= next_referenced;
      phase <= next_phase;
      residue <= next_residue;
      overdue <= next_overdue;
      open_count <= next_open_count;
      if (lane_valid != '0) begin
        dark_count <= '0;
      end else if (closed_boundary && !dark) begin
        dark_count <= dark_count + 9'd1;
      end

      // Queue. When it is full and two slots close, the later one is dropped, and the
      // NCO runs on so that the loop stays on the slot clock.
      if (pending_count > QUEUE_BITS'(QUEUE_DEPTH)) begin
        occupancy <= QUEUE_BITS'(QUEUE_DEPTH);
      end else begin
        occupancy <= pending_count == '0 ? '0 : pending_count - QUEUE_BITS'(1);
      end
      for (int index = 0; index < QUEUE_DEPTH; index++) begin
        queue[index] <= pending[index+1];
      end
      slot_valid <= pending_count != '0;
      slot_count <= pending_count != '0 ? pending[0] : 2'd0;

      // detector
      lane_valid <= valid;
      lane_upper <= upper;
      lane_late <= late;
      lane_head <= head;
      lane_tail <= tail;
      closed_overdue <= overdue;
      closed_boundary <= take_boundary;
      early_count <= half_count(walk_early);
      late_count <= half_count(walk_late);
      tail_count <= half_count(walk_tail);
      early_previous <= half_count(walk_early_previous);
      late_previous <= half_count(walk_late_previous);
      tail_previous <= half_count(walk_tail_previous);
      error <= next_error;
      pair_difference <= next_difference;
      pair_total <= next_total;
      prop <= next_prop;
      int_step <= next_int_step;

      // lock
      if (window_end) begin
        difference_sum <= '0;
        total_sum <= '0;
        final_difference <= difference_total;
        final_total <= pairs_total;
      end else begin
        difference_sum <= difference_total;
        total_sum <= pairs_total;
      end
      judge <= window_end;
      if (lose_lock) begin
        locked <= 1'b0;
      end else if (gain_lock) begin
        locked <= 1'b1;
      end
      lock_lost <= lose_lock;
    end
  end

endmodule
