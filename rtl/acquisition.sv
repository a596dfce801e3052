// Acquisition. Once the slot loop is locked, slot counts are folded over the 20 slot
// phases into a ring of sums, and the 4-phase window with the least sum is taken as the
// guard gap. From then on the data slots of each symbol feed a transposed correlator
// against the 16-symbol marker, whose score is checked at every symbol while hunting and
// at the end of each frame while synced. Codeword symbols are packed two to a word.
module acquisition
  import ppmrx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        restart,
  input  logic        locked,
  input  logic [3:0]  fold_log2,
  input  logic [7:0]  marker_threshold,
  input  logic [3:0]  miss_limit,
  input  logic [63:0] marker,
  input  logic        slot_valid,
  input  logic [1:0]  slot_count,
  output logic        word_valid,
  output logic [63:0] word_data,
  output logic        word_first,
  output logic        word_last,
  output logic        framed,
  output logic        synced
);

  localparam int FRAME_SYMBOLS = SYMBOLS + MARKER_SYMBOLS;
  localparam int HUNT_SYMBOLS = FRAME_SYMBOLS + MARKER_SYMBOLS;
  localparam int RING_BITS = 17;
  localparam int WINDOW_BITS = RING_BITS + 2;

  typedef enum logic [1:0] {
    FOLD,
    SEARCH,
    HUNT,
    FRAME
  } mode_t;

  mode_t                  mode;
  logic                   photon_seen;
  logic [4:0]             phase;
  logic [15:0]            folded;
  logic [RING_BITS-1:0]   ring [SYMBOL_SLOTS];
  logic [4:0]             search_step;
  logic [WINDOW_BITS-1:0] window_sum;
  logic [4:0]             window_index;
  logic                   window_valid;
  logic [WINDOW_BITS-1:0] best_sum;
  logic [4:0]             best_index;
  logic [4:0]             symbol_slot;
  logic [31:0]            symbol_counts;
  logic [1:0]             marker_counts [MARKER_SYMBOLS];
  logic [5:0]             partial [MARKER_SYMBOLS];
  logic [4:0]             history;
  logic [11:0]            frame_position;
  logic [3:0]             misses;
  logic [31:0]            held;
  logic                   symbol_done;
  logic                   score_check;
  logic                   marker_end;

  assign framed = mode == HUNT || mode == FRAME;
  assign synced = mode == FRAME;

  // slot phase and fold
  logic [4:0]  next_phase;
  logic [15:0] next_folded;
  logic        fold_done;

  assign next_phase = phase == 5'(SYMBOL_SLOTS - 1) ? 5'd0 : phase + 5'd1;
  assign next_folded = folded + 16'd1;
  assign fold_done = phase == 5'(SYMBOL_SLOTS - 1) && 17'(next_folded) >= (17'd1 << fold_log2);

  // first symbol slot once the gap is known
  logic signed [6:0] slot_offset;
  logic [4:0]        first_slot;

  always_comb begin
    logic [4:0] arriving_phase;
    arriving_phase = slot_valid ? next_phase : phase;
    slot_offset = 7'(arriving_phase) + 7'sd16 - 7'(best_index);
    if (slot_offset < 0) begin
      first_slot = 5'(slot_offset + 7'sd20);
    end else if (slot_offset >= 7'sd20) begin
      first_slot = 5'(slot_offset - 7'sd20);
    end else begin
      first_slot = 5'(slot_offset);
    end
  end

  // marker decision
  logic hit;
  logic data_slot;
  logic symbol_end;
  logic lose_frame;
  logic hunt_timeout;
  logic start_over;

  assign hit = 8'(partial[MARKER_SYMBOLS-1]) >= marker_threshold && history == 5'(MARKER_SYMBOLS);
  assign data_slot = symbol_slot < 5'(DATA_SLOTS);
  assign symbol_end = slot_valid && symbol_slot == 5'(DATA_SLOTS - 1);
  assign lose_frame = score_check && mode == FRAME && marker_end && !hit
                    && 5'(misses) + 5'd1 >= (miss_limit == 4'd0 ? 5'd1 : 5'(miss_limit));
  assign hunt_timeout = score_check && mode == HUNT && !hit && frame_position >= 12'(HUNT_SYMBOLS);
  // A fold waits for lock and starts over if lock is lost before the gap is found. Once
  // framed, the slot clock runs on through a loss of lock and only missed markers count.
  assign start_over = !enable || restart || lose_frame || hunt_timeout || (mode == FOLD && !locked);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= FOLD;
      photon_seen <= 1'b0;
      phase <= '0;
      folded <= '0;
      for (int index = 0; index < SYMBOL_SLOTS; index++) begin
        ring[index] <= '0;
      end
      search_step <= '0;
      window_sum <= '0;
      window_index <= '0;
      window_valid <= 1'b0;
      best_sum <= '0;
      best_index <= '0;
      symbol_slot <= '0;
      symbol_counts <= '0;
      for (int index = 0; index < MARKER_SYMBOLS; index++) begin
        marker_counts[index] <= '0;
        partial[index] <= '0;
      end
      history <= '0;
      frame_position <= '0;
      misses <= '0;
      held <= '0;
      symbol_done <= 1'b0;
      score_check <= 1'b0;
      marker_end <= 1'b0;
      word_valid <= 1'b0;
      word_data <= '0;
      word_first <= 1'b0;
      word_last <= 1'b0;
    end else if (start_over) begin
      mode <= FOLD;
      photon_seen <= 1'b0;
      phase <= '0;
      folded <= '0;
      for (int index = 0; index < SYMBOL_SLOTS; index++) begin
        ring[index] <= '0;
      end
      search_step <= '0;
      window_sum <= '0;
      window_index <= '0;
      window_valid <= 1'b0;
      best_sum <= '0;
      best_index <= '0;
      symbol_slot <= '0;
      symbol_counts <= '0;
      for (int index = 0; index < MARKER_SYMBOLS; index++) begin
        marker_counts[index] <= '0;
        partial[index] <= '0;
      end
      history <= '0;
      frame_position <= '0;
      misses <= '0;
      held <= '0;
      symbol_done <= 1'b0;
      score_check <= 1'b0;
      marker_end <= 1'b0;
      word_valid <= 1'b0;
      word_first <= 1'b0;
      word_last <= 1'b0;
    end else begin
      word_valid <= 1'b0;
      word_first <= 1'b0;
      word_last <= 1'b0;
      symbol_done <= 1'b0;
      score_check <= 1'b0;

      // The tracker stays locked through a pause in the tags, so a fold waits for the first
      // photon after a restart. A fold of dark slots would take an arbitrary gap.
      if (slot_valid && slot_count != '0) begin
        photon_seen <= 1'b1;
      end

      // fold one slot into the ring
      if (mode == FOLD && slot_valid && photon_seen) begin
        phase <= next_phase;
        for (int index = 0; index < SYMBOL_SLOTS - 1; index++) begin
          ring[index] <= ring[index+1];
        end
        ring[SYMBOL_SLOTS-1] <= ring[0] + RING_BITS'(slot_count);
        if (phase == 5'(SYMBOL_SLOTS - 1)) begin
          folded <= next_folded;
        end
        if (fold_done) begin
          mode <= SEARCH;
          search_step <= '0;
        end
      end

      // gap search: one window sum a cycle, compared in the next
      if (mode == SEARCH) begin
        if (slot_valid) begin
          phase <= next_phase;
        end
        if (search_step < 5'(SYMBOL_SLOTS)) begin
          window_sum <= WINDOW_BITS'(ring[0]) + WINDOW_BITS'(ring[1]) + WINDOW_BITS'(ring[2]) + WINDOW_BITS'(ring[3]);
          window_index <= search_step;
          window_valid <= 1'b1;
          for (int index = 0; index < SYMBOL_SLOTS - 1; index++) begin
            ring[index] <= ring[index+1];
          end
          ring[SYMBOL_SLOTS-1] <= ring[0];
        end else begin
          window_valid <= 1'b0;
        end
        if (window_valid && (window_index == '0 || window_sum < best_sum)) begin
          best_sum <= window_sum;
          best_index <= window_index;
        end
        search_step <= search_step + 5'd1;
        if (search_step == 5'(SYMBOL_SLOTS + 1)) begin
          mode <= HUNT;
          symbol_slot <= first_slot;
          frame_position <= '0;
        end
      end

      // symbol assembly
      if ((mode == HUNT || mode == FRAME) && slot_valid) begin
        if (data_slot) begin
          for (int slot = 0; slot < DATA_SLOTS; slot++) begin
            if (symbol_slot[3:0] == 4'(slot)) begin
              symbol_counts[2*slot +: 2] <= slot_count;
            end
          end
          for (int index = 0; index < MARKER_SYMBOLS; index++) begin
            if (marker[4*index +: 4] == symbol_slot[3:0]) begin
              marker_counts[index] <= slot_count;
            end
          end
        end
        symbol_slot <= symbol_slot == 5'(SYMBOL_SLOTS - 1) ? 5'd0 : symbol_slot + 5'd1;
        symbol_done <= symbol_end;
      end

      // one symbol complete: correlator, words and frame position
      if ((mode == HUNT || mode == FRAME) && symbol_done) begin
        partial[0] <= 6'(marker_counts[0]);
        for (int index = 1; index < MARKER_SYMBOLS; index++) begin
          partial[index] <= partial[index-1] + 6'(marker_counts[index]);
        end
        if (history != 5'(MARKER_SYMBOLS)) begin
          history <= history + 5'd1;
        end
        score_check <= 1'b1;
        if (mode == FRAME) begin
          if (frame_position < 12'(SYMBOLS)) begin
            if (!frame_position[0]) begin
              held <= symbol_counts;
            end else begin
              word_valid <= 1'b1;
              word_data <= {symbol_counts, held};
              word_first <= frame_position == 12'd1;
              word_last <= frame_position == 12'(SYMBOLS - 1);
            end
          end
          marker_end <= frame_position == 12'(FRAME_SYMBOLS - 1);
          frame_position <= frame_position == 12'(FRAME_SYMBOLS - 1) ? 12'd0 : frame_position + 12'd1;
        end else begin
          marker_end <= 1'b0;
          frame_position <= frame_position + 12'd1;
        end
      end

      // marker found, or checked at the end of a frame
      if (score_check && mode == HUNT && hit) begin
        mode <= FRAME;
        frame_position <= '0;
        misses <= '0;
      end
      if (score_check && mode == FRAME && marker_end) begin
        misses <= hit ? 4'd0 : misses + 4'd1;
      end
    end
  end

endmodule
