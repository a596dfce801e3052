#!/usr/bin/env python3
"""Front-end unit cases: tags and slot streams, the model's expected outputs, and checks on the model."""

import argparse
import math
import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import frontend  # noqa: E402
import scppm  # noqa: E402

MARKER_REGISTER = 0x27D84B1E_A590F6C3
MARKER = [(MARKER_REGISTER >> (4 * k)) & 15 for k in range(16)]
SLOT_WIDTH_64 = 0x0040_0000
COARSE_OFFSET = 397


def width_register(units):
    return int(round(units * 65536))


class Frames:
    """Symbol values and pulsed slots of a stream that starts at a given symbol of a frame."""

    def __init__(self, symbols, start, rng, blank_markers=()):
        self.position = (start + np.arange(symbols)) % frontend.FRAME_SYMBOLS
        self.frame = (start + np.arange(symbols)) // frontend.FRAME_SYMBOLS
        self.value = rng.integers(0, 16, symbols)
        is_marker = self.position < 16
        self.value[is_marker] = np.array(MARKER)[self.position[is_marker]]
        self.blank = is_marker & np.isin(self.frame, list(blank_markers))
        slots = np.zeros((symbols, frontend.SYMBOL_SLOTS), dtype=bool)
        slots[np.arange(symbols), self.value] = True
        slots[self.blank] = False
        self.pulsed = slots.reshape(-1)


# tag cases

def tag_stream(cycles, true_width, wander, wander_cycles, signal, background, jitter, rng, start_symbol,
               step_cycle=None, step_width=None):
    """Per-cycle lane masks and tag words from a slot clock of width true_width*(1 + wander*sin),
    which changes to step_width from step_cycle on."""
    narrowest = min(true_width, step_width or true_width)
    slots = int(cycles * 64 / (narrowest * (1 - abs(wander)))) + 40
    symbols = slots // frontend.SYMBOL_SLOTS + 1
    frames = Frames(symbols, start_symbol, rng)
    slots = symbols * frontend.SYMBOL_SLOTS
    nominal = np.arange(slots) * true_width
    widths = true_width * (1 + wander * np.sin(2 * math.pi * nominal / (64 * wander_cycles)))
    if step_cycle is not None:
        widths[nominal >= 64 * step_cycle] = step_width
    offset = rng.random() * true_width
    starts = offset + np.concatenate([[0.0], np.cumsum(widths[:-1])]) - true_width
    means = background + signal * frames.pulsed
    times = scppm.photon_times(starts, widths, means, jitter, rng)
    times = times[times < cycles * 64]
    tag_cycles, masks, fines, _ = scppm.time_tags(times, True, rng)
    valid = np.zeros(cycles, dtype=np.int64)
    words = np.zeros(cycles, dtype=object)
    words[:] = 0
    for cycle, mask, fine in zip(tag_cycles, masks, fines):
        coarse = (int(cycle) + COARSE_OFFSET) & 1023
        word = 0
        for lane in range(4):
            if (mask >> lane) & 1:
                word |= ((coarse << 6) | int(fine[lane])) << (16 * lane)
        valid[cycle] = mask
        words[cycle] = word
    return valid, words, frames, starts


def run_tracker(enable, valid, words, widths, prop_shift, int_shift):
    tracker = frontend.SlotTracker()
    seen = []
    stats = {"queue_max": 0, "lost": 0, "double": 0, "lock_cycle": None, "lock_lost": 0,
             "locked": []}
    slots = []
    slot_cycles = []
    for cycle in range(len(valid)):
        outputs = tracker.outputs()
        seen.append(outputs + (tracker.phase, tracker.overdue))
        if outputs[0]:
            slots.append(outputs[1])
            slot_cycles.append(cycle)
        stats["locked"].append(outputs[2])
        if outputs[2] and stats["lock_cycle"] is None:
            stats["lock_cycle"] = cycle
        stats["lock_lost"] += outputs[3]
        tracker.clock(enable[cycle], int(valid[cycle]), words[cycle], widths[cycle], prop_shift, int_shift)
        stats["queue_max"] = max(stats["queue_max"], len(tracker.queue))
        stats["lost"] += tracker.lost
        stats["double"] += 1 if tracker.closes == 2 else 0
    return seen, slots, slot_cycles, stats


