"""Writes the time tag streams and expected outputs of the top-level testbench."""

import argparse
import os
import sys

import numpy as np

import frontend
import inner_siso
import outer_siso
import receiver
import scppm

PREAMBLE_SYMBOLS = 1000
TAIL_SYMBOLS = 32

# exact case: one codeword below the decoding threshold, few iterations
EXACT_PREAMBLE_SYMBOLS = 1200
EXACT_KS = 2.0
EXACT_ITERATIONS = 4
EXACT_SCALE = 11
EXACT_WIDTH = 64.0
EXACT_DRIFT = (20e-6, 20e-6)
EXACT_JITTER = 2.0
EXACT_PAUSE_SYMBOL = 500
EXACT_PAUSE_CYCLES = 200

# register values the testbench leaves at reset
MARKER_REGISTER = 0x27D84B1E_A590F6C3
PROP_SHIFT = 7
INT_SHIFT = 18
FOLD_LOG2 = 8
MARKER_THRESHOLD = 24
MISS_LIMIT = 2
IDLE_CYCLES = 40

# name, codewords, expected from, SLOT_WIDTH, drift before and from the second marker,
# jitter, scattered lanes, outage (first slot after the first marker, slots)
CASES = [
    ("workload", 3, 0, 64.0, (20e-6, 20e-6), 2.0, False, None),
    ("drift", 2, 0, 64.0, (100e-6, -100e-6), 4.0, True, None),
    ("outage", 2, 1, 64.0, (20e-6, 20e-6), 2.0, False, (16 * 20 + 1500 * 20, 3000)),
    ("slow", 1, 0, 96.0, (20e-6, 20e-6), 2.0, False, None),
]


def build_stream(codewords, width, drift, outage, signal, background, rng, preamble=PREAMBLE_SYMBOLS):
    """Slot plan of one stream: symbols, per-slot means and widths, and the codewords' info bits."""
    info = rng.integers(0, 2, (codewords, scppm.INFO_BITS), dtype=np.uint8)
    coded = scppm.encode(info)
    pieces = [rng.integers(0, 16, preamble)]
    for k in range(codewords):
        pieces.append(scppm.MARKER)
        pieces.append(coded[k])
    pieces.append(rng.integers(0, 16, TAIL_SYMBOLS))
    symbols = np.concatenate(pieces)

    slots = len(symbols) * scppm.SYMBOL_SLOTS
    means = np.full(slots, background)
    pulsed = np.arange(len(symbols)) * scppm.SYMBOL_SLOTS + symbols
    means[pulsed] += signal

    first_marker = preamble * scppm.SYMBOL_SLOTS
    if outage is not None:
        begin = first_marker + outage[0]
        means[begin:begin + outage[1]] = background

    widths = np.full(slots, width * (1.0 + drift[0]))
    widths[first_marker + scppm.CODEWORD_SLOTS:] = width * (1.0 + drift[1])
    return symbols, means, widths, info, first_marker


def ideal_counts(delivered, starts, widths, first_marker, codewords):
    """Saturated counts of the data slots of each codeword, binned on the true slot edges."""
    edges = np.r_[starts, starts[-1] + widths[-1]]
    slot = np.searchsorted(edges, delivered, side="right") - 1
    slot = slot[(slot >= 0) & (slot < len(starts))]
    per_slot = np.minimum(np.bincount(slot, minlength=len(starts)), scppm.COUNT_MAX)
    counts = []
    for k in range(codewords):
        begin = first_marker + k * scppm.CODEWORD_SLOTS + scppm.MARKER_SYMBOLS * scppm.SYMBOL_SLOTS
        block = per_slot[begin:begin + scppm.SYMBOLS * scppm.SYMBOL_SLOTS]
        counts.append(block.reshape(scppm.SYMBOLS, scppm.SYMBOL_SLOTS)[:, :scppm.DATA_SLOTS])
    return np.array(counts, dtype=np.int32)


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{int(value):0{digits}X}\n")


