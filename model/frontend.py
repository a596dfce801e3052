"""Cycle model of the slot tracker and the acquisition, in the fixed point of their RTL."""

# NCO phase and slot width: converter units with 8 fraction bits
FRACTION = 8
CYCLE = 64 << FRACTION

# step integrator: slot width minus 64 units, 24 fraction bits, from -1/16 unit up
STEP_FRACTION = 24
STEP_UNIT = 64 << 16
STEP_MIN = -(1 << 20)
STEP_MAX = (1 << 40) - 1

# the lower limit keeps the boundary after an overdue one in the next cycle at the least width
PROP_HIGH = (64 << FRACTION) - 1
PROP_LOW = -((64 << FRACTION) - 32)
PROP_GAIN_MAX = 1 << 14
INT_GAIN_MAX = (1 << 25) - 1

QUEUE_DEPTH = 16
HALF_COUNT_MAX = 7
COUNT_MAX = 3
LOCK_PAIRS = 1024

# running average of the step over about 2^14 slots, held after 256 slots without a tag
AVERAGE_SHIFT = 14
DARK_SLOTS = 256
TAG_LANES = 4

DATA_SLOTS = 16
SYMBOL_SLOTS = 20
MARKER_SYMBOLS = 16
CODEWORD_SYMBOLS = 3780
FRAME_SYMBOLS = CODEWORD_SYMBOLS + MARKER_SYMBOLS
HUNT_SYMBOLS = FRAME_SYMBOLS + MARKER_SYMBOLS
CODEWORD_WORDS = CODEWORD_SYMBOLS // 2

FOLD, SEARCH, HUNT, FRAME = range(4)


def saturate(value, low, high):
    return max(low, min(high, value))


def popcount(mask):
    return bin(mask).count("1")


def step_of_width(slot_width):
    """Integrator start value for a SLOT_WIDTH register value; below 64.0 acts as 64.0."""
    return (max(slot_width, STEP_UNIT) - STEP_UNIT) << (STEP_FRACTION - 16)