def check_alignment(slots, pulsed, first, window=500):
    """Emitted slot j must stay matched to true slot j + d with one d from `first` to the end."""
    counts = np.array(slots)
    span = range(-200, 200)

    def score(start, shift):
        true = pulsed[start + shift:start + shift + window]
        return int((counts[start:start + len(true)] * true).sum()) if start + shift >= 0 else -1

    shift0 = max(span, key=lambda shift: score(first, shift))
    worst_margin = None
    for start in range(first, len(counts) - window, window):
        scores = {shift: score(start, shift) for shift in range(shift0 - 3, shift0 + 4)}
        best = max(scores, key=scores.get)
        if best != shift0:
            return shift0, start, None
        margin = scores[shift0] - max(value for shift, value in scores.items() if shift != shift0)
        worst_margin = margin if worst_margin is None else min(worst_margin, margin)
    return shift0, None, worst_margin


def write_tracker_case(directory, name, enable, valid, words, widths, prop_shift, int_shift, seen):
    with open(os.path.join(directory, name + ".cfg"), "w") as handle:
        handle.write(f"{len(valid)} {prop_shift} {int_shift}\n")
    with open(os.path.join(directory, name + ".in"), "w") as handle:
        for cycle in range(len(valid)):
            handle.write(f"{enable[cycle]:x} {int(valid[cycle]):x} {words[cycle]:016x} {widths[cycle]:08x}\n")
    with open(os.path.join(directory, name + ".out"), "w") as handle:
        for slot_valid, slot_count, locked, lock_lost, dropped, phase, overdue in seen:
            handle.write(f"{slot_valid:x} {slot_count:x} {locked:x} {lock_lost:x} {dropped:x} {phase:07x} {overdue:x}\n")