def make_case(case, args, rng):
    name, codewords, expected_from, width, drift, jitter, scattered, outage = case
    symbols, means, widths, info, first_marker = build_stream(
        codewords, width, drift, outage, args.ks, args.kb, rng)

    # first slot a few cycles in, at a random phase
    start_time = 4 * scppm.TDC_PER_CYCLE + rng.random() * scppm.TDC_PER_CYCLE
    starts = start_time + np.r_[0.0, np.cumsum(widths[:-1])]
    times = scppm.photon_times(starts, widths, means, jitter, rng)
    cycles, mask, fines, delivered = scppm.time_tags(times, scattered, rng)

    lines = (cycles << 28) | (mask << 24)
    for lane in range(4):
        lines |= fines[:, lane] << (18 - 6 * lane)
    write_hex(os.path.join(args.out, f"{name}.tags.hex"), list(lines) + [(1 << 52) - 1], 13)

    words = [scppm.info_words(info[k]) for k in range(expected_from, codewords)]
    write_hex(os.path.join(args.out, f"{name}.info.hex"), np.concatenate(words), 8)

    last_slot = first_marker + codewords * scppm.CODEWORD_SLOTS - 1
    last_end = starts[last_slot] + widths[last_slot]
    stream_end = starts[-1] + widths[-1]
    meta = [
        codewords - expected_from,
        int(round(width * 65536)),
        len(lines),
        int(np.ceil(stream_end / scppm.TDC_PER_CYCLE)),
        args.scale,
        int(starts[first_marker] // scppm.TDC_PER_CYCLE),
        int(last_end // scppm.TDC_PER_CYCLE),
    ]
    write_hex(os.path.join(args.out, f"{name}.meta.hex"), meta, 8)

    # decode what an ideal slot tracker would count
    counts = ideal_counts(delivered, starts, widths, first_marker, codewords)
    sent = np.concatenate([info, scppm.crc32(info)], axis=1)
    _, right = receiver.decode(counts, args.scale, 8, args.window, True, sent)
    converged = [int(np.argmax(right[:, k])) + 1 if right[:, k].any() else 0 for k in range(codewords)]
    lost = len(times) - len(delivered)
    print(f"{name:9s} cycles {meta[3]:7d} tag lines {meta[2]:6d} photons {len(times):6d} lost {lost:4d} "
          f"first marker {meta[5]:6d} last slot {meta[6]:7d} decoded at iteration {converged}")
    return right[-1, expected_from:].all()


def run_front_end(cycles, mask, fines, stream_cycles):
    """Slot counts of the first codeword that the front-end model frames, and the cycle of its last word."""
    line_of_cycle = {int(cycle): line for line, cycle in enumerate(cycles)}
    tracker = frontend.SlotTracker()
    acquisition = frontend.Acquisition()
    slot_width = int(round(EXACT_WIDTH * 65536))
    words = []
    for clock in range(IDLE_CYCLES + stream_cycles):
        valid = 0
        tag_time = 0
        line = line_of_cycle.get(clock - IDLE_CYCLES)
        if line is not None:
            valid = int(mask[line])
            coarse = clock & 1023
            for lane in range(4):
                tag_time |= ((coarse << 6) | int(fines[line, lane])) << (16 * lane)

        slot_valid, slot_count, locked, _, _ = tracker.outputs()
        tracker.clock(1, valid, tag_time, slot_width, PROP_SHIFT, INT_SHIFT)
        acquisition.clock(1, 0, locked, slot_valid, slot_count, FOLD_LOG2, MARKER_THRESHOLD, MISS_LIMIT,
                          MARKER_REGISTER)

        if acquisition.word_valid:
            if acquisition.word_first:
                words = []
            words.append(acquisition.word_data)
            if acquisition.word_last:
                if len(words) != frontend.CODEWORD_WORDS:
                    raise RuntimeError(f"codeword of {len(words)} words")
                break
    else:
        raise RuntimeError("the front-end model framed no codeword")

    shifts = 2 * np.arange(32)
    pairs = (np.array(words, dtype=np.uint64)[:, None] >> shifts.astype(np.uint64)) & np.uint64(3)
    return pairs.reshape(scppm.SYMBOLS, scppm.DATA_SLOTS).astype(np.int64), clock - IDLE_CYCLES


def hardware_decisions(counts, scale, iterations, window):
    apriori = np.zeros(scppm.CODE_BITS, dtype=np.int64)
    for iteration in range(iterations):
        inner = inner_siso.inner_pass(counts, apriori, scale, window)
        channel = np.empty_like(inner)
        channel[scppm.PI] = inner
        extrinsic, decisions = outer_siso.outer_pass(channel, window, iteration == iterations - 1)
        apriori = extrinsic[scppm.PI]
    return decisions.astype(np.uint8)


def make_exact(args, rng):
    symbols, means, widths, info, first_marker = build_stream(
        1, EXACT_WIDTH, EXACT_DRIFT, None, EXACT_KS, args.kb, rng, EXACT_PREAMBLE_SYMBOLS)
    start_time = 4 * scppm.TDC_PER_CYCLE + rng.random() * scppm.TDC_PER_CYCLE
    starts = start_time + np.r_[0.0, np.cumsum(widths[:-1])]
    times = scppm.photon_times(starts, widths, means, EXACT_JITTER, rng)
    cycles, mask, fines, delivered = scppm.time_tags(times, False, rng)
    stream_cycles = int(np.ceil((starts[-1] + widths[-1]) / scppm.TDC_PER_CYCLE))

    # Tags stop for 200 slots inside the codeword. A pause under 256 slots holds the tracker's integrator
    # and a longer one its running average, so the counts after this one show which was held.
    pause_slot = first_marker + (scppm.MARKER_SYMBOLS + EXACT_PAUSE_SYMBOL) * scppm.SYMBOL_SLOTS
    pause_start = int(starts[pause_slot] // scppm.TDC_PER_CYCLE)
    pause_end = pause_start + EXACT_PAUSE_CYCLES
    outside = (cycles < pause_start) | (cycles >= pause_end)
    cut_lines = int((~outside).sum())
    cycles, mask, fines = cycles[outside], mask[outside], fines[outside]
    delivered_cycle = delivered // scppm.TDC_PER_CYCLE
    kept = (delivered_cycle < pause_start) | (delivered_cycle >= pause_end)
    cut_tags = int((~kept).sum())
    delivered = delivered[kept]

    # front end cycle by cycle, then the decoders as the hardware computes them
    counts, framed_at = run_front_end(cycles, mask, fines, stream_cycles)
    decisions = hardware_decisions(counts, EXACT_SCALE, EXACT_ITERATIONS, args.window)
    decoded = decisions[:scppm.INFO_BITS]
    received_crc = decisions[scppm.INFO_BITS:scppm.INFO_BITS + scppm.CRC_BITS]
    crc_fail = int(not np.array_equal(scppm.crc32(decoded[None])[0], received_crc))

    lines = (cycles << 28) | (mask << 24)
    for lane in range(4):
        lines |= fines[:, lane] << (18 - 6 * lane)
    write_hex(os.path.join(args.out, "exact.tags.hex"), list(lines) + [(1 << 52) - 1], 13)
    write_hex(os.path.join(args.out, "exact.info.hex"), scppm.info_words(decoded), 8)

    last_slot = first_marker + scppm.CODEWORD_SLOTS - 1
    meta = [
        1,
        int(round(EXACT_WIDTH * 65536)),
        len(lines),
        stream_cycles,
        EXACT_SCALE,
        int(starts[first_marker] // scppm.TDC_PER_CYCLE),
        int((starts[last_slot] + widths[last_slot]) // scppm.TDC_PER_CYCLE),
        EXACT_ITERATIONS,
        crc_fail,
    ]
    write_hex(os.path.join(args.out, "exact.meta.hex"), meta, 8)

    # how far the slot tracker's counts and the decoded bits are from the truth
    ideal = ideal_counts(delivered, starts, widths, first_marker, 1)[0]
    info_errors = int((decoded != info[0]).sum())
    code_errors = int((decisions[:scppm.INFO_BITS + scppm.CRC_BITS]
                       != np.r_[info[0], scppm.crc32(info)[0]]).sum())
    print(f"exact     cycles {stream_cycles:7d} tag lines {len(lines):6d} photons {len(times):6d} "
          f"first marker {meta[5]:6d} last word framed {framed_at:7d} "
          f"symbols counted off the ideal tracker {int((counts != ideal).any(axis=1).sum())}")
    print(f"exact     pause of the tags in cycles {pause_start} to {pause_end - 1}: {cut_tags} tags in {cut_lines} lines cut")
    print(f"exact     Ks {EXACT_KS} CHANNEL_SCALE {EXACT_SCALE} iterations {EXACT_ITERATIONS}: "
          f"{info_errors} information bits wrong ({code_errors} with the CRC), "
          f"CRC {'fails' if crc_fail else 'passes'}")


def main():
    parser = argparse.ArgumentParser(description="Write the testbench's tag streams and expected outputs.")
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--ks", type=float, default=2.5)
    parser.add_argument("--kb", type=float, default=0.2)
    parser.add_argument("--scale", type=int, default=12, help="CHANNEL_SCALE")
    parser.add_argument("--window", type=int, default=32)
    parser.add_argument("--seed", type=int, default=2)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    rng = np.random.default_rng(args.seed)
    good = [make_case(case, args, rng) for case in CASES]
    make_exact(args, rng)
    if not all(good):
        print("some expected codeword did not decode in the model")
        sys.exit(1)


if __name__ == "__main__":
    main()
