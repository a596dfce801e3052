"""Writes the inner decoder bench's codeword, a priori LLRs and model results to build/inner/vectors/."""

import os
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import inner_siso  # noqa: E402
import scppm  # noqa: E402

OUT = os.path.join(ROOT, "build", "inner", "vectors")

# bench name, window, CHANNEL_SCALE of the first pass and of the later pass
BENCHES = [
    ("units16_window32", 32, 4, 9),
    ("units8_window32", 32, 4, 9),
    ("units16_window30", 30, 15, 1),
]


def write_hex(name, values, digits):
    mask = (1 << (4 * digits)) - 1
    with open(os.path.join(OUT, name), "w") as out:
        for value in values:
            out.write(f"{int(value) & mask:0{digits}x}\n")


def main():
    os.makedirs(OUT, exist_ok=True)
    rng = np.random.default_rng(3780)

    info = rng.integers(0, 2, (1, scppm.INFO_BITS), dtype=np.uint8)
    symbols = scppm.encode(info)
    counts = scppm.slot_counts(symbols, 2.5, 0.3, rng)[0]

    # no photons in a fade and at the end of the codeword
    counts[1000:1130] = 0
    counts[-45:] = 0

    # interleaved bits back from the accumulated ones, and noisy a priori LLRs of them
    accumulated = ((symbols[0][:, None] >> np.arange(3, -1, -1)) & 1).reshape(-1)
    interleaved = accumulated ^ np.concatenate([[0], accumulated[:-1]])
    noisy = 8.0 * (1.0 - 2.0 * interleaved) + rng.normal(0.0, 12.0, interleaved.shape)
    apriori = np.clip(np.round(noisy), -31, 31).astype(np.int64)

    # With no photons and every bit confidently 0, a step keeps the state, so the metric
    # differences carry across several windows and each recursion's start value shows.
    counts[2020:2220] = 0
    apriori[4 * 2020:4 * 2220] = 31

    pairs = counts.reshape(scppm.SYMBOLS // 2, 2, 16)
    weights = 1 << (2 * np.arange(32, dtype=np.uint64))
    words = (pairs.reshape(-1, 32).astype(np.uint64) * weights).sum(axis=1)
    write_hex("counts.hex", words, 16)

    outer_order = np.empty_like(apriori)
    outer_order[scppm.PI] = apriori
    write_hex("apriori.hex", outer_order, 2)

    for name, window, first_scale, later_scale in BENCHES:
        first = inner_siso.inner_pass(counts, np.zeros_like(apriori), first_scale, window)
        later = inner_siso.inner_pass(counts, apriori, later_scale, window)
        write_hex(f"{name}_expected.hex", np.concatenate([first, later]), 2)
        write_hex(f"{name}_scale.hex", [first_scale, later_scale], 1)
        saturated = np.mean(np.abs(later) == inner_siso.LLR_MAX)
        print(f"{name}: window {window}, scales {first_scale} and {later_scale}, "
              f"{saturated:.1%} of later extrinsics saturated")


if __name__ == "__main__":
    main()