class SlotTracker:
    """Register-for-register model of rtl/slot_tracker.sv."""

    def __init__(self):
        # tag input register
        self.in_enable = 0
        self.in_valid = 0
        self.in_fine = [0] * TAG_LANES
        self.in_coarse = [0] * TAG_LANES

        # time reference
        self.referenced = 0
        self.expected = 0

        # NCO, open slot and queue
        self.phase = CYCLE
        self.residue = 0
        self.overdue = 0
        self.open_count = 0
        self.queue = []

        # lane results
        self.lane_valid = 0
        self.lane_upper = 0
        self.lane_late = 0
        self.lane_head = 0
        self.lane_tail = 0
        self.closed_overdue = 0
        self.closed_boundary = 0

        # coincidence detector
        self.early_count = 0
        self.late_count = 0
        self.tail_count = 0
        self.early_previous = 0
        self.late_previous = 0
        self.tail_previous = 0
        self.error = 0
        self.pair_difference = 0
        self.pair_total = 0

        # loop filter
        self.prop = 0
        self.int_step = 0
        self.step = 0
        self.rate_average = 0
        self.dark_count = 0
        self.base_step = 0
        self.loaded_step = 0
        self.quarter_width = 0
        self.half_width = 0
        self.three_quarter_width = 0
        self.prop_gain = 0
        self.int_gain = 0

        # lock detector
        self.difference_sum = 0
        self.total_sum = 0
        self.final_difference = 0
        self.final_total = 0
        self.judge = 0
        self.locked = 0
        self.lock_lost = 0

        # outputs
        self.slot_valid = 0
        self.slot_count = 0
        self.tags_dropped = 0

        # seen in the last clock, for the tests
        self.lost = 0
        self.closes = 0

    def outputs(self):
        return (self.slot_valid, self.slot_count, self.locked, self.lock_lost, self.tags_dropped)

    def clock(self, enable, tag_valid, tag_time, slot_width, prop_shift, int_shift):
        enabled = self.in_enable

        # time reference and coarse check
        valid_in = self.in_valid
        first = 3
        for lane in (2, 1, 0):
            if (valid_in >> lane) & 1:
                first = lane
        reference = self.expected if self.referenced else self.in_coarse[first]
        valid = 0
        if enabled:
            for lane in range(TAG_LANES):
                if (valid_in >> lane) & 1 and self.in_coarse[lane] == reference:
                    valid |= 1 << lane
        dropped = popcount(valid_in) - popcount(valid)
        referenced = 1 if enabled and (self.referenced or valid_in) else 0
        expected = (reference + 1) & 1023

        # boundary of this cycle, and each lane against the quarter points of its slot
        phase = self.phase
        overdue = self.overdue
        take_boundary = phase < CYCLE
        low_points = (phase - self.three_quarter_width, phase - self.half_width, phase - self.quarter_width)
        high_points = (phase + self.quarter_width, phase + self.half_width, phase + self.three_quarter_width)
        upper = 0
        late = 0
        head = 0
        tail = 0
        for lane in range(TAG_LANES):
            if (valid >> lane) & 1:
                fine = self.in_fine[lane] << FRACTION
                is_upper = take_boundary and fine >= phase
                head_end, centre, tail_start = high_points if is_upper else low_points
                if is_upper:
                    upper |= 1 << lane
                if fine < head_end:
                    head |= 1 << lane
                if fine >= centre:
                    late |= 1 << lane
                if fine >= tail_start:
                    tail |= 1 << lane

        # slots closed in this cycle, and the queue
        upper_tags = popcount(upper)
        lower_tags = popcount(valid) - upper_tags
        closed = []
        count = self.open_count
        if overdue:
            closed.append(count)
            count = 0
        if take_boundary:
            closed.append(min(COUNT_MAX, count + lower_tags))
            count = min(COUNT_MAX, upper_tags)
        else:
            count = min(COUNT_MAX, count + lower_tags)
        pending = self.queue + closed

        # NCO update
        # the step bits below the phase's resolution build up in the residue
        step = self.step >> (STEP_FRACTION - FRACTION)
        fraction = self.step & ((1 << (STEP_FRACTION - FRACTION)) - 1)
        once = self.residue + fraction
        twice = self.residue + 2 * fraction
        residue_mask = (1 << (STEP_FRACTION - FRACTION)) - 1
        candidate0 = phase + self.prop - CYCLE
        candidate1 = phase + self.prop + step + (once >> (STEP_FRACTION - FRACTION))
        candidate2 = phase + self.prop + 2 * step + CYCLE + (twice >> (STEP_FRACTION - FRACTION))
        if not referenced:
            next_phase, next_overdue, next_residue = step + CYCLE, 0, 0
        elif take_boundary:
            if candidate1 < 0:
                next_phase, next_overdue, next_residue = candidate2, 1, twice & residue_mask
            else:
                next_phase, next_overdue, next_residue = candidate1, 0, once & residue_mask
        elif candidate0 < 0:
            next_phase, next_overdue, next_residue = candidate1, 1, once & residue_mask
        else:
            next_phase, next_overdue, next_residue = candidate0, 0, self.residue

        # edge coincidence detector and lock pairs, lanes in time order
        if self.closed_overdue:
            early_count, late_count, tail_count = 0, 0, 0
            early_previous, late_previous, tail_previous = self.early_count, self.late_count, self.tail_count
        else:
            early_count, late_count, tail_count = self.early_count, self.late_count, self.tail_count
            early_previous, late_previous, tail_previous = self.early_previous, self.late_previous, self.tail_previous
        error = 0
        difference = 0
        total = 0
        switched = False
        for lane in range(TAG_LANES):
            if not (self.lane_valid >> lane) & 1:
                continue
            if (self.lane_upper >> lane) & 1 and not switched:
                early_previous, late_previous, tail_previous = early_count, late_count, tail_count
                early_count, late_count, tail_count = 0, 0, 0
                switched = True
            if (self.lane_head >> lane) & 1:
                error += min(early_previous + late_previous, HALF_COUNT_MAX)
            error -= tail_previous
            if (self.lane_tail >> lane) & 1:
                tail_count += 1
            if (self.lane_late >> lane) & 1:
                difference += early_count
                total += early_count + 2 * late_count
                late_count += 1
            else:
                difference += late_count - late_previous
                total += 2 * early_count + late_count + late_previous
                early_count += 1
        if self.closed_boundary and not switched:
            early_previous, late_previous, tail_previous = early_count, late_count, tail_count
            early_count, late_count, tail_count = 0, 0, 0

        # loop filter
        reload = not enabled or self.base_step != self.loaded_step
        dark = self.dark_count == DARK_SLOTS
        prop = saturate(self.error * self.prop_gain, PROP_LOW, PROP_HIGH)
        int_step = self.error * self.int_gain
        if reload:
            next_step = self.base_step
        elif dark:
            next_step = self.rate_average >> AVERAGE_SHIFT
        else:
            next_step = saturate(self.step + self.int_step, STEP_MIN, STEP_MAX)
        if reload:
            rate_average = self.base_step << AVERAGE_SHIFT
        elif self.closed_boundary and not dark:
            rate_average = self.rate_average + (((self.step << AVERAGE_SHIFT) - self.rate_average) >> AVERAGE_SHIFT)
        else:
            rate_average = self.rate_average
        if self.lane_valid:
            dark_count = 0
        elif self.closed_boundary and not dark:
            dark_count = self.dark_count + 1
        else:
            dark_count = self.dark_count
        width = (self.step >> (STEP_FRACTION - FRACTION)) + CYCLE

        # lock detector
        difference_sum = self.difference_sum + self.pair_difference
        total_sum = self.total_sum + self.pair_total
        locked = self.locked
        lock_lost = 0
        if self.judge:
            if self.locked and (self.final_difference << 4) < self.final_total:
                locked = 0
                lock_lost = 1
            elif not self.locked and (self.final_difference << 3) >= self.final_total:
                locked = 1
        judge = 1 if total_sum >= LOCK_PAIRS else 0
        final_difference = difference_sum if judge else self.final_difference
        final_total = total_sum if judge else self.final_total
        if judge:
            difference_sum = 0
            total_sum = 0

        # registers
        self.in_enable = 1 if enable else 0
        self.in_valid = tag_valid & 15
        self.in_fine = [(tag_time >> (16 * lane)) & 63 for lane in range(TAG_LANES)]
        self.in_coarse = [(tag_time >> (16 * lane + 6)) & 1023 for lane in range(TAG_LANES)]
        self.tags_dropped = dropped
        self.loaded_step = self.base_step
        self.base_step = step_of_width(slot_width)
        self.quarter_width = width >> 2
        self.half_width = width >> 1
        self.three_quarter_width = (width >> 1) + (width >> 2)
        self.prop_gain = min(width >> prop_shift, PROP_GAIN_MAX)
        self.int_gain = min((width << (STEP_FRACTION - FRACTION)) >> int_shift, INT_GAIN_MAX)
        self.step = next_step
        self.rate_average = rate_average

        if enabled:
            self.dark_count = dark_count
            self.referenced = referenced
            self.expected = expected
            self.phase = next_phase
            self.residue = next_residue
            self.overdue = next_overdue
            self.open_count = count
            self.slot_valid = 1 if pending else 0
            self.slot_count = pending[0] if pending else 0
            self.queue = pending[1:QUEUE_DEPTH + 1]
            self.lane_valid = valid
            self.lane_upper = upper
            self.lane_late = late
            self.lane_head = head
            self.lane_tail = tail
            self.closed_overdue = overdue
            self.closed_boundary = 1 if take_boundary else 0
            self.early_count = min(early_count, HALF_COUNT_MAX)
            self.late_count = min(late_count, HALF_COUNT_MAX)
            self.tail_count = min(tail_count, HALF_COUNT_MAX)
            self.early_previous = min(early_previous, HALF_COUNT_MAX)
            self.late_previous = min(late_previous, HALF_COUNT_MAX)
            self.tail_previous = min(tail_previous, HALF_COUNT_MAX)
            self.error = error
            self.pair_difference = difference
            self.pair_total = total
            self.prop = prop
            self.int_step = int_step
            self.difference_sum = difference_sum
            self.total_sum = total_sum
            self.final_difference = final_difference
            self.final_total = final_total
            self.judge = judge
            self.locked = locked
            self.lock_lost = lock_lost
            self.lost = max(len(pending) - 1 - QUEUE_DEPTH, 0)
            self.closes = len(closed)
        else:
            self.referenced = 0
            self.expected = expected
            self.dark_count = 0
            self.phase = step + CYCLE
            self.residue = 0
            self.overdue = 0
            self.open_count = 0
            self.slot_valid = 0
            self.slot_count = 0
            self.queue = []
            self.lane_valid = 0
            self.lane_upper = 0
            self.lane_late = 0
            self.lane_head = 0
            self.lane_tail = 0
            self.closed_overdue = 0
            self.closed_boundary = 0
            self.early_count = 0
            self.late_count = 0
            self.tail_count = 0
            self.early_previous = 0
            self.late_previous = 0
            self.tail_previous = 0
            self.error = 0
            self.pair_difference = 0
            self.pair_total = 0
            self.prop = 0
            self.int_step = 0
            self.difference_sum = 0
            self.total_sum = 0
            self.final_difference = 0
            self.final_total = 0
            self.judge = 0
            self.locked = 0
            self.lock_lost = 0
            self.lost = 0
            self.closes = 0