def tracker_case(directory, name, rng, cycles, slot_width, true_width, signal, background, jitter,
                 wander=0.0, wander_cycles=1, prop_shift=7, int_shift=18, disturb=False, check=True,
                 step_cycle=None, step_width=None):
    valid, words, frames, starts = tag_stream(cycles, true_width, wander, wander_cycles, signal, background,
                                              jitter, rng, start_symbol=int(rng.integers(0, frontend.FRAME_SYMBOLS)),
                                              step_cycle=step_cycle, step_width=step_width)
    enable = np.ones(cycles, dtype=np.int64)
    enable[:20] = 0
    widths = np.full(cycles, slot_width, dtype=np.int64)
    if disturb:
        # tags with a wrong coarse count, a pause of the receiver and a new slot width
        for cycle in rng.choice(np.flatnonzero(valid), 60, replace=False):
            lane = int(valid[cycle]).bit_length() - 1
            words[cycle] ^= 1 << (16 * lane + 6 + int(rng.integers(0, 10)))
        enable[cycles // 3:cycles // 3 + 150] = 0
        widths[cycles // 2:] = slot_width + 300
    seen, slots, slot_cycles, stats = run_tracker(enable, valid, words, widths, prop_shift, int_shift)
    write_tracker_case(directory, name, enable, valid, words, widths, prop_shift, int_shift, seen)

    line = (f"{name}: {cycles} cycles, {len(slots)} slots, lock at cycle {stats['lock_cycle']}, "
            f"lock lost {stats['lock_lost']}, queue max {stats['queue_max']}, "
            f"cycles with two slots {stats['double']}, slots lost {stats['lost']}")
    print(line)
    problems = []
    if not check:
        return frames, slots, slot_cycles, stats, problems
    if stats["lock_cycle"] is None:
        problems.append("never locked")
    else:
        first = next(index for index, cycle in enumerate(slot_cycles) if cycle >= stats["lock_cycle"])
        shift, slipped_at, margin = check_alignment(slots, frames.pulsed, first)
        if slipped_at is not None:
            problems.append(f"slot stream slipped near emitted slot {slipped_at}")
        else:
            print(f"{name}: emitted slot j is true slot j{shift:+d} from slot {first} to the end, "
                  f"least window margin {margin}")
    if stats["lock_lost"]:
        problems.append("lock lost")
    if stats["lost"]:
        problems.append("queue overflow")
    for problem in problems:
        print(f"{name}: FAIL {problem}")
    return frames, slots, slot_cycles, stats, problems


def pause_case(directory, rng, cycles=200000, pause=(100000, 130000)):
    """Tags cut off for 30,000 cycles on a slot clock 100 ppm slow: no slip across the pause."""
    true_width = 64 * (1 + 1e-4)
    valid, words, frames, starts = tag_stream(cycles, true_width, 0.0, 1, 2.5, 0.2, 4.0, rng,
                                              start_symbol=int(rng.integers(0, frontend.FRAME_SYMBOLS)))
    valid[pause[0]:pause[1]] = 0
    words[pause[0]:pause[1]] = 0
    enable = np.ones(cycles, dtype=np.int64)
    enable[:20] = 0
    widths = np.full(cycles, SLOT_WIDTH_64, dtype=np.int64)
    seen, slots, slot_cycles, stats = run_tracker(enable, valid, words, widths, 7, 18)
    write_tracker_case(directory, "track_pause", enable, valid, words, widths, 7, 18, seen)
    print(f"track_pause: {cycles} cycles, {len(slots)} slots, lock at cycle {stats['lock_cycle']}, "
          f"queue max {stats['queue_max']}, slots lost {stats['lost']}")
    problems = []
    if stats["lock_cycle"] is None:
        return ["track_pause: never locked"]
    first = next(index for index, cycle in enumerate(slot_cycles) if cycle >= stats["lock_cycle"])
    last_before = next(index for index, cycle in enumerate(slot_cycles) if cycle >= pause[0])
    first_after = next(index for index, cycle in enumerate(slot_cycles) if cycle >= pause[1] + 10000)
    before, slipped, _ = check_alignment(slots[:last_before], frames.pulsed, first)
    after, slipped_after, _ = check_alignment(slots, frames.pulsed, first_after)
    print(f"track_pause: emitted slot j is true slot j{before:+d} before the pause and j{after:+d} after it")
    if slipped is not None or slipped_after is not None or before != after:
        problems.append("track_pause: FAIL slot stream slipped")
    for problem in problems:
        print(problem)
    return problems


def latency_case(directory, rng):
    """A tag right after a tag in the last quarter of the slot before, and the first phase register value
    that it changes, through the proportional path alone and through the integral path alone."""
    cycles = 120
    tag_cycle = 60
    enable = np.ones(cycles, dtype=np.int64)
    enable[:4] = 0
    widths = np.full(cycles, SLOT_WIDTH_64, dtype=np.int64)

    def tags(cycles_and_fines):
        valid = np.zeros(cycles, dtype=np.int64)
        words = np.zeros(cycles, dtype=object)
        words[:] = 0
        for cycle, fine in cycles_and_fines:
            valid[cycle] = 1
            words[cycle] = (((cycle + COARSE_OFFSET) & 1023) << 6) | fine
        return valid, words

    problems = []
    for name, prop_shift, int_shift, latency in (("track_latency", 0, 31, 4), ("track_integral", 31, 0, 5)):
        # the first tag puts the slot boundaries on the cycle starts
        valid, words = tags([(10, 0), (tag_cycle - 1, 50)])
        quiet, _, _, _ = run_tracker(enable, valid, words, widths, prop_shift, int_shift)
        valid, words = tags([(10, 0), (tag_cycle - 1, 50), (tag_cycle, 50)])
        seen, _, _, _ = run_tracker(enable, valid, words, widths, prop_shift, int_shift)
        first = next(cycle for cycle in range(cycles) if seen[cycle][5:] != quiet[cycle][5:])
        write_tracker_case(directory, name, enable, valid, words, widths, prop_shift, int_shift, seen)
        print(f"{name}: tag presented in cycle {tag_cycle}, phase register changed from cycle {first} "
              f"(loaded at the end of cycle {first - 1}), {first - 1 - tag_cycle} cycles after the tag's own cycle")
        if first - 1 - tag_cycle != latency:
            problems.append(f"{name}: tag to phase latency is not {latency} cycles after the tag's cycle")
    return problems


def queue_case(directory):
    """A late tag in every cycle pulls the NCO early by up to 64 units a cycle, which overflows the queue."""
    cycles = 2000
    enable = np.ones(cycles, dtype=np.int64)
    enable[:4] = 0
    widths = np.full(cycles, SLOT_WIDTH_64, dtype=np.int64)
    valid = np.zeros(cycles, dtype=np.int64)
    words = np.zeros(cycles, dtype=object)
    words[:] = 0
    for cycle in list(range(10, 400)) + list(range(1000, 1100)):
        valid[cycle] = 0b0101
        coarse = ((cycle + COARSE_OFFSET) & 1023) << 6
        words[cycle] = (coarse | 60) | ((coarse | 63) << 32)
    seen, slots, _, stats = run_tracker(enable, valid, words, widths, 0, 31)
    write_tracker_case(directory, "track_queue", enable, valid, words, widths, 0, 31, seen)
    print(f"track_queue: {len(slots)} slots, queue max {stats['queue_max']}, slots lost {stats['lost']}")
    return [] if stats["lost"] and stats["queue_max"] == frontend.QUEUE_DEPTH else ["queue case did not overflow the queue"]


# slot stream cases

def slot_stream(frames, signal, background, gap, rng):
    counts = np.minimum(rng.poisson(background + signal * frames.pulsed), 3)
    cycles = []
    for count in counts:
        while rng.random() < gap:
            cycles.append((1, 0, 1, 0, 0))
        cycles.append((1, 0, 1, 1, int(count)))
    return cycles, counts


def check_words(name, seen, counts, frames):
    """Every codeword written must be the 3780 symbols after one marker, word for word."""
    words = [(output[1], output[2], output[3]) for output in seen if output[0]]
    symbol_counts = counts.reshape(-1, frontend.SYMBOL_SLOTS)[:, :16]
    packed = np.zeros(len(symbol_counts), dtype=object)
    for symbol, row in enumerate(symbol_counts):
        packed[symbol] = sum(int(value) << (2 * slot) for slot, value in enumerate(row))
    starts = np.flatnonzero(frames.position == 16)
    complete = 0
    problems = []
    index = 0
    while index < len(words):
        data, first, _ = words[index]
        if not first:
            problems.append(f"word {index} is not a codeword start")
            break
        matches = [start for start in starts if start + 1 < len(packed)
                   and (int(packed[start + 1]) << 32 | int(packed[start])) == data]
        if not matches:
            problems.append(f"codeword at word {index} matches no frame")
            break
        start = matches[0]
        length = 0
        while index + length < len(words) and (length == 0 or not words[index + length][1]):
            symbol = start + 2 * length
            expected = int(packed[symbol + 1]) << 32 | int(packed[symbol])
            if words[index + length][0] != expected:
                problems.append(f"codeword of frame {frames.frame[start]} differs at word {length}")
                break
            length += 1
        if length == frontend.CODEWORD_WORDS and words[index + length - 1][2]:
            complete += 1
        index += length
    print(f"{name}: {complete} complete codewords, each equal to the symbols after its marker")
    return complete, problems


def write_acquisition_case(directory, name, cycles, fold_log2, threshold, miss_limit, seen):
    with open(os.path.join(directory, name + ".cfg"), "w") as handle:
        handle.write(f"{len(cycles)} {fold_log2} {threshold} {miss_limit} {MARKER_REGISTER:016x}\n")
    with open(os.path.join(directory, name + ".in"), "w") as handle:
        for enable, restart, locked, slot_valid, slot_count in cycles:
            handle.write(f"{enable:x} {restart:x} {locked:x} {slot_valid:x} {slot_count:x}\n")
    with open(os.path.join(directory, name + ".out"), "w") as handle:
        for word_valid, data, first, last, framed, synced in seen:
            handle.write(f"{word_valid:x} {data:016x} {first:x} {last:x} {framed:x} {synced:x}\n")


def acquisition_case(directory, name, rng, frames_count, start_symbol, signal, background, gap,
                     fold_log2=6, threshold=24, miss_limit=2, blank_markers=(), controls=None,
                     expect_events=(), expect_codewords=0, framed_after=None):
    symbols = frames_count * frontend.FRAME_SYMBOLS
    frames = Frames(symbols, start_symbol, rng, blank_markers)
    cycles, counts = slot_stream(frames, signal, background, gap, rng)
    if controls:
        cycles = controls(cycles)
    seen, events = frontend.run_acquisition(cycles, fold_log2, threshold, miss_limit, MARKER_REGISTER)
    write_acquisition_case(directory, name, cycles, fold_log2, threshold, miss_limit, seen)
    happened = [event for event in events if event]
    summary = {event: happened.count(event) for event in dict.fromkeys(happened)}
    print(f"{name}: {len(cycles)} cycles, events {summary}")
    complete, problems = check_words(name, seen, counts, frames)
    for event in expect_events:
        if event not in summary:
            problems.append(f"no {event} event")
    if complete < expect_codewords:
        problems.append(f"{complete} complete codewords, {expect_codewords} expected")
    if framed_after is not None:
        framed_at = events.index("framed") if "framed" in events else None
        if framed_at is None or framed_at < framed_after:
            problems.append(f"gap found at cycle {framed_at}, not after the full fold that follows lock")
    for problem in problems:
        print(f"{name}: FAIL {problem}")
    return problems


def chain_case(directory, rng, frames, slots, slot_cycles, locked, cycles):
    """The tracker model's slots and lock of a tag case, fed to the acquisition."""
    stream = [(1, 0, locked[cycle], 0, 0) for cycle in range(cycles)]
    for count, cycle in zip(slots, slot_cycles):
        stream[cycle] = (1, 0, locked[cycle], 1, count)
    seen, events = frontend.run_acquisition(stream, 6, 24, 2, MARKER_REGISTER)
    write_acquisition_case(directory, "acq_chain", stream, 6, 24, 2, seen)
    happened = [event for event in events if event]
    summary = {event: happened.count(event) for event in dict.fromkeys(happened)}

    # the sent slot of each symbol must hold the largest count of its symbol, ties allowed
    words = [output for output in seen if output[0]]
    counts = []
    for _, data, _, _, _, _ in words[:frontend.CODEWORD_WORDS]:
        for half in (0, 1):
            symbol = (data >> (32 * half)) & 0xFFFFFFFF
            counts.append([(symbol >> (2 * slot)) & 3 for slot in range(16)])
    codewords = [frames.value[(frames.frame == frame) & (frames.position >= 16)] for frame in set(frames.frame)]
    codewords = [codeword for codeword in codewords if len(codeword) == frontend.CODEWORD_SYMBOLS]
    best = 0
    if len(counts) == frontend.CODEWORD_SYMBOLS:
        for codeword in codewords:
            agree = sum(1 for row, sent in zip(counts, codeword) if row[sent] == max(row) and row[sent] > 0)
            best = max(best, agree)
    print(f"acq_chain: {cycles} cycles, events {summary}, {len(words)} words, the sent slot holds the largest "
          f"count in {best} of {frontend.CODEWORD_SYMBOLS} symbols of the first codeword")
    if "synced" in summary and best > 0.9 * frontend.CODEWORD_SYMBOLS:
        return []
    print("acq_chain: FAIL the first codeword does not follow the sent symbols")
    return ["chain did not frame a codeword"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("directory")
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()
    os.makedirs(args.directory, exist_ok=True)
    rng = np.random.default_rng(args.seed)
    problems = []

    # slot tracker
    problems += latency_case(args.directory, rng)
    problems += queue_case(args.directory)
    problems += tracker_case(args.directory, "track_lock", rng, 60000, SLOT_WIDTH_64, 64 * (1 + 1e-4),
                             3.0, 0.05, 2.0, disturb=True, check=False)[4]
    problems += tracker_case(args.directory, "track_wide", rng, 200000, width_register(1000.25), 1000.25,
                             3.0, 0.2, 20.0)[4]
    problems += tracker_case(args.directory, "track_stress", rng, 30000, SLOT_WIDTH_64, 64.0,
                             4.0, 1.0, 6.0, prop_shift=0, int_shift=2, check=False)[4]
    problems += tracker_case(args.directory, "track_fast", rng, 400000, width_register(64 * (1 + 2e-4)),
                             64 * (1 + 1e-4), 3.0, 0.1, 3.0)[4]
    problems += tracker_case(args.directory, "track_wander", rng, 400000, SLOT_WIDTH_64, 64.0, 3.0, 0.1, 3.0,
                             wander=1e-4, wander_cycles=40000)[4]
    frames, slots, slot_cycles, stats, found = tracker_case(args.directory, "track_slow", rng, 400000,
                                                            SLOT_WIDTH_64, 64 * (1 + 1e-4), 3.0, 0.1, 3.0)
    problems += found
    # later cases draw from their own generators, so that each case keeps its stream
    problems += tracker_case(args.directory, "track_step", np.random.default_rng(args.seed + 1), 200000,
                             SLOT_WIDTH_64, 64 * (1 + 1e-4), 2.5, 0.2, 4.0, step_cycle=100000,
                             step_width=64 * (1 - 1e-4))[4]

    problems += pause_case(args.directory, np.random.default_rng(args.seed + 3))

    # acquisition
    problems += chain_case(args.directory, rng, frames, slots, slot_cycles, stats["locked"], 400000)
    problems += acquisition_case(args.directory, "acq_frames", rng, 4, 1200, 3.0, 0.05, 0.1,
                                 expect_events=("framed", "synced", "hit"), expect_codewords=2)
    problems += acquisition_case(args.directory, "acq_miss", rng, 8, 3000, 3.0, 0.05, 0.02,
                                 blank_markers=(2, 4, 5), expect_events=("miss", "lost", "hit"),
                                 expect_codewords=3)

    def controls(cycles):
        cycles = list(cycles)
        for cycle in range(30000, 30001):
            cycles[cycle] = (1, 1) + cycles[cycle][2:]
        for cycle in range(60000, 60300):
            cycles[cycle] = (0,) + cycles[cycle][1:]
        return cycles

    def lock_changes(cycles):
        # no lock at first, lock lost in mid-fold, and lost again for a while once framed
        cycles = list(cycles)
        for first, last in ((0, 3000), (3600, 3700), (40000, 46000)):
            for cycle in range(first, last):
                cycles[cycle] = cycles[cycle][:2] + (0,) + cycles[cycle][3:]
        return cycles

    problems += acquisition_case(args.directory, "acq_timeout", rng, 3, 500, 3.0, 0.05, 0.05,
                                 fold_log2=2, threshold=49, miss_limit=0, controls=controls,
                                 expect_events=("framed", "hunt timeout"))
    problems += acquisition_case(args.directory, "acq_limit", rng, 4, 3700, 3.5, 0.05, 0.0,
                                 fold_log2=5, threshold=28, miss_limit=0, blank_markers=(2,),
                                 expect_events=("synced", "lost"), expect_codewords=1)
    problems += acquisition_case(args.directory, "acq_lock", np.random.default_rng(args.seed + 2), 3, 3000,
                                 3.0, 0.05, 0.0, controls=lock_changes, expect_events=("framed", "synced", "hit"),
                                 expect_codewords=2, framed_after=3700 + 64 * frontend.SYMBOL_SLOTS)

    def dark_restart(cycles):
        # locked throughout, no photon until cycle 20,000, and a restart at cycle 1,000
        cycles = list(cycles)
        for cycle in range(0, 20000):
            cycles[cycle] = cycles[cycle][:4] + (0,)
        cycles[1000] = (1, 1) + cycles[1000][2:]
        return cycles

    problems += acquisition_case(args.directory, "acq_dark", np.random.default_rng(args.seed + 4), 3, 3000,
                                 3.0, 0.05, 0.0, controls=dark_restart, expect_events=("framed", "synced", "hit"),
                                 expect_codewords=1, framed_after=20000 + 64 * frontend.SYMBOL_SLOTS)

    print("CASES FAIL" if problems else "CASES PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