class Acquisition:
    """Register-for-register model of rtl/acquisition.sv."""

    def __init__(self):
        self.clear()
        self.word_valid = 0
        self.word_data = 0
        self.word_first = 0
        self.word_last = 0

    def clear(self):
        self.mode = FOLD
        self.photon_seen = 0
        self.phase = 0
        self.folded = 0
        self.ring = [0] * SYMBOL_SLOTS
        self.search_step = 0
        self.window_sum = 0
        self.window_index = 0
        self.window_valid = 0
        self.best_sum = 0
        self.best_index = 0
        self.symbol_slot = 0
        self.symbol_counts = 0
        self.marker_counts = [0] * MARKER_SYMBOLS
        self.partial = [0] * MARKER_SYMBOLS
        self.history = 0
        self.frame_position = 0
        self.misses = 0
        self.held = 0
        self.symbol_done = 0
        self.score_check = 0
        self.marker_end = 0

        # seen in the last clock, for the tests
        self.event = None

    def outputs(self):
        return (self.word_valid, self.word_data, self.word_first, self.word_last,
                1 if self.mode in (HUNT, FRAME) else 0, 1 if self.mode == FRAME else 0)

    def clock(self, enable, restart, locked, slot_valid, slot_count, fold_log2, marker_threshold, miss_limit, marker):
        word_valid = 0
        word_data = self.word_data
        word_first = 0
        word_last = 0
        self.event = None

        # the fold starts over until the slot loop is locked
        if not enable or restart or (self.mode == FOLD and not locked):
            self.clear()
            self.word_valid = 0
            self.word_first = 0
            self.word_last = 0
            return

        mode = self.mode
        phase = self.phase
        folded = self.folded
        ring = self.ring
        search_step = self.search_step
        window_sum = self.window_sum
        window_index = self.window_index
        window_valid = self.window_valid
        best_sum = self.best_sum
        best_index = self.best_index
        symbol_slot = self.symbol_slot
        symbol_counts = self.symbol_counts
        marker_counts = list(self.marker_counts)
        partial = self.partial
        history = self.history
        frame_position = self.frame_position
        misses = self.misses
        held = self.held
        symbol_done = 0
        score_check = 0
        marker_end = self.marker_end
        start_over = False

        # a fold waits for the first photon after a restart
        photon_seen = 1 if self.photon_seen or (slot_valid and slot_count != 0) else 0
        folding = mode == FOLD and slot_valid and self.photon_seen

        # slot phase while the gap is unknown
        if (folding or mode == SEARCH) and slot_valid:
            phase = 0 if self.phase == SYMBOL_SLOTS - 1 else self.phase + 1

        # guard gap fold
        if folding:
            ring = self.ring[1:] + [self.ring[0] + slot_count]
            if self.phase == SYMBOL_SLOTS - 1:
                folded = self.folded + 1
                if folded >= 1 << fold_log2:
                    mode = SEARCH
                    search_step = 0

        # gap search, one window a cycle
        if self.mode == SEARCH:
            if self.search_step < SYMBOL_SLOTS:
                window_sum = sum(self.ring[0:4])
                window_index = self.search_step
                window_valid = 1
                ring = self.ring[1:] + self.ring[:1]
            else:
                window_valid = 0
            if self.window_valid and (self.window_index == 0 or self.window_sum < self.best_sum):
                best_sum = self.window_sum
                best_index = self.window_index
            search_step = self.search_step + 1
            if self.search_step == SYMBOL_SLOTS + 1:
                mode = HUNT
                symbol_slot = (phase + DATA_SLOTS - self.best_index) % SYMBOL_SLOTS
                frame_position = 0
                self.event = "framed"

        # symbol assembly
        if self.mode in (HUNT, FRAME):
            if slot_valid:
                slot = self.symbol_slot
                if slot < DATA_SLOTS:
                    symbol_counts = (self.symbol_counts & ~(3 << (2 * slot))) | (slot_count << (2 * slot))
                    for index in range(MARKER_SYMBOLS):
                        if (marker >> (4 * index)) & 15 == slot:
                            marker_counts[index] = slot_count
                symbol_slot = 0 if slot == SYMBOL_SLOTS - 1 else slot + 1
                symbol_done = 1 if slot == DATA_SLOTS - 1 else 0

            # one symbol complete: correlator, words, frame position
            if self.symbol_done:
                partial = [self.marker_counts[0]] + [self.partial[i - 1] + self.marker_counts[i]
                                                     for i in range(1, MARKER_SYMBOLS)]
                history = min(self.history + 1, MARKER_SYMBOLS)
                score_check = 1
                position = self.frame_position
                if self.mode == FRAME:
                    if position < CODEWORD_SYMBOLS:
                        if position % 2 == 0:
                            held = self.symbol_counts
                        else:
                            word_valid = 1
                            word_data = (self.symbol_counts << 32) | self.held
                            word_first = 1 if position == 1 else 0
                            word_last = 1 if position == CODEWORD_SYMBOLS - 1 else 0
                    marker_end = 1 if position == FRAME_SYMBOLS - 1 else 0
                    frame_position = 0 if position == FRAME_SYMBOLS - 1 else position + 1
                else:
                    marker_end = 0
                    frame_position = position + 1

            # marker decision
            if self.score_check:
                hit = self.partial[MARKER_SYMBOLS - 1] >= marker_threshold and self.history == MARKER_SYMBOLS
                if self.mode == HUNT:
                    if hit:
                        mode = FRAME
                        frame_position = 0
                        misses = 0
                        self.event = "synced"
                    elif self.frame_position >= HUNT_SYMBOLS:
                        start_over = True
                        self.event = "hunt timeout"
                elif self.marker_end:
                    if hit:
                        misses = 0
                        self.event = "hit"
                    else:
                        misses = self.misses + 1
                        self.event = "miss"
                        if misses >= max(miss_limit, 1):
                            start_over = True
                            self.event = "lost"

        event = self.event
        if start_over:
            self.clear()
            self.event = event
        else:
            self.mode = mode
            self.photon_seen = photon_seen
            self.phase = phase
            self.folded = folded
            self.ring = ring
            self.search_step = search_step
            self.window_sum = window_sum
            self.window_index = window_index
            self.window_valid = window_valid
            self.best_sum = best_sum
            self.best_index = best_index
            self.symbol_slot = symbol_slot
            self.symbol_counts = symbol_counts
            self.marker_counts = marker_counts
            self.partial = partial
            self.history = history
            self.frame_position = frame_position
            self.misses = misses
            self.held = held
            self.symbol_done = symbol_done
            self.score_check = score_check
            self.marker_end = marker_end
        self.word_valid = word_valid
        self.word_data = word_data
        self.word_first = word_first
        self.word_last = word_last


def run_tracker(cycles, slot_width, prop_shift, int_shift):
    """cycles: (enable, tag_valid, tag_time) or (enable, tag_valid, tag_time, slot_width) per cycle.

    Returns the tracker's outputs seen in each cycle, and the tracker for its statistics.
    """
    tracker = SlotTracker()
    seen = []
    for entry in cycles:
        width = entry[3] if len(entry) > 3 else slot_width
        seen.append(tracker.outputs() + (tracker.phase, tracker.overdue))
        tracker.clock(entry[0], entry[1], entry[2], width, prop_shift, int_shift)
    return seen, tracker


def run_acquisition(cycles, fold_log2, marker_threshold, miss_limit, marker):
    """cycles: (enable, restart, locked, slot_valid, slot_count) per cycle. Returns outputs and events per cycle."""
    acquisition = Acquisition()
    seen = []
    events = []
    for enable, restart, locked, slot_valid, slot_count in cycles:
        seen.append(acquisition.outputs())
        acquisition.clock(enable, restart, locked, slot_valid, slot_count, fold_log2, marker_threshold, miss_limit,
                          marker)
        events.append(acquisition.event)
    return seen, events
